read_db $env(BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc move_inst {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  if {$status ne "NONE"} {
    $inst setPlacementStatus $status
  }
}

proc set_orient {inst orient} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setPlacementStatus $status
}

# first box of a port, in database units
proc pin_box {name} {
  set box [lindex [[lindex [[find_port $name] getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc move_pin {name layer x0 y0 x1 y1} {
  set bterm [find_port $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}

proc shift_pin {name dx dy} {
  lassign [pin_box $name] layer x0 y0 x1 y1
  move_pin $name $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
}

proc first_logic_cell {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      return $inst
    }
  }
  error "no movable logic cell"
}

source $env(CASE)
write_db $env(OUT)
