set check_name "clock check"
set flat_library_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set out [setting CLOCK_OUT]
set corners [setting FLAT_CORNERS {SS FF}]
file mkdir $out

# ARRIVALS
# Rising arrival at a clock pin, early and late, for each scene and clock:
# {clock {corner {early late}}}.
proc rise_arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      dict set found $clock $corner $side $time
    }
    $paths finish
  }
  return $found
}

proc scope_of {name} {
  set first [lindex [split $name /] 0]
  if {[lsearch -exact $::flat_instances $first] >= 0} {
    return $first
  }
  return top
}

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

run_checked {
  read_flat_design $corners
  read_mode_constraints func [setting FLAT_SDC]

  # SINKS
  # all_registers finds the register file's read clock but not its write
  # clock, so both are taken by cell and pin name.
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne "fakeregfile_128x64"} {
      lappend sinks [list $pin flops]
    }
  }
  set bank_pins 0
  foreach cell [get_cells -hierarchical -quiet * -filter "ref_name==fakeregfile_128x64"] {
    foreach name {rclk wclk} {
      lappend sinks [list [get_pins [get_full_name $cell]/$name] banks]
      incr bank_pins
    }
  }
  if {[llength $sinks] == 0} {
    error "no register clock pin found"
  }

  # Early and late arrival per pin, and the mean of the two as its arrival.
  # Path iterators see only arrivals already found, so timing is updated first.
  sta::worst_slack_cmd max
  set arrival [dict create]
  set groups [dict create]
  set unclocked {}
  foreach entry $sinks {
    lassign $entry pin kind
    set name [get_full_name $pin]
    set times [rise_arrivals $pin]
    if {[dict size $times] == 0} {
      lappend unclocked $name
      continue
    }
    dict for {clock by_corner} $times {
      dict for {corner sides} $by_corner {
        if {![dict exists $sides min] || ![dict exists $sides max]} {
          error "$name has no early or late arrival of $clock at $corner"
        }
        set early [dict get $sides min]
        set late [dict get $sides max]
        dict set arrival $name $corner [list $early $late [expr {($early + $late) / 2}]]
        dict lappend groups [list $clock $corner [scope_of $name] $kind] $early $late
      }
    }
  }

  # TABLES
  set lines [list "# Clock arrival at the register and bank clock pins, mode func, in ps" \
    [format "%-5s %-6s %-9s %-6s %7s %8s %8s %8s %8s" clock corner scope sinks pins min mean max spread]]
  set keys [lsort -dictionary [dict keys $groups]]
  foreach clock [lsort -unique [lmap key $keys {lindex $key 0}]] {
    foreach corner $corners {
      foreach kind {flops banks} {
        set all {}
        foreach key $keys {
          lassign $key key_clock key_corner scope key_kind
          if {$key_clock ne $clock || $key_corner ne $corner || $key_kind ne $kind} {
            continue
          }
          set values [dict get $groups $key]
          lappend all {*}$values
          lassign [statistics $values] count low mean high
          lappend lines [format "%-5s %-6s %-9s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner $scope $kind \
            [expr {$count / 2}] $low $mean $high [expr {$high - $low}]]
        }
        if {[llength $all] > 0} {
          lassign [statistics $all] count low mean high
          lappend lines [format "%-5s %-6s %-9s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner all $kind \
            [expr {$count / 2}] $low $mean $high [expr {$high - $low}]]
        }
      }
    }
  }

  # HOPS
  # Each hop is timed from the launching to the capturing register. The skew
  # of a pair is the capture pin's arrival less the launch pin's, each taken
  # midway between early and late.
  proc register_clock_pin {pin} {
    return [lindex [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock==1"] 0]
  }

  proc hop_pairs {through} {
    set paths [find_timing_paths -through $through -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set pairs {}
    foreach path $paths {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[$start is_top_level_port] || [$end is_top_level_port]} {
        continue
      }
      set launch [register_clock_pin $start]
      set capture [register_clock_pin $end]
      if {$launch eq "" || $capture eq ""} {
        continue
      }
      lappend pairs [list [get_full_name $launch] [get_full_name $capture]]
    }
    return $pairs
  }

  set hops {}
  set instances $::flat_instances
  if {[llength $instances] > 0} {
    lappend hops [list "entry > [lindex $instances 0]" top [lindex $instances 0] \
      [get_pins [lindex $instances 0]/hin_*]]
    for {set index 0} {$index < [llength $instances]} {incr index} {
      set from [lindex $instances $index]
      set to [expr {$index + 1 < [llength $instances] ? [lindex $instances [expr {$index + 1}]] : "top"}]
      set label [expr {$to eq "top" ? "$from > exit" : "$from > $to"}]
      lappend hops [list $label $from $to [get_pins $from/hout_*]]
    }
  }

  lappend lines "" "# Skew on the hops between instances, capture less launch, mode func, in ps" \
    [format "%-20s %-6s %6s %8s %8s %8s %8s %8s" hop corner pairs launch capture "skew min" mean max]
  foreach hop $hops {
    lassign $hop label from to through
    set pairs {}
    foreach pair [hop_pairs $through] {
      lassign $pair launch capture
      if {[scope_of $launch] eq $from && [scope_of $capture] eq $to} {
        lappend pairs $pair
      }
    }
    if {[llength $pairs] == 0} {
      error "no register pair found on the hop $label"
    }
    foreach corner $corners {
      set skews {}
      set launches {}
      set captures {}
      foreach pair $pairs {
        lassign $pair launch capture
        foreach pin [list $launch $capture] {
          if {![dict exists $arrival $pin $corner]} {
            error "no clock arrival at $pin at $corner"
          }
        }
        set launch_time [lindex [dict get $arrival $launch $corner] 2]
        set capture_time [lindex [dict get $arrival $capture $corner] 2]
        lappend launches $launch_time
        lappend captures $capture_time
        lappend skews [expr {$capture_time - $launch_time}]
      }
      lassign [statistics $skews] count low mean high
      lappend lines [format "%-20s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $label $corner $count \
        [lindex [statistics $launches] 2] [lindex [statistics $captures] 2] $low $mean $high]
    }
  }

  set table [join $lines \n]
  set handle [open $out/clock_check.txt w]
  puts $handle $table
  close $handle
  puts $table

  if {[llength $unclocked] > 0} {
    puts "FAIL clock check: [llength $unclocked] clock pins see no propagated clock, first: [lrange $unclocked 0 4]"
    exit 1
  }
  puts "PASS clock check: every one of [llength $sinks] clock pins ($bank_pins of banks) clocked,\
    [llength $hops] hops measured, table in $out/clock_check.txt"
}
exit 0
