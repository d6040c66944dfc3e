proc setting {name {default "\x00"}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "\x00"} {
    error "$name is not set"
  }
  return $default
}

set part [setting HANDOFF_READ_PART]
set checks 0
set failures 0

proc check {passed text} {
  incr ::checks
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc readable {file} {
  if {![file readable $file] || [file size $file] == 0} {
    error "missing or empty file $file"
  }
  return $file
}

proc read_text {file} {
  set handle [open [readable $file]]
  set text [read $handle]
  close $handle
  return $text
}

# Messages of a tool command, which fails on any line of the given kinds.
proc quiet {what script {kind {Warning|Error}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$what: $message"
  }
  set problems [regexp -all -inline -line "^(\\\[)?($kind).*\$" $text]
  if {[llength $problems] > 0} {
    error "$what gives [llength $problems] messages, first: [lindex $problems 0]"
  }
  return $text
}

# KIT LIBRARIES
# The kit is read as flat timing reads it, so that both give the same
# numbers. Its two SIMPLE_RVT_FF files hold the same cells under one library
# name, so only the 211120 file is read. The clock gates' CLK to GCLK arc
# loses its when condition, since OpenSTA passes no rising edge through a
# gate whose ENA or SE is held at 1, and shift would leave every gated
# register untimed.
proc kit_libraries {corner} {
  set nldm [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  set libs {}
  foreach tag {L SL R} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $nldm/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_2*.lib*]
      set found [lsearch -all -inline -not $found *_250407.lib*]
      if {[llength $found] != 1} {
        error "expected one $group ${tag}VT $corner library in $nldm, found [llength $found]"
      }
      set lib [lindex $found 0]
      if {$group eq "SEQ"} {
        set copy $::out/kit/[file tail $lib]
        set text [read_text $lib]
        if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text] == 0} {
          error "no clock gate arc condition in $lib"
        }
        file mkdir [file dirname $copy]
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        set lib $copy
      }
      lappend libs $lib
    }
  }
  lappend libs [readable $nldm/fakeregfile_128x64.lib]
  return $libs
}

proc read_libraries {libraries} {
  suppress_msg 1212
  foreach lib [lsort -unique [concat {*}[dict values $libraries]]] {
    # The kit's corners differ in a few arcs of HAxp5, which read_liberty warns of.
    if {[string first $::handoff $lib] == 0} {
      quiet "read_liberty $lib" {read_liberty $lib}
    } else {
      quiet "read_liberty $lib" {read_liberty $lib} Error
    }
  }
}

# NETLIST PORTS
# The port declarations of a module as the tools write them, one list of
# direction, range and name each, and the bits of every port.
proc netlist_ports {file module} {
  set text [read_text $file]
  if {![regexp -indices "(^|\n)module\\s+[string map {\\ \\\\} $module]\\s*\\(" $text found]} {
    error "no module $module in $file"
  }
  set start [lindex $found 1]
  set end [string first "\nendmodule" $text $start]
  if {$end < 0} {
    error "module $module in $file has no endmodule"
  }
  set declarations {}
  set bits {}
  foreach statement [split [string range $text $start $end] ";"] {
    set words [regexp -all -inline {\S+} [regsub -all {\s+} $statement " "]]
    set direction [lindex $words 0]
    if {$direction ni {input output inout}} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+([A-Za-z_][A-Za-z0-9_$]*)\s*$} $statement -> direction msb lsb name]} {
      lappend declarations [list $direction "\[$msb:$lsb\]" $name]
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set index $msb} {$index != $lsb + $step} {incr index $step} {
        dict set bits "$name\[$index\]" $direction
      }
    } elseif {[regexp {^\s*(input|output|inout)\s+([A-Za-z_][A-Za-z0-9_$]*)\s*$} $statement -> direction name]} {
      lappend declarations [list $direction "" $name]
      dict set bits $name $direction
    } else {
      error "unparsed port declaration in $file: [string trim $statement]"
    }
  }
  if {[dict size $bits] == 0} {
    error "module $module in $file declares no ports"
  }
  return [list $declarations $bits]
}

# A view's pins against the netlist's ports, by name and direction: the
# differences, empty when they agree.
proc pin_differences {bits pins} {
  set missing [lsort -dictionary [lmap bit [dict keys $bits] {expr {[dict exists $pins $bit] ? [continue] : $bit}}]]
  set extra [lsort -dictionary [lmap bit [dict keys $pins] {expr {[dict exists $bits $bit] ? [continue] : $bit}}]]
  set turned {}
  dict for {bit direction} $bits {
    if {[dict exists $pins $bit] && [dict get $pins $bit] ne $direction} {
      lappend turned "$bit [dict get $pins $bit]"
    }
  }
  set differences {}
  foreach {label list} [list misses $missing "has extra" $extra "turns" $turned] {
    if {[llength $list] > 0} {
      lappend differences "$label [llength $list]: [join [lrange $list 0 4] {, }]"
    }
  }
  return [join $differences "; "]
}

