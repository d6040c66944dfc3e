if {![info exists check_name]} {
  if {[info exists ::env(FLAT_VIEW_LIBS)] && $::env(FLAT_VIEW_LIBS) ne ""} {
    set check_name "view timing"
  } else {
    set check_name "flat timing"
  }
}
set sram_lib build/kit/lib/fakeregfile_128x64.lib
set vt_tags {L SL R}

proc setting {name {default "\x00"}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "\x00"} {
    error "$name is not set"
  }
  return $default
}

# Any error stops the run with status 2, so make fails on it.
proc run_checked {body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "ERROR $::check_name: $message"
    exit 2
  }
}

proc readable {file what} {
  if {![file readable $file]} {
    error "cannot read $what $file"
  }
  return $file
}

# Messages of a command, which fails on any error among them, and on any
# warning unless the kind is Error alone.
proc quiet {what script {kind Warning|Error}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$what: $message"
  }
  set problems [regexp -all -inline -line "^($kind).*\$" $text]
  if {[llength $problems] > 0} {
    error "$what reads with [llength $problems] messages, first: [lindex $problems 0]"
  }
  return $text
}

# LIBRARIES
# The kit's libraries as sign-off reads them: the second SIMPLE_RVT_FF file
# is left out, and the clock gates lose the condition on their CLK to GCLK
# arc, since OpenSTA passes no rising edge through a gate whose ENA or SE is
# held at 1 and the shift mode would leave every gated register untimed.
proc corner_libraries {corner} {
  set kit_nldm [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  set libs {}
  foreach tag $::vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $kit_nldm/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_2*.lib*]
      set found [lsearch -all -inline -not $found *_250407.lib*]
      if {[llength $found] != 1} {
        error "expected one $group ${tag}VT $corner library in $kit_nldm, found [llength $found]"
      }
      set lib [lindex $found 0]
      if {$group eq "SEQ"} {
        set lib [ungated_copy $lib]
      }
      lappend libs $lib
    }
  }
  lappend libs [readable $::sram_lib "the register file's view"]
  return $libs
}

proc ungated_copy {lib} {
  set copy $::out/lib/[file tail $lib]
  file mkdir [file dirname $copy]
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$count == 0} {
    error "no clock gate arc condition found in $lib"
  }
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# DESIGN
proc spef_path {pattern corner} {
  return [readable [string map [list CORNER $corner] $pattern] "SPEF"]
}

# Each corner's parasitics are read under one name, which then accumulates
# the top's and every instance's file. A plain read_spef replaces whatever
# the corner held before, so only the last file would count. The path divider
# stays at /, since the SPEF reader maps the file's own divider to it and
# escapes a / that the file uses inside a name, as the netlists do.
proc read_parasitics {file name path} {
  set arguments [list -name $name]
  if {$path ne ""} {
    lappend arguments -path $path
  }
  quiet "read_spef $file" {read_spef {*}$arguments $file}
}

proc read_flat_design {corners} {
  set ::flat_top [setting FLAT_TOP ldpc_decoder]
  set block [setting FLAT_BLOCK ldpc_processor]
  set netlists [setting FLAT_NETLISTS]
  set top_spef [setting FLAT_SPEF]
  # With FLAT_VIEW_LIBS (a path with CORNER in it) the block is read as its
  # Liberty view, as the top's own sign-off reads it, in place of its netlist
  # and parasitics.
  set view_libs [setting FLAT_VIEW_LIBS ""]

  # Every input is looked for first, so that a missing one stops the run at once.
  foreach netlist $netlists {
    readable $netlist netlist
  }
  foreach corner $corners {
    spef_path $top_spef $corner
    if {$view_libs ne ""} {
      readable [string map [list CORNER $corner] $view_libs] "block view"
    } elseif {[info exists ::env(FLAT_BLOCK_SPEF)] && $::env(FLAT_BLOCK_SPEF) ne ""} {
      spef_path $::env(FLAT_BLOCK_SPEF) $corner
    }
  }

  # LIBRARIES AND NETLISTS
  suppress_msg 1212
  set libraries [dict create]
  foreach corner $corners {
    dict set libraries $corner [corner_libraries $corner]
    if {$view_libs ne ""} {
      dict lappend libraries $corner [string map [list CORNER $corner] $view_libs]
    }
  }
  foreach lib [lsort -unique [concat {*}[dict values $libraries]]] {
    # The kit's corners differ in a few arcs of HAxp5, which read_liberty warns of.
    quiet "read_liberty $lib" {read_liberty $lib} Error
  }
  foreach netlist $netlists {
    quiet "read_verilog $netlist" {read_verilog [readable $netlist netlist]}
  }
  quiet "link_design $::flat_top" {link_design -no_black_boxes $::flat_top}

  set found {}
  foreach instance [get_cells -quiet *] {
    if {[get_property $instance ref_name] eq $block} {
      lappend found [get_full_name $instance]
    }
  }
  set ::flat_instances [setting FLAT_INSTANCES [lsort -dictionary $found]]
  foreach instance $::flat_instances {
    if {[lsearch -exact $found $instance] < 0} {
      error "$instance is not an instance of $block"
    }
  }
  if {[llength $found] > 0 && $view_libs eq ""} {
    set block_spef [setting FLAT_BLOCK_SPEF]
  }

  # PARASITICS AND SCENES
  set unloaded {}
  foreach corner $corners {
    set name parasitics_$corner
    read_parasitics [spef_path $top_spef $corner] $name ""
    if {$view_libs eq ""} {
      foreach instance $::flat_instances {
        read_parasitics [spef_path $block_spef $corner] $name $instance
      }
    }
    quiet "define_scene $corner" {define_scene $corner -liberty [dict get $libraries $corner] -spef $name} Error
    lappend unloaded "[check_annotation $name] at $corner"
  }
  set kind [expr {$view_libs eq "" ? "netlists" : "netlists and the block's views"}]
  puts "$::flat_top linked from [llength $netlists] $kind with [llength $::flat_instances] block instances,\
    every loaded net annotated, drivers without load: [join $unloaded {, }]"
}

