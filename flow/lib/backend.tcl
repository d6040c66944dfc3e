source flow/lib/report.tcl

# Every corner named gets the kit's cells of each Vt and the macros' views. The
# register file has only a typical view, which serves every corner.
proc read_corner_views {corners} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner $::vt_tags] [list $::sram_lib] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  set ::lefs [list $::tech_lef]
  foreach tag $::vt_tags {
    lappend ::lefs [cell_lef $tag]
  }
  lappend ::lefs $::sram_lef {*}$::macro_lefs
  foreach lef $::lefs {
    read_lef $lef
  }
}

# get_property is_clock on an instance pin crashes this OpenSTA, so the clock
# pins are found through the macros' Liberty pins.
proc macro_clock_pins {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      foreach lib_pin [get_lib_pins */$master/*] {
        if {[get_property $lib_pin is_clock]} {
          lappend names [$inst getName]/[get_property $lib_pin name]
        }
      }
    }
  }
  set pins {}
  foreach name [lsort -unique $names] {
    lappend pins [get_pins $name]
  }
  return $pins
}

# Rising clock arrival at the pins for each corner loaded: {corner {early
# mean late}}. The corner is read from the path tags, as the sign-off SDC
# procedures do, since get_property gives the worst over all corners.
proc clock_arrivals {pins} {
  set times [dict create]
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} {
          dict lappend times $corner,$side [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
  set result [dict create]
  foreach key [lsort [dict keys $times *,max]] {
    set corner [lindex [split $key ,] 0]
    set late [dict get $times $key]
    set early [dict get $times $corner,min]
    dict set result $corner [list [tcl::mathfunc::min {*}$early] \
      [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / ([llength $early] + [llength $late])}] \
      [tcl::mathfunc::max {*}$late]]
  }
  return $result
}

proc report_arrivals {handle title pins} {
  dict for {corner times} [clock_arrivals $pins] {
    puts $handle [format "%-22s %-3s %6.1f %6.1f %6.1f" $title $corner {*}$times]
  }
}

proc report_stage_timing {file title} {
  set handle [open $file w]
  lassign [vt_mix] cells counts
  puts $handle "# $title"
  puts $handle [format "setup_wns_ps  %.1f" [worst_slack -max]]
  puts $handle [format "setup_tns_ps  %.1f" [total_negative_slack -max]]
  puts $handle [format "hold_wns_ps   %.1f" [worst_slack -min]]
  puts $handle [format "hold_tns_ps   %.1f" [total_negative_slack -min]]
  puts $handle "cells         $cells"
  dict for {tag count} $counts {
    puts $handle [format "vt_%-4s       %d (%.1f %%)" $tag $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  puts $handle [format "%-22s %-3s %6s %6s %6s" "clock arrival (ps)" "" early mean late]
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ni $macros} {
      lappend registers $pin
    }
  }
  report_arrivals $handle flops $registers
  report_arrivals $handle banks [macro_clock_pins]
  close $handle
  foreach corner [sta::scenes] {
    report_clock_skew -scenes $corner -digits 1 >> $file
    report_clock_latency -scenes $corner -digits 1 >> $file
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $file
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $file
  report_checks -path_delay min -group_path_count 2 -fields {slew capacitance fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
  set handle [open $file]
  puts [read $handle]
  close $handle
}

# SCAN CHAINS
# Buffers that served only a scan hop drive nothing once the hop is rewired.
proc remove_dangling_buffers {drivers} {
  set removed 0
  while {[llength $drivers] > 0} {
    set next {}
    foreach driver [lsort -unique $drivers] {
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set net [$driver getNet]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1
          && [llength [$net getBTerms]] == 0} {
        lappend next [[[$inst findITerm A] getNet] getFirstOutput]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
    set drivers $next
  }
  puts "scan: $removed buffers of old hops removed"
}

# Each chain is traced in the netlist from its scan_in port, through buffers
# and inverters, to the one SI pin or scan_out port that continues it.
proc scan_successor {net} {
  set found {}
  set inverters {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set next {}
    foreach entry $nets {
      lassign $entry net inversions
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {$inversions + ($kind eq "INV")}]]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc trace_scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    set inversions 0
    while {1} {
      set found [scan_successor $net]
      if {[llength $found] != 1} {
        set names {}
        foreach entry $found {
          lassign $entry kind object
          lappend names [expr {$kind eq "port" ? $object : [$object getName]}]
        }
        error "CHECK scan: chain $chain forks or stops after [llength $flops] flops, at net [$net getName] (next: $names)"
      }
      lassign [lindex $found 0] kind object extra
      incr inversions $extra
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          error "CHECK scan: chain $chain ends at $object"
        }
        break
      }
      lappend flops $object
      incr inversions
      set net [[$object findITerm QN] getNet]
      if {[llength $flops] > 100000} {
        error "CHECK scan: chain $chain loops"
      }
    }
    lappend chains [list $flops [expr {$inversions % 2}]]
  }
  return $chains
}

# Every scan flop is on exactly one chain, and every chain ends at its own port.
# One header line a chain, then its flops from scan_in to scan_out.
proc write_scan_chains {file report} {
  set chains [trace_scan_chains]
  set seen [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set seen [$inst getName] 0
      incr total
    }
  }
  foreach chain $chains {
    foreach inst [lindex $chain 0] {
      dict incr seen [$inst getName]
    }
  }
  dict for {name count} $seen {
    if {$count != 1} {
      error "CHECK scan: $name is on $count chains"
    }
  }
  set handle [open $file w]
  set summary [open $report w]
  puts $summary [format "%-6s %-12s %-12s %7s %s" chain input output length inverted]
  set index 0
  foreach chain $chains {
    lassign $chain flops inverted
    puts $handle "chain $index scan_in\[$index\] scan_out\[$index\] length [llength $flops] inverted $inverted"
    foreach inst $flops {
      puts $handle [$inst getName]
    }
    puts $summary [format "%-6d %-12s %-12s %7d %d" $index scan_in\[$index\] scan_out\[$index\] [llength $flops] $inverted]
    incr index
  }
  close $handle
  close $summary
  puts "CHECK scan: $total flops on [llength $chains] chains, each once"
  set handle [open $report]
  puts [read $handle]
  close $handle
  return $chains
}

# The router's report holds one "violation type" line per marker.
proc check_route_report {file} {
  if {![file readable $file]} {
    error "CHECK routing: no router report $file"
  }
  set handle [open $file]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  if {$violations > 0} {
    error "CHECK routing: $violations violations after detailed routing, see $file"
  }
  puts "CHECK routing: no violation after detailed routing"
}
