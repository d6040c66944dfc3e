# LIMITS
# The specification's targets, and the tolerances the checks allow on them.
set target_utilization 0.50
set utilization_tolerance 0.02
set slvt_limit 0.35
set channel_limit 12.0
set processor_aspect 2.0
set aspect_tolerance 0.05

# RESULTS
# Every problem is printed at once and counted, and finish_checks turns the
# count into the exit status.
set failures 0

proc pass {check message} {
  puts "PASS $check: $message"
}

# Passes a check only if it reported nothing since the count was taken.
proc pass_if_clean {start check message} {
  if {$::failures == $start} {
    pass $check $message
  }
}

proc fail {check message} {
  incr ::failures
  puts "FAIL $check: $message"
}

# Problems of one kind are gathered and reported on one line.
set collected [dict create]

proc collect {kind item} {
  dict lappend ::collected $kind $item
}

proc report_collected {check} {
  dict for {kind items} $::collected {
    fail $check "$kind ([llength $items]): [show $items]"
  }
  set ::collected [dict create]
}

proc show {names {count 5}} {
  set text [join [lrange $names 0 [expr {$count - 1}]] ", "]
  if {[llength $names] > $count} {
    append text " and [expr {[llength $names] - $count}] more"
  }
  return $text
}

proc note {check message} {
  puts "NOTE $check: $message"
}

proc finish_checks {} {
  if {$::failures > 0} {
    puts "RESULT $::failures violations in $::db_path"
    exit 1
  }
  puts "RESULT clean: $::db_path"
  exit 0
}

# A script that cannot run stops here with a non-zero status.
proc abort {message} {
  puts "ERROR $message"
  exit 2
}

proc run_guarded {script} {
  if {[catch {uplevel #0 $script} message options]} {
    abort "check stopped: $message\n[dict get $options -errorinfo]"
  }
}

# DATABASE AND SETTINGS
proc open_database {} {
  if {![info exists ::env(DB)] || $::env(DB) eq ""} {
    abort "no database given (set DB)"
  }
  set ::db_path $::env(DB)
  if {![file readable $::db_path]} {
    abort "cannot read database $::db_path"
  }
  read_db $::db_path
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    abort "database $::db_path holds no block"
  }
  set ::block $block
  set ::dbu [$block getDbUnitsPerMicron]
  set ::design [$block getName]
  return $block
}

# The block's flow settings are read in a child interpreter, so that their
# procs are defined but never run.
proc read_settings {} {
  set path "flow/$::design/setup.tcl"
  if {[info exists ::env(SETUP)] && $::env(SETUP) ne ""} {
    set path $::env(SETUP)
  }
  if {![file readable $path]} {
    abort "cannot read the flow settings $path"
  }
  set ::settings_path $path
  set ::settings [interp create]
  if {[catch {$::settings eval [list source $path]} message]} {
    abort "flow settings $path do not read: $message"
  }
}

proc setting {name} {
  if {![$::settings eval [list info exists $name]]} {
    abort "flow settings $::settings_path do not set $name"
  }
  return [$::settings eval [list set $name]]
}

# Highest signal layer given to set_routing_layers in routing_settings.
proc setting_signal_layers {} {
  if {[$::settings eval {info procs routing_settings}] eq ""} {
    abort "flow settings $::settings_path have no routing_settings"
  }
  set body [$::settings eval {info body routing_settings}]
  if {![regexp {set_routing_layers[^\n]*-signal\s+(M[0-9]+)-(M[0-9]+)} $body -> bottom top]} {
    abort "cannot parse the signal layers from routing_settings in $::settings_path"
  }
  return [list $bottom $top]
}

# UNITS
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc fmt {value} {
  return [format %.3f [um $value]]
}

proc level {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    abort "layer $layer_name is not in the technology"
  }
  return [$layer getRoutingLevel]
}

proc overlaps {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CELL CLASSES
# macro (a BLOCK master that is not a hardened partition), partition, fill
# (fill and decap), physical (taps, endcaps, ties) and logic.
proc cell_class {master} {
  if {[$master isBlock]} {
    if {[$master getName] in $::hard_blocks} {
      return partition
    }
    return macro
  }
  switch -glob -- [$master getType] {
    CORE_SPACER { return fill }
    CORE_WELLTAP - CORE_TIEHIGH - CORE_TIELOW - ENDCAP* { return physical }
    CORE - CORE_* { return logic }
  }
  abort "no class for master [$master getName] of type [$master getType]"
}

set clocked [dict create]

proc is_clocked {master} {
  if {![dict exists $::clocked $master]} {
    set result 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set result 1
      }
    }
    dict set ::clocked $master $result
  }
  return [dict get $::clocked $master]
}