# FLAT TIMING TABLE
# Rows of flat_timing_MODE.txt by section, group and instance, "" for a
# cell without a path. Any line that is not a comment, the header or a row
# of the header's width stops the run.
proc flat_table {file corners} {
  set columns {}
  foreach corner $corners {
    lappend columns setup $corner hold $corner
  }
  set section ""
  set table [dict create]
  set number 0
  set header 0
  foreach line [split [read_text $file] \n] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[string index $line 0] eq "#"} {
      if {$header} {
        set section [string trim [string range $line 1 end]]
      }
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {!$header} {
      if {$words ne [list group instance {*}$columns]} {
        error "$file:$number: expected the header 'group instance $columns', read '$line'"
      }
      set header 1
      set section rows
      continue
    }
    set values {}
    set rest [lrange $words 2 end]
    while {[llength $rest] > 0} {
      if {[lrange $rest 0 1] eq {no path}} {
        lappend values ""
        set rest [lrange $rest 2 end]
      } elseif {[string is double -strict [lindex $rest 0]]} {
        lappend values [lindex $rest 0]
        set rest [lrange $rest 1 end]
      } else {
        error "$file:$number: unparsed line '$line'"
      }
    }
    if {[llength $words] < 3 || [llength $values] != 2 * [llength $corners]} {
      error "$file:$number: unparsed line '$line'"
    }
    dict set table $section [lrange $words 0 1] $values
  }
  if {!$header} {
    error "$file has no table"
  }
  return $table
}

# WORST SLACK
# The worst path of every path group among the given paths, as flat timing
# finds it: its slack in ps and its path end, or "" without a path.
proc worst_path {side corner args} {
  set worst ""
  set end ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 \
                  -endpoint_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end $path
    }
  }
  return [list $worst $end]
}

proc worst {side corner args} {
  return [lindex [worst_path $side $corner {*}$args] 0]
}

proc slack_text {value} {
  if {$value eq ""} {
    return "no path"
  }
  return [format %+.1f $value]
}

# Flat timing's value against this reading's. A side with no path must
# have none in both.
proc compare {label mine flat above below {where ""}} {
  if {$mine eq "" || $flat eq ""} {
    check [expr {$mine eq $flat}] "$label: [slack_text $mine], flat timing [slack_text $flat]"
    return
  }
  set difference [expr {$mine - $flat}]
  set text "$label: [slack_text $mine] ps$where, flat timing [slack_text $flat] ps"
  if {$difference >= 0} {
    append text [format ", %.1f ps above" $difference]
  } else {
    append text [format ", %.1f ps below" [expr {-$difference}]]
  }
  check [expr {$difference <= $above && -$difference <= $below}] $text
}

proc reference_table {mode} {
  return [flat_table [setting HANDOFF_READ_FLAT]/flat_timing_$mode.txt $::corners]
}

set handoff [file normalize [setting HANDOFF]]
set out [file normalize [setting HANDOFF_READ_OUT]]
set corners [setting HANDOFF_READ_CORNERS {SS FF}]
file mkdir $out

