set check_name "block view"
source flow/lib/kit.tcl

proc setting {name {default "\x00"}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "\x00"} {
    error "$name is not set"
  }
  return $default
}

proc readable {file what} {
  if {![file readable $file]} {
    error "cannot read $what $file"
  }
  return $file
}

proc read_file {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# Any error stops the run with status 2, so make fails on it.
proc run_checked {body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "ERROR $::check_name: $message"
    exit 2
  }
}

# POINTS
# Clock slew, data slew and output load of each point, none of them on the
# views' grid, and points where the data inputs are driven by a cell, which
# brings in the pin capacitance of the view. Each reading times the same
# points with the top's derates and no uncertainty.
set default_points {
  {20 20 3} {60 65 8} {100 125 15} {75 200 30} {140 300 5} {90 230 10}
  {90 BUFx2_ASAP7_75t_R 5} {30 BUFx6f_ASAP7_75t_R 20}
}
set groups {hin_* {hin_*} hout_* {hout_*} cfg_word {cfg_word*} rst_n {rst_n} scan_* {scan_in* scan_out*}}

# Ports of the processor's netlist, as {direction name width}.
proc netlist_ports {netlist block} {
  set text [read_file $netlist]
  set start [string first "module $block (" $text]
  set end [string first "\nendmodule" $text $start]
  if {$start < 0 || $end < 0} {
    error "no module $block in $netlist"
  }
  # the declarations come first, well inside the module's first 200 kB
  set header [string range $text $start [expr {min($end, $start + 200000)}]]
  set ports {}
  foreach {- direction - high low name} [regexp -all -inline -line \
      {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $header] {
    lappend ports [list $direction $name [expr {$high eq "" ? "" : "\[$high:$low\]"}]]
  }
  if {[llength $ports] == 0} {
    error "no ports in module $block of $netlist"
  }
  return $ports
}

proc write_wrapper {file ports block} {
  set names [lmap port $ports {lindex $port 1}]
  set lines [list "module block_view ([join $names {, }]);"]
  foreach port $ports {
    lassign $port direction name range
    lappend lines "  $direction $range $name;"
  }
  lappend lines "  $block u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);" endmodule
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
}

# DESIGN
proc read_reading {reading corner block} {
  foreach lib [concat [corner_libs $corner $::vt_tags] [list [readable $::sram_lib "the register file's view"]]] {
    read_liberty $lib
  }
  set netlist [readable [setting BLOCK_VIEW_NETLIST] netlist]
  if {$reading eq "netlist"} {
    read_verilog $netlist
    link_design $block
    set ::spef [readable [setting BLOCK_VIEW_SPEF] SPEF]
    read_spef $::spef
    set sram_cells [get_lib_cells -quiet */fakeregfile_128x64]
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
  } else {
    read_liberty [readable [string map [list CORNER $corner] [setting BLOCK_VIEW_LIB]] view]
    set wrapper $::out/block_view_$corner.v
    write_wrapper $wrapper [netlist_ports $netlist $block] $block
    read_verilog $wrapper
    link_design block_view
  }
}

proc constrain {} {
  create_clock -name clk -period 889 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set_case_analysis 0 [get_ports scan_en]
  set ::data_inputs [get_ports {hin_* cfg_word* rst_n scan_in*}]
  set_input_delay 0 -clock clk $::data_inputs
  set_output_delay 0 -clock clk [all_outputs]
}

proc apply_point {point} {
  lassign $point clock_slew data load
  set_input_transition $clock_slew [get_ports clk]
  if {[string is double $data]} {
    # set_input_transition does not replace a driving cell in OpenSTA
    foreach port $::data_inputs {
      sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    }
    set_input_transition $data $::data_inputs
  } else {
    set_driving_cell -lib_cell $data -pin Y $::data_inputs
  }
  set_load $load [all_outputs]
  # OpenSTA drops the parasitics of an output's net when its load changes
  # after timing, so the netlist's SPEF is read again at each point.
  if {$::reading eq "netlist"} {
    read_spef $::spef
  }
}

# Worst setup and hold slack of every data port at one point. A port that
# connects to nothing reads 0, so it is given none, like a port without a
# timed path.
proc port_slacks {} {
  set slacks [dict create]
  foreach port [concat $::data_inputs [all_outputs]] {
    set row {}
    set net [get_nets -quiet [get_full_name $port]]
    set connected [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}]
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {!$connected || $slack eq "" || abs($slack) > 1e6} {
        set slack none
      }
      lappend row $slack
    }
    dict set slacks [get_full_name $port] $row
  }
  return $slacks
}

