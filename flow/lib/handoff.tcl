source flow/lib/common.tcl
source flow/lib/backend.tcl

set corners {SS TT FF}

# VIEWS
if {$design eq "ldpc_decoder"} {
  source flow/lib/partitions.tcl
  read_top_views $corners
} else {
  read_corner_views $corners
}
read_db $::env(ODB)

# PARASITICS
# The kit has one set of extraction rules, so the one SPEF serves every corner.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# CONSTRAINTS
# The SPEF is read first, so that each port budget counts from the register
# nearest the mean arrival of the routed clock, at all three corners at once.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)

# The written set must still have every clock and port budget.
set handle [open $::env(HANDOFF_SDC)]
set text [read $handle]
close $handle
foreach {label pattern} {clock {create_clock } {input budget} {set_input_delay } {output budget} {set_output_delay }} {
  if {[string first $pattern $text] < 0} {
    error "CHECK handoff: $::env(HANDOFF_SDC) has no $label"
  }
}
puts "CHECK handoff: $::env(HANDOFF_SDC) written for mode $::env(SIGNOFF_MODE)"
