source flow/lib/common.tcl
source flow/lib/backend.tcl

read_views
read_db $out/4_1_scan.odb
set block [ord::get_db_block]
set scratch [file tempfile scratch_path]
close $scratch

proc expect_failure {check script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "SELFTEST $check: fails as expected: [lindex [split $message \n] 0]"
  } else {
    error "SELFTEST $check: passed a damaged design"
  }
}

# CLEAN DATABASE
write_scan_chains $scratch_path $scratch_path
check_route_report tests/cases/flow_checks/route_clean.rpt

# DAMAGED COPIES
# Every check must stop on its fault, or the self-test fails.
expect_failure routing {
  check_route_report tests/cases/flow_checks/route_violations.rpt
}

expect_failure routing_report {
  check_route_report $out/reports/no_such_report.rpt
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set victim [lindex $flops 100]
set other [lindex $flops 5000]

expect_failure scan_fork {
  [$victim findITerm SI] disconnect
  [$victim findITerm SI] connect [[$other findITerm QN] getNet]
  write_scan_chains $scratch_path $scratch_path
}

expect_failure scan_open {
  [$victim findITerm SI] disconnect
  write_scan_chains $scratch_path $scratch_path
}

file delete $scratch_path
puts "SELFTEST all back-end checks fail on their faults"