# Every loaded net must be annotated, the nets inside the blocks too. A
# driver without load (a clock tree's dummy load, an unused input) has no
# wire to extract.
proc check_annotation {name} {
  set text [quiet "report_parasitic_annotation" {report_parasitic_annotation -name $name}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "cannot parse report_parasitic_annotation: [string range $text 0 200]"
  }
  if {$unannotated > 2000} {
    error "$unannotated drivers have no parasitics in $name, is a SPEF missing or of another design?"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -name $name -report_unannotated
  set listing [sta::redirect_string_end]
  set loaded {}
  set unloaded 0
  sta::redirect_string_begin
  foreach line [lrange [split [string trim $listing] \n] 1 end] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    } else {
      sta::redirect_string_end
      error "cannot find the unannotated driver $driver"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
      lappend loaded $driver
    } else {
      incr unloaded
    }
  }
  sta::redirect_string_end
  if {[llength $loaded] > 0} {
    error "[llength $loaded] loaded drivers have no parasitics in $name, first: [lrange $loaded 0 4]"
  }
  return $unloaded
}

# CONSTRAINTS
# The register file has only a typical view, so its cells get 10% as in the
# partition's own SDC, which is not read flat.
proc read_mode_constraints {mode sdc} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  quiet "read_sdc $sdc" {read_sdc [readable $sdc SDC]}
  set_propagated_clock [all_clocks]
  set sram_cells [get_lib_cells -quiet */fakeregfile_128x64]
  if {[llength $sram_cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
  }
  puts "constraints of mode $mode read from $sdc"
}

# The clock check reads the design the same way and stops here.
if {[info exists ::flat_library_only]} {
  return
}

set out [setting FLAT_OUT]
set mode [setting FLAT_MODE func]
set corners [setting FLAT_CORNERS {SS FF}]
set pin_groups [setting FLAT_PIN_GROUPS {hin_* {hin_*} hout_* {hout_*} cfg_word {cfg_word*} rst_n {rst_n} scan_* {scan_in* scan_out*}}]
set port_groups [setting FLAT_PORT_GROUPS {llr_* {llr_*} pay_* {pay_*} apb_* {apb_*}}]
file mkdir $out