# AREA AND VT
proc measure_area {} {
  set areas [dict create logic 0.0 physical 0.0 fill 0.0 macro 0.0 partition 0.0]
  set counts [dict create logic 0 physical 0 fill 0 macro 0 partition 0 slvt 0]
  set masters [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $masters $master]} {
      dict set masters $master [list [cell_class $master] \
        [expr {[um [$master getWidth]] * [um [$master getHeight]]}] \
        [regexp {_ASAP7_75t_SL$} [$master getName]]]
    }
    lassign [dict get $masters $master] class area slvt
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    dict incr counts $class
    if {$class eq "logic" && $slvt} {
      dict incr counts slvt
    }
  }
  set core [$::block getCoreArea]
  set die [$::block getDieArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells [expr {[dict get $areas logic] + [dict get $areas physical]}]
  set used [expr {$cells + [dict get $areas macro] + [dict get $areas partition]}]
  set logic [dict get $counts logic]
  return [dict create \
    die_width [um [$die dx]] die_height [um [$die dy]] \
    core_width [um [$core dx]] core_height [um [$core dy]] core_area $core_area \
    margin_x [um [expr {[$die dx] - [$core dx]}]] margin_y [um [expr {[$die dy] - [$core dy]}]] \
    cells $cells logic_area [dict get $areas logic] physical_area [dict get $areas physical] \
    fill_area [dict get $areas fill] macro_area [dict get $areas macro] \
    partition_area [dict get $areas partition] used $used \
    utilization [expr {$used / $core_area}] \
    logic_cells $logic slvt_cells [dict get $counts slvt] \
    slvt_share [expr {$logic > 0 ? double([dict get $counts slvt]) / $logic : 0.0}] \
    macros [dict get $counts macro] partitions [dict get $counts partition]]
}

# Core and die that the same content would need at 50 % and the core's own
# aspect ratio, with the present margins kept.
proc outline_at {figures target} {
  set area [expr {[dict get $figures used] / $target}]
  set ratio [expr {[dict get $figures core_width] / [dict get $figures core_height]}]
  set width [expr {sqrt($area * $ratio)}]
  set height [expr {$area / $width}]
  return [list $width $height \
    [expr {$width + [dict get $figures margin_x]}] [expr {$height + [dict get $figures margin_y]}]]
}

# PARTITION ROWS AND CHANNELS
# The lower row is the partitions whose boxes start lowest, the upper row the
# rest. Gaps are measured between neighbours of a row, the spine between the
# top of the lower row and the bottom of the upper row.
proc partition_rows {} {
  set parts {}
  foreach inst [$::block getInsts] {
    if {[cell_class [$inst getMaster]] eq "partition"} {
      lappend parts [concat [list [$inst getName]] [box_of $inst]]
    }
  }
  if {[llength $parts] == 0} {
    return {}
  }
  set lowest [lindex [lsort -integer -index 2 $parts] 0 2]
  set lower {}
  set upper {}
  foreach part $parts {
    if {[lindex $part 2] == $lowest} {
      lappend lower $part
    } else {
      lappend upper $part
    }
  }
  return [list [lsort -integer -index 1 $lower] [lsort -integer -index 1 $upper]]
}

proc channels {lower upper} {
  set gaps {}
  foreach row [list $lower $upper] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      lappend gaps [lindex $west 0] [lindex $east 0] [expr {[lindex $east 1] - [lindex $west 3]}]
    }
  }
  set spine {}
  if {[llength $lower] > 0 && [llength $upper] > 0} {
    set lower_top [lindex [lsort -integer -index 4 $lower] end 4]
    set upper_bottom [lindex [lsort -integer -index 2 $upper] 0 2]
    set x0 [lindex [lsort -integer -index 1 [concat $lower $upper]] 0 1]
    set x1 [lindex [lsort -integer -index 3 [concat $lower $upper]] end 3]
    set spine [list $x0 $lower_top $x1 $upper_bottom]
  }
  return [list $gaps $spine]
}