# COMPARISON
# The view's slack less the netlist's, for each port at each point. Positive
# is the view being optimistic.
proc compare {flat_file view_file optimistic pessimistic} {
  set flat [read_file $flat_file]
  set view [read_file $view_file]
  set worst [dict create]
  foreach key [dict keys $view] {
    if {![dict exists $flat $key]} {
      error "$key is in $view_file only"
    }
  }
  foreach key [dict keys $flat] {
    if {![dict exists $view $key]} {
      error "$key is in $flat_file only"
    }
    lassign $key point port
    set group ""
    foreach {name patterns} $::groups {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set group $name
        }
      }
    }
    if {$group eq ""} {
      error "port $port is in no group"
    }
    foreach side {setup hold} view_slack [dict get $view $key] flat_slack [dict get $flat $key] {
      if {"none" in [list $view_slack $flat_slack]} {
        if {$view_slack ne $flat_slack} {
          error "$port has $side slack $view_slack in the view and $flat_slack in the netlist at [join $point /]"
        }
        incr ::untimed
        continue
      }
      set difference [expr {$view_slack - $flat_slack}]
      foreach {bound better} {high > low <} {
        set id [list $group $side $bound]
        if {![dict exists $worst $id] || [expr "$difference $better [lindex [dict get $worst $id] 0]"]} {
          dict set worst $id [list $difference $port $point]
        }
      }
    }
  }
  set lines [list "# View against netlist of the processor, slack difference in ps (positive: the view is optimistic)" \
    [format "%-9s %-6s %9s %-22s %-26s %9s %-22s %s" group side highest port point lowest port point]]
  set faults {}
  foreach {group -} $::groups {
    foreach side {setup hold} {
      set cells {}
      foreach bound {high low} {
        lassign [dict get $worst [list $group $side $bound]] difference port point
        lappend cells [format %9.1f $difference] [format %-22s $port] [format %-26s [join $point /]]
        if {($bound eq "high" && $difference > $optimistic) || ($bound eq "low" && $difference < -$pessimistic)} {
          lappend faults [format "%s %s %+.1f ps at %s (%s)" $group $side $difference $port [join $point /]]
        }
      }
      lappend lines [format "%-9s %-6s %s" $group $side [join $cells " "]]
    }
  }
  return [list [join $lines \n] $faults]
}

set out [setting BLOCK_VIEW_OUT]
file mkdir $out
run_checked {
  set reading [setting BLOCK_VIEW_READING]
  set corner [setting BLOCK_VIEW_CORNER]
  set block [setting BLOCK_VIEW_BLOCK ldpc_processor]
  set points [setting BLOCK_VIEW_POINTS $default_points]
  if {$reading ni {netlist view}} {
    error "BLOCK_VIEW_READING is '$reading', expected netlist or view"
  }
  suppress_msg 1212
  read_reading $reading $corner $block
  constrain
  set case [setting BLOCK_VIEW_CASE ""]
  if {$case ne ""} {
    source [readable $case "the case"]
  }

  set slacks [dict create]
  foreach point $points {
    apply_point $point
    dict for {port row} [port_slacks] {
      dict set slacks [list $point $port] $row
    }
  }
  set table $out/block_view_${reading}_$corner.txt
  set handle [open $table w]
  puts $handle $slacks
  close $handle
  puts "$reading of $block at $corner timed at [llength $points] points, [dict size $slacks] port slacks in $table"

  if {$reading eq "view"} {
    set flat_table $out/block_view_netlist_$corner.txt
    set optimistic [setting BLOCK_VIEW_OPTIMISTIC 2]
    set pessimistic [setting BLOCK_VIEW_PESSIMISTIC 15]
    lassign [compare [readable $flat_table "the netlist's table"] $table $optimistic $pessimistic] text faults
    set handle [open $out/block_view_$corner.txt w]
    puts $handle $text
    close $handle
    puts $text
    if {[llength $faults] > 0} {
      puts "FAIL $check_name: $corner, [llength $faults] groups beyond +$optimistic / -$pessimistic ps: [join $faults {; }]"
      exit 1
    }
    puts "PASS $check_name: $corner, every group within +$optimistic / -$pessimistic ps of the netlist"
  }
}
exit 0
