source flow/lib/common.tcl
source flow/lib/backend.tcl

read_views
read_db $out/3_place.odb
read_constraints $::env(SDC)
set_parasitics
routing_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_chains [llength [get_ports scan_in*]]
set scan_column 2.16
set port_buffer BUFx4_ASAP7_75t_L

# TIED OUTPUTS
# The RTL drives scan_out low, so each port comes with a tie cell that goes here.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "stitch: scan_out\[$chain\] is driven by [$inst getName], not by a tie cell"
    }
    odb::dbInst_destroy $inst
  }
}

# BANDS
# The flops are cut into as many horizontal bands as there are chains, equal
# in count, and each band is walked west to east in narrow columns, up and
# down in turn.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "stitch: only $count scan flops"
}
set flops [lsort -integer -decreasing -index 2 $flops]
set column [expr {round($scan_column * $dbu)}]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $scan_chains}]
  set keyed {}
  foreach flop [lrange $flops $first [expr {$last - 1}]] {
    lassign $flop inst x y
    set index [expr {$x / $column}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
  }
  set ordered {}
  foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $flop 2]
  }
  lappend chains $ordered
  set first $last
}

# STITCH
# SDFH has only QN, so every stage inverts. Ports get their own buffers next
# to the pins.
set buffer [$db findMaster $port_buffer]
proc place_near_pin {inst port} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth] / 2}] \
    [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
  $inst setPlacementStatus PLACED
}

set stale {}
set chain 0
foreach ordered $chains {
  set input [odb::dbInst_create $block $buffer scan_input_$chain]
  [$input findITerm A] connect [[$block findBTerm scan_in\[$chain\]] getNet]
  set net [odb::dbNet_create $block scan_input_${chain}_net]
  [$input findITerm Y] connect $net
  place_near_pin $input scan_in\[$chain\]

  foreach inst $ordered {
    set si [$inst findITerm SI]
    lappend stale [[$si getNet] getFirstOutput]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set output [odb::dbInst_create $block $buffer scan_output_$chain]
  [$output findITerm A] connect $net
  [$output findITerm Y] connect [[$block findBTerm scan_out\[$chain\]] getNet]
  place_near_pin $output scan_out\[$chain\]
  incr chain
}
remove_dangling_buffers $stale

# SCAN ENABLE
# The enable is held by case analysis, so repair_design leaves it alone. It is
# repaired here with the case analysis lifted. Should the port still drive the
# SE pins itself, it first gets a buffer beside its pin.
set enable_net [[$block findBTerm scan_en] getNet]
set direct {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
    lappend direct $iterm
  }
}
if {[llength $direct] > 0} {
  set enable [odb::dbInst_create $block $buffer scan_enable]
  set enable_out [odb::dbNet_create $block scan_enable_net]
  foreach iterm [$enable_net getITerms] {
    $iterm disconnect
    $iterm connect $enable_out
  }
  [$enable findITerm A] connect $enable_net
  [$enable findITerm Y] connect $enable_out
  place_near_pin $enable scan_en
}
unset_case_analysis [get_ports scan_en]

# REPAIR AND LEGALIZE
estimate_parasitics -placement
timed repair_design
timed detailed_placement
# No optimize_mirroring here: it breaks ties of equal wire length by the
# session's memory layout, so two builds of one commit flipped other cells.
check_placement
estimate_parasitics -placement

# CHAIN FILE
# A bit reaches scan_out inverted when the chain's inversions are odd.
write_scan_chains $out/scan_chains.txt $out/reports/scan_chains.txt

global_connect
check_supplies
write_db $out/4_1_scan.odb
finish_stage scan
