source flow/lib/common.tcl

read_views
read_db $out/3_place.odb
read_constraints $::env(SDC)
set_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]

# CLEAN DATABASE
check_constrained
check_macros $macro_orients
check_supplies

# DAMAGED COPIES
# Every check must stop on its fault, or the self-test fails.
proc expect_failure {check script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "SELFTEST $check: fails as expected: [lindex [split $message \n] 0]"
  } else {
    error "SELFTEST $check: passed a damaged design"
  }
}

expect_failure sdc {
  read_constraints tests/cases/flow_checks/unmatched_name.sdc
}

expect_failure constrained {
  unset_output_delay -clock clk [get_ports {hout_data[0]}]
  check_constrained
}
set_output_delay -clock clk -max 100 [get_ports {hout_data[0]}]
set_output_delay -clock clk -min 0 [get_ports {hout_data[0]}]

expect_failure constrained {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] disconnect
      break
    }
  }
  check_constrained
}

expect_failure macros {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  lassign $macros first second
  $second setPlacementStatus PLACED
  $second setLocation [expr {[[$first getBBox] xMin] + 1000}] [[$first getBBox] yMin]
  $second setPlacementStatus FIRM
  check_macros $macro_orients
}

expect_failure supplies {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
      [$inst findITerm VDD] disconnect
      break
    }
  }
  check_supplies
}

puts "SELFTEST every check fails on its fault"