run_checked {
  read_flat_design $corners
  read_mode_constraints $mode [setting FLAT_SDC]

  # WORST PATH PER GROUP
  # find_timing_paths gives the worst path of every path group (each clock,
  # the asynchronous bounds), so the least slack among them counts.
  proc worst {side corner args} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 \
                    -endpoint_path_count 1 {*}$args] {
      lappend slacks [sta::time_sta_ui [$path slack]]
    }
    if {[llength $slacks] == 0} {
      return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
  }

  proc group_slacks {corners args} {
    set row {}
    foreach corner $corners {
      foreach side {max min} {
        lappend row [worst $side $corner {*}$args]
      }
    }
    return $row
  }

  set rows {}
  foreach instance $::flat_instances {
    foreach {group patterns} $pin_groups {
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $instance/$pattern]
      }
      if {[llength $pins] == 0} {
        error "no pins $instance/$patterns"
      }
      lappend rows [list $group $instance {*}[group_slacks $corners -through $pins]]
    }
  }
  foreach {group patterns} $port_groups {
    set inputs {}
    set outputs {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] eq "input"} {
          lappend inputs $port
        } else {
          lappend outputs $port
        }
      }
    }
    if {[llength $inputs] + [llength $outputs] == 0} {
      error "no ports $patterns"
    }
    set row {}
    set from_inputs [expr {[llength $inputs] ? [group_slacks $corners -from $inputs] : {}}]
    set to_outputs [expr {[llength $outputs] ? [group_slacks $corners -to $outputs] : {}}]
    for {set index 0} {$index < 2 * [llength $corners]} {incr index} {
      set values {}
      foreach list [list $from_inputs $to_outputs] {
        set value [lindex $list $index]
        if {$value ne ""} {
          lappend values $value
        }
      }
      lappend row [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
    }
    lappend rows [list $group $::flat_top {*}$row]
  }

  # TABLE
  proc cell {value} {
    if {$value eq ""} {
      return [format %10s "no path"]
    }
    return [format %10.1f $value]
  }

  set header [list group instance]
  foreach corner $corners {
    lappend header "setup $corner" "hold $corner"
  }
  set lines [list "# [string totitle $::check_name] of $::flat_top, mode $mode, worst slack in ps" \
    [format "%-10s %-14s %s" {*}[lrange $header 0 1] [join [lmap name [lrange $header 2 end] {format %10s $name}] " "]]]
  set untimed {}
  set worst_by_group [dict create]
  foreach row $rows {
    set cells {}
    foreach value [lrange $row 2 end] {
      lappend cells [cell $value]
      if {$value eq ""} {
        lappend untimed "[lindex $row 1]/[lindex $row 0]"
      }
    }
    lappend lines [format "%-10s %-14s %s" [lindex $row 0] [lindex $row 1] [join $cells " "]]
    set group [lindex $row 0]
    set index 0
    foreach value [lrange $row 2 end] {
      if {$value ne ""} {
        set key [list $group $index]
        if {![dict exists $worst_by_group $key] || $value < [dict get $worst_by_group $key]} {
          dict set worst_by_group $key $value
        }
      }
      incr index
    }
  }
  lappend lines "" "# Worst over the instances"
  foreach group [lsort -unique [lmap row $rows {lindex $row 0}]] {
    set cells {}
    for {set index 0} {$index < 2 * [llength $corners]} {incr index} {
      set key [list $group $index]
      lappend cells [cell [expr {[dict exists $worst_by_group $key] ? [dict get $worst_by_group $key] : ""}]]
    }
    lappend lines [format "%-10s %-14s %s" $group all [join $cells " "]]
  }

  # The whole design and each clock count every path, those inside a
  # partition too. A clock's row counts the paths that it captures.
  set design_rows [list [list "whole design" all [group_slacks $corners]]]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lappend design_rows [list "clock $clock" $clock [group_slacks $corners -to [get_clocks $clock]]]
  }
  set design_lines [lmap row $design_rows {
    format "%-10s %-14s %s" [lindex $row 1] $::flat_top [join [lmap value [lindex $row 2] {cell $value}] " "]
  }]
  lappend lines "" "# Whole design" [lindex $design_lines 0] "" "# Worst per clock" {*}[lrange $design_lines 1 end]

  set table [join $lines \n]
  set handle [open $out/flat_timing_$mode.txt w]
  puts $handle $table
  close $handle
  puts $table

  # Every group of a partition pin or a top port carries a timed path in
  # both modes, the scan pins included, and so does every clock at every
  # corner, so a group, a clock or the whole design without one is a fault.
  # A value that is not a finite number stops the run.
  set empty {}
  set negative {}
  dict for {key value} $worst_by_group {
    if {$value < 0} {
      lappend negative "[lindex $key 0] [lindex $header [expr {[lindex $key 1] + 2}]] [format %.1f $value] ps"
    }
  }
  foreach row $design_rows {
    foreach value [lindex $row 2] column [lrange $header 2 end] {
      if {$value eq ""} {
        lappend empty "[lindex $row 0] $column"
      } elseif {![string is double -strict $value] || abs($value) == Inf} {
        error "cannot read the slack '$value' of [lindex $row 0] $column"
      } elseif {$value < 0} {
        lappend negative "[lindex $row 0] $column [format %.1f $value] ps"
      }
    }
  }
  if {[llength $untimed] + [llength $empty] > 0} {
    set reasons {}
    if {[llength $untimed] > 0} {
      lappend reasons "no timed path through [join [lsort -unique $untimed] {, }]"
    }
    if {[llength $empty] > 0} {
      lappend reasons "no timed path in [join $empty {, }]"
    }
    puts "FAIL $::check_name: $mode, [join $reasons {; }]"
    exit 1
  }
  if {[llength $negative] > 0} {
    puts "FAIL $::check_name: $mode, negative slack: [join $negative {; }]"
    exit 1
  }
  puts "PASS $::check_name: $mode, every group, the whole design and every clock met at [join $corners {, }], table in $out/flat_timing_$mode.txt"
}
exit 0
