source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/partitions.tcl

read_top_views {SS}
read_db $out/5_1_grt.odb
set block [ord::get_db_block]
set scratch $out/selftest
file mkdir $scratch
set views $proc_views

proc expect_failure {check script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "SELFTEST $check: fails as expected: [lindex [split $message \n] 0]"
  } else {
    error "SELFTEST $check: passed a damaged input"
  }
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# CLEAN INPUTS
check_partition_lef
write_top_chains $scratch/chains.txt $scratch/chains_report.txt $::env(PROC_CHAINS)
write_congestion $scratch/congestion.txt $scratch/congestion_report.txt
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
set points [bump_feed_points $straps]
check_feed_points $points $straps

# VIEWS
expect_failure views_lef {
  set lef [read_file $views/ldpc_processor.lef]
  set moved [regsub {(PIN hin_data\[0\].*?RECT\s+)([0-9.]+)} $lef {\1 1\2} lef]
  if {!$moved} {
    error "selftest: no pin to move"
  }
  write_file $scratch/ldpc_processor.lef $lef
  set proc_views $scratch
  check_partition_lef
}
set proc_views $views

expect_failure views_missing {
  set proc_views $scratch/no_such_folder
  partition_lib SS
}
set proc_views $views

expect_failure views_insertion {
  foreach corner {SS FF} {
    regsub -all {timing_type : max_clock_tree_path;} [read_file [partition_lib $corner]] {} lib
    write_file $scratch/ldpc_processor_$corner.lib $lib
  }
  set proc_views $scratch
  if {![routed_views]} {
    error "selftest: the damaged views count as placed"
  }
  partition_insertion SS
}
set proc_views $views

# PARTITION CHAIN FILE
expect_failure chains_missing {
  read_partition_chains $scratch/no_such_chains.txt
}

expect_failure chains_unparsed {
  write_file $scratch/chains_unparsed.txt "u_stray_reg\n[read_file $::env(PROC_CHAINS)]"
  read_partition_chains $scratch/chains_unparsed.txt
}

expect_failure chains_count {
  regsub {length ([0-9]+)} [read_file $::env(PROC_CHAINS)] {length 1\1} text
  write_file $scratch/chains_count.txt $text
  read_partition_chains $scratch/chains_count.txt
}

# CHAINS
set chains [trace_top_chains]
set victim [lindex [lindex $chains 3 0] 10 1]
set other [lindex [lindex $chains 5 0] end-10 1]
set pclk_flop [lindex [lindex $chains 8 0] 5 1]
set victim_si [[$victim findITerm SI] getNet]

expect_failure scan_open {
  [$victim findITerm SI] disconnect
  trace_top_chains
}
[$victim findITerm SI] connect $victim_si

expect_failure scan_fork {
  [$victim findITerm SI] disconnect
  [$victim findITerm SI] connect [[$other findITerm QN] getNet]
  trace_top_chains
}
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect $victim_si

set pclk_clock [[$pclk_flop findITerm CLK] getNet]
expect_failure scan_clocks {
  [$pclk_flop findITerm CLK] disconnect
  [$pclk_flop findITerm CLK] connect [[$victim findITerm CLK] getNet]
  write_top_chains $scratch/chains.txt $scratch/chains_report.txt $::env(PROC_CHAINS)
}
[$pclk_flop findITerm CLK] disconnect
[$pclk_flop findITerm CLK] connect $pclk_clock

expect_failure scan_synchronizer {
  set saved $scan_excluded
  lappend scan_excluded [$victim getName]
  write_top_chains $scratch/chains.txt $scratch/chains_report.txt $::env(PROC_CHAINS)
}
set scan_excluded $saved

write_top_chains $scratch/chains.txt $scratch/chains_report.txt $::env(PROC_CHAINS)

# CONGESTION
# One gcell in the middle of the spine is given more wires than tracks.
set grid [$block getGCellGrid]
set spine [[lindex [$block getBlockages] 0] getBBox]
set column [lsearch -sorted -integer -bisect [$grid getGridX] [expr {([$spine xMin] + [$spine xMax]) / 2}]]
set row [lsearch -sorted -integer -bisect [$grid getGridY] [expr {([$spine yMin] + [$spine yMax]) / 2}]]
set layer [[ord::get_db_tech] findLayer M4]
set usage [$grid getUsage $layer $column $row]
expect_failure congestion_spine {
  $grid setUsage $layer $column $row [expr {[$grid getCapacity $layer $column $row] + 1}]
  write_congestion $scratch/congestion.txt $scratch/congestion_report.txt
}
$grid setUsage $layer $column $row $usage

# BUMPS
expect_failure bumps_short_strap {
  set short $straps
  set first [lindex [dict get $short VDD] 0]
  lset first 3 [expr {[lindex $first 1] + 20000}]
  dict set short VDD [lreplace [dict get $short VDD] 0 0 $first]
  bump_feed_points $short
}

expect_failure bumps_off_strap {
  set moved $points
  set point [lindex [dict get $moved VSS] 0]
  lset point 0 [expr {[lindex $point 0] - round(3.2 * [$block getDbUnitsPerMicron])}]
  dict set moved VSS [lreplace [dict get $moved VSS] 0 0 $point]
  check_feed_points $moved $straps
}

puts "SELFTEST all checks of the top's back end fail on their faults"
