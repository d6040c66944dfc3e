# Chains 3 and 4 trade scan outputs.
source tests/cases/checks/stitch.tcl
stitch_chains 8
set three [find_port {scan_out[3]}]
set four [find_port {scan_out[4]}]
set three_net [$three getNet]
set four_net [$four getNet]
$three disconnect
$four disconnect
$three connect $four_net
$four connect $three_net
