source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/clock_tree.tcl

read_corner_views {SS FF}
read_db $out/4_1_scan.odb
read_constraints $::env(SDC)
set_parasitics
routing_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set cells_into_rows 0

# BANK CLOCKS
# The tree builder gives macros a tree of their own, which clocked the banks
# well before the flops. Their clock pins leave the clock net here and join
# the register tree once it is built.
set bank_pins [detach_macro_clock_pins $clock_net]

# CLOCK GATE CLONES
clone_clock_gates

# TREE
build_clock_tree [$clock_net getName] -repair_clock_nets

# Each bank gets a clock buffer of its own beside its pins, since its two
# pins take 50 fF, which on a leaf net delayed the banks by 100 ps. The buffer
# is fed from the ungated tree at the level whose arrival brings the bank
# closest to the flops' median arrival.
set parent_of [dict create]
set leaves {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      dict set parent_of $output $net
      foreach load [$output getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
      lappend next $output
    }
  }
  set nets $next
}
if {[llength $leaves] == 0} {
  error "cts: no leaf buffer of the ungated tree drives flops"
}

proc distance {inst iterm} {
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] ok x y
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

proc median_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set dbu [$block getDbUnitsPerMicron]
set bank_buffer [lindex $clock_buffers end]
set bank_buffer_offset 1.5
set banks {}
foreach iterm $bank_pins {
  dict lappend banks [$iterm getInst] $iterm
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [median_arrival [all_registers -clock_pins]]
dict for {bank pins} $banks {
  set pin [lindex $pins 0]
  set best [lindex $leaves 0]
  foreach leaf $leaves {
    if {[distance $leaf $pin] < [distance $best $pin]} {
      set best $leaf
    }
  }
  # The buffer stands in the full rows just north of its bank. In the channel
  # beside the pins its current dropped the supply there by 1.06%, against
  # the 0.6% allowed.
  set name [regsub -all {[^A-Za-z0-9_]+} [$bank getName] _]
  lassign [$pin getAvgXY] ok x y
  set y [expr {[[$bank getBBox] yMax] + round($bank_buffer_offset * $dbu)}]
  set buffer [new_buffer $bank_buffer clkbuf_bank_$name $x $y]
  set net [drive $buffer clknet_bank_$name]
  foreach iterm $pins {
    $iterm connect $net
  }

  set tap [[$best findITerm A] getNet]
  set chosen {}
  while {1} {
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set offset [expr {[median_arrival [get_pins [$bank getName]/*clk]] - $target}]
    if {$chosen eq "" || abs($offset) < abs([lindex $chosen 1])} {
      set chosen [list $tap $offset]
    }
    if {$offset < 0 || ![dict exists $parent_of $tap]} {
      break
    }
    set tap [dict get $parent_of $tap]
  }
  lassign $chosen tap offset
  [$buffer findITerm A] connect $tap
  puts [format "bank clock %s: fed from %s, %.1f ps from the flops' median" [$bank getName] [$tap getName] $offset]
}
legalize

# SCAN REORDER
# Each chain is one band, and the mean arrival counts over all registers.
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set chain_index 0
set stale {}
foreach chain [trace_scan_chains] {
  set output [$block findInst scan_output_$chain_index]
  lappend stale {*}[reorder_scan_band [lindex $chain 0] [$output findITerm A] 1 {first last} $mean x]
  incr chain_index
}
remove_dangling_buffers $stale
write_scan_chains $out/scan_chains.txt $out/reports/scan_chains.txt
legalize

set repair_setup_margin 0
source flow/lib/cts_common.tcl

write_db $out/4_cts.odb
finish_stage cts
