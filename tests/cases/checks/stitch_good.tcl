source tests/cases/checks/stitch.tcl
stitch_chains 8
