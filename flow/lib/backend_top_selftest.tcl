source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/partitions.tcl
source flow/lib/spine_top.tcl

read_top_views {SS}
read_db $out/5_1_grt.odb
set_parasitics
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
check_spine_guides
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

expect_failure views_rim_open {
  set lef [read_file $views/ldpc_processor.lef]
  set opened [regsub {(OBS.*?LAYER M3 ;\s+RECT\s+)0 0 } $lef {\1 1.08 0 } lef]
  if {!$opened} {
    error "selftest: no M3 obstruction to open"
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
  # the name is escaped, since the list holds glob patterns
  lappend scan_excluded [string map [list \\ \\\\ \[ \\\[ \] \\\] * \\* ? \\?] [$victim getName]]
  write_top_chains $scratch/chains.txt $scratch/chains_report.txt $::env(PROC_CHAINS)
}
set scan_excluded $saved

write_top_chains $scratch/chains.txt $scratch/chains_report.txt $::env(PROC_CHAINS)

# SPINE
# Forty copies of a long guide in one row of the spine, on M6.
expect_failure spine_guides {
  lassign [lindex [lsort -integer -decreasing -index 3 [lmap entry [spine_guides] {
    list {*}$entry [[[lindex $entry 0] getBox] dx]
  }]] 0] guide
  set box [$guide getBox]
  set layer [[ord::get_db_tech] findLayer M6]
  set copies {}
  for {set index 0} {$index < 40} {incr index} {
    lappend copies [odb::dbGuide_create [$guide getNet] $layer $layer \
      [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0]
  }
  check_spine_guides
}
foreach copy $copies {
  odb::dbGuide_destroy $copy
}
check_spine_guides

expect_failure adjustment {
  check_router_log "\[WARNING GRT-0114\] Underflow in reduce: cap, reducedCap: 0, 65530\n"
}

# LAYERS
set lengths "\[INFO GRT-0279\] Detailed route wire length by layer:\nLayer    Wire length  Percentage\n"
foreach layer {M2 M3 M4 M5 M6 M7} {
  append lengths "$layer      1000.00um    16%\n"
}
write_file $scratch/wire_length.txt $lengths
check_wire_layers $scratch/wire_length.txt
expect_failure layers_m8 {
  write_file $scratch/wire_length_m8.txt "${lengths}M8      12.00um     0%\n"
  check_wire_layers $scratch/wire_length_m8.txt
}

expect_failure layers_empty {
  write_file $scratch/wire_length_empty.txt "\[INFO GRT-0279\] Detailed route wire length by layer:\n"
  check_wire_layers $scratch/wire_length_empty.txt
}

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

# The spine's blockage goes last, since the other checks need it.
expect_failure congestion_no_spine {
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  write_congestion $scratch/congestion.txt $scratch/congestion_report.txt
}

puts "SELFTEST all checks of the top's back end fail on their faults"