if {[catch {
  switch -- $part {

    sdc {
      # SDC READ ALONE
      # Every line must be an SDC command, and none may source a file outside
      # the hand-off. The set is then read on its level's netlist with the kit
      # and, for the top, the partition's Liberty view, in a session that
      # defines no procedure of its own.
      set name [setting HANDOFF_READ_SDC]
      set sdc $handoff/$name
      if {![regexp {^(.+)_(func|shift)\.sdc$} $name -> level mode]} {
        error "cannot tell the level and mode of $name"
      }
      set commands {
        all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock
        current_design current_instance get_cells get_clocks get_lib_cells get_lib_pins
        get_libs get_nets get_pins get_ports group_path set_case_analysis set_clock_gating_check
        set_clock_groups set_clock_latency set_clock_sense set_clock_transition
        set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
        set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency
        set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load
        set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance
        set_max_delay set_max_dynamic_power set_max_fanout set_max_leakage_power
        set_max_time_borrow set_max_transition set_min_capacitance set_min_delay
        set_min_porosity set_min_pulse_width set_multicycle_path set_operating_conditions
        set_output_delay set_port_fanout_number set_propagated_clock set_resistance
        set_sense set_timing_derate set_units set_wire_load_min_block_size
        set_wire_load_mode set_wire_load_model set_wire_load_selection_group
      }
      set statement ""
      set first 0
      set number 0
      set problems {}
      set sources 0
      foreach line [split [read_text $sdc] \n] {
        incr number
        if {$statement eq ""} {
          set first $number
        }
        if {[string index $line end] eq "\\"} {
          append statement [string range $line 0 end-1] " "
          continue
        }
        append statement $line
        set text [string trim $statement]
        set statement ""
        if {$text eq "" || [string index $text 0] eq "#"} {
          continue
        }
        set command [lindex [regexp -inline {^\S+} $text] 0]
        if {$command eq "source"} {
          incr sources
          set target [file normalize [file join $handoff [lindex $text end]]]
          if {[string first $handoff/ $target] != 0} {
            lappend problems "line $first sources $target, outside the hand-off"
          }
        } elseif {$command eq "set" && [regexp {^set\s+sdc_version\s+[0-9.]+$} $text]} {
        } elseif {$command ni $commands} {
          lappend problems "unparsed line $first: [string range $text 0 80]"
        }
      }
      check [expr {[llength $problems] == 0}] "sdc $name: [expr {$number - 1}] lines, $sources source commands[expr {[llength $problems] ? ", [join $problems {; }]" : ", every line an SDC command"}]"

      set libraries [dict create SS [kit_libraries SS]]
      if {$level ne [setting HANDOFF_READ_BLOCK ldpc_processor]} {
        dict lappend libraries SS [readable $handoff/[setting HANDOFF_READ_BLOCK ldpc_processor]_SS.lib]
      }
      read_libraries $libraries
      quiet "read_verilog $level.v" {read_verilog [readable $handoff/$level.v]}
      quiet "link_design $level" {link_design -no_black_boxes $level}
      set failed [catch {quiet "read_sdc $name" {read_sdc $sdc}} message]
      set clocks [llength [all_clocks]]
      set text [read_text $sdc]
      set inputs [regexp -all -line {^set_input_delay } $text]
      set outputs [regexp -all -line {^set_output_delay } $text]
      check [expr {!$failed && $clocks > 0 && $inputs > 0 && $outputs > 0}] \
        "sdc $name read alone on $level.v: [expr {$failed ? $message : "clean"}], $clocks clocks, $inputs input and $outputs output delays"
    }

    flat {
      # FLAT READING
      # The top's netlist with the partition's, the partition's SPEF under
      # each instance and the top's SPEF at the top.
      set mode [setting HANDOFF_READ_MODE]
      set top [setting HANDOFF_READ_TOP ldpc_decoder]
      set block [setting HANDOFF_READ_BLOCK ldpc_processor]
      set flat [reference_table $mode]
      set netlists [list $handoff/$top.v]
      if {$block ne $top} {
        lappend netlists $handoff/$block.v
      }

      set libraries [dict create]
      foreach corner $corners {
        dict set libraries $corner [kit_libraries $corner]
      }
      read_libraries $libraries
      foreach netlist $netlists {
        quiet "read_verilog $netlist" {read_verilog [readable $netlist]}
      }
      quiet "link_design $top" {link_design -no_black_boxes $top}
      set instances {}
      foreach instance [get_cells -quiet *] {
        if {[get_property $instance ref_name] eq $block} {
          lappend instances [get_full_name $instance]
        }
      }
      set instances [lsort -dictionary $instances]

      # Each corner reads the files under a name of its own. With one set
      # shared by both scenes this OpenSTA timed FF on parasitics reduced for
      # SS, and the processor's worst hold at FF read +1.7 in place of +6.7 ps.
      foreach corner $corners {
        quiet "read_spef $top.spef" {read_spef -name handoff_$corner [readable $handoff/$top.spef]}
        foreach instance $instances {
          quiet "read_spef $block.spef" {read_spef -name handoff_$corner -path $instance [readable $handoff/$block.spef]}
        }
        quiet "define_scene $corner" {define_scene $corner -liberty [dict get $libraries $corner] -spef handoff_$corner} Error
      }
      puts "$top linked from [llength $netlists] netlists with [llength $instances] instances of $block"

      # The register file's 10% derate is in the partition's set only, which
      # is not read flat, so its lines are taken from there.
      set failed [catch {quiet "read_sdc $top\_$mode.sdc" {read_sdc [readable $handoff/${top}_$mode.sdc]}} message]
      check [expr {!$failed}] "flat $mode: ${top}_$mode.sdc [expr {$failed ? $message : "read clean"}]"
      if {[llength $instances] > 0} {
        set derates [regexp -all -inline -line {^set_timing_derate .*get_lib_cells.*$} [read_text $handoff/${block}_$mode.sdc]]
        foreach line $derates {
          quiet "derate of ${block}_$mode.sdc" $line
        }
        check [expr {[llength $derates] > 0}] "flat $mode: [llength $derates] library cell derates from ${block}_$mode.sdc"
      }

      # WORST PER CLOCK
      if {![dict exists $flat "Worst per clock"]} {
        error "flat timing's table of $mode has no section 'Worst per clock'"
      }
      set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
      set listed [lsort [lmap key [dict keys [dict get $flat "Worst per clock"]] {lindex $key 0}]]
      check [expr {$clocks eq $listed}] "flat $mode: clocks $clocks, flat timing's $listed"
      foreach clock $clocks {
        if {![dict exists $flat "Worst per clock" [list $clock $top]]} {
          continue
        }
        set reference [dict get $flat "Worst per clock" [list $clock $top]]
        set index 0
        foreach corner $corners {
          foreach side {max min} {
            set mine [worst $side $corner -to [get_clocks $clock]]
            set label "flat $mode $clock [dict get {max setup min hold} $side] $corner"
            compare $label $mine [lindex $reference $index] 1.0 1.0
            incr index
          }
        }
      }
    }

    block {
      # HARD BLOCK IN A WRAPPER
      # The block's Liberty view under a wrapper with the block's ports, timed
      # with the block's set of the mode, against flat timing's port groups.
      set mode [setting HANDOFF_READ_MODE]
      set hard [setting HANDOFF_READ_HARD ldpc_decoder]
      set groups [setting HANDOFF_READ_GROUPS]
      set flat [reference_table $mode]
      lassign [netlist_ports $handoff/$hard.v $hard] declarations bits

      set wrapper $out/${hard}_wrapper.v
      set handle [open $wrapper w]
      puts $handle "module ${hard}_wrapper ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
      foreach declaration $declarations {
        puts $handle "  [join [lsearch -all -inline -not $declaration {}] { }];"
      }
      puts $handle "  $hard u_$hard ([join [lmap declaration $declarations {format .%s(%s) [lindex $declaration 2] [lindex $declaration 2]}] {, }]);"
      puts $handle "endmodule"
      close $handle

      set libraries [dict create]
      foreach corner $corners {
        dict set libraries $corner [concat [kit_libraries $corner] [list [readable $handoff/${hard}_$corner.lib]]]
      }
      read_libraries $libraries
      quiet "read_verilog $wrapper" {read_verilog $wrapper}
      quiet "link_design ${hard}_wrapper" {link_design -no_black_boxes ${hard}_wrapper}
      foreach corner $corners {
        quiet "define_scene $corner" {define_scene $corner -liberty [dict get $libraries $corner]} Error
      }

      # The view's pins against the netlist's ports, by name and direction.
      # The views carry VDD and VSS as plain input pins, which the netlist
      # has not.
      set pins [dict create]
      foreach pin [get_pins u_$hard/*] {
        set name [string range [get_full_name $pin] [string length u_$hard/] end]
        if {$name ni {VDD VSS}} {
          dict set pins $name [get_property $pin direction]
        }
      }
      set differences [pin_differences $bits $pins]
      if {$differences eq ""} {
        check 1 "block $mode: the linked Liberty view's [dict size $pins] pins match the [dict size $bits] ports of $hard.v"
      } else {
        check 0 "block $mode: the linked Liberty view $differences; [dict size $pins] pins for [dict size $bits] ports of $hard.v"
      }

      # The set names the block as its current design, which the wrapper is
      # not, so that line is left out of the copy that is read. A budget that
      # counts from a register inside the block counts from the block's pin
      # of the same clock instead, which holds only for a view whose arcs
      # count from that register's clock arrival; flat timing tells.
      set text [regsub -all -line "^current_design $hard\\s*$" [read_text $handoff/${hard}_$mode.sdc] ""]
      set clock_ports [dict create]
      foreach {-> clock port} [regexp -all -inline -line {^create_clock -name (\S+) .*\[get_ports \{?([^\s\}\]]+)\}?\]\s*$} $text] {
        dict set clock_ports $clock $port
      }
      set lines {}
      set moved 0
      foreach line [split $text \n] {
        if {[regexp {\-reference_pin \[get_pins (\{[^\}]*\}|[^\s\]]+)\]} $line reference]} {
          if {![regexp {\-clock \[get_clocks \{?([^\s\}\]]+)\}?\]} $line -> clock] || ![dict exists $clock_ports $clock]} {
            error "cannot tell the clock port of '$line' in ${hard}_$mode.sdc"
          }
          set line [string map [list $reference "-reference_pin \[get_pins {u_$hard/[dict get $clock_ports $clock]}\]"] $line]
          incr moved
        }
        lappend lines $line
      }
      set sdc $out/${hard}_$mode.sdc
      set handle [open $sdc w]
      puts $handle [join $lines \n]
      close $handle
      if {$moved > 0} {
        puts "NOTE block $mode: $moved budgets of ${hard}_$mode.sdc count from the block's clock pins in place of registers inside it"
      }
      set failed [catch {quiet "read_sdc ${hard}_$mode.sdc" {read_sdc $sdc}} message]
      check [expr {!$failed}] "block $mode: ${hard}_$mode.sdc on the wrapper [expr {$failed ? $message : "read clean"}]"

      # PORT GROUPS
      # Each port's worst slack goes to a table, and each group's worst is
      # held against flat timing's.
      set table [open $out/block_${mode}_ports.txt w]
      puts $table "# Worst slack in ps of each port of the ${hard}_wrapper, mode $mode"
      puts $table "group port [join [lmap corner $corners {format {setup %s hold %s} $corner $corner}] { }]"
      foreach {group patterns} $groups {
        set ports {}
        foreach pattern $patterns {
          lappend ports {*}[get_ports -quiet $pattern]
        }
        if {![dict exists $flat rows [list $group $hard]]} {
          check 0 "block $mode $group: no row in flat timing's table"
          continue
        }
        if {[llength $ports] == 0} {
          check 0 "block $mode $group: no ports $patterns"
          continue
        }
        set reference [dict get $flat rows [list $group $hard]]
        set group_worst [lrepeat [expr {2 * [llength $corners]}] ""]
        set group_port $group_worst
        foreach port $ports {
          set name [get_full_name $port]
          set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
          set row {}
          set index 0
          foreach corner $corners {
            foreach side {max min} {
              set slack [worst $side $corner $through $port]
              lappend row [slack_text $slack]
              if {$slack ne "" && ([lindex $group_worst $index] eq "" || $slack < [lindex $group_worst $index])} {
                lset group_worst $index $slack
                lset group_port $index $name
              }
              incr index
            }
          }
          puts $table "$group $name [join $row { }]"
        }
        set index 0
        foreach corner $corners {
          foreach side {max min} {
            set where [expr {[lindex $group_port $index] eq "" ? "" : " at [lindex $group_port $index]"}]
            compare "block $mode $group [dict get {max setup min hold} $side] $corner" [lindex $group_worst $index] \
              [lindex $reference $index] 2.0 inf $where
            incr index
          }
        }
      }
      close $table
    }

    lef {
      # ABSTRACT
      # The block's LEF with the kit's technology and cell LEFs, in OpenROAD.
      set hard [setting HANDOFF_READ_HARD ldpc_decoder]
      lassign [netlist_ports $handoff/$hard.v $hard] declarations bits
      set lef_dir [setting FLOW_HOME]/platforms/asap7/lef
      set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
      foreach tag {L SL R} {
        lappend lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
      }
      lappend lefs $handoff/$hard.lef
      set log $out/${hard}_lef.log
      foreach lef $lefs {
        utl::redirectFileBegin $log
        set failed [catch {read_lef [readable $lef]} message]
        utl::redirectFileEnd
        set problems [regexp -all -inline -line {^\[ERROR.*$} [read_text $log]]
        if {$failed || [llength $problems] > 0} {
          error "read_lef $lef: [expr {$failed ? $message : [lindex $problems 0]}]"
        }
      }
      set master [[ord::get_db] findMaster $hard]
      if {$master eq "NULL" || $master eq ""} {
        error "$hard.lef has no macro $hard"
      }
      set pins [dict create]
      set supplies {}
      foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supplies $name
          continue
        }
        dict set pins $name [string tolower [$mterm getIoType]]
      }
      set differences [pin_differences $bits $pins]
      if {$differences eq ""} {
        check 1 "lef $hard.lef: [dict size $pins] signal pins match the [dict size $bits] ports of $hard.v"
      } else {
        check 0 "lef $hard.lef $differences; [dict size $pins] signal pins for [dict size $bits] ports of $hard.v"
      }
      check [expr {[llength $supplies] > 0}] "lef $hard.lef: supply pins [lsort $supplies]"
    }

    default {
      error "unknown part $part"
    }
  }
} message]} {
  puts "ERROR handoff read $part: $message"
  exit 2
}

puts "END handoff read $part: $checks checks, $failures failed"
exit [expr {$failures > 0}]
