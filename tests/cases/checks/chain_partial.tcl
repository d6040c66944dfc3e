# One flop of a stitched design has its SI tied back to its own output.
source tests/cases/checks/stitch.tcl
stitch_chains 8
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [output_of $inst]
    break
  }
}
