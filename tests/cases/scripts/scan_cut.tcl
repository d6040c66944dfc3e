# The SI pin of flop 500 of chain 3 is cut from the chain and tied low.
source tests/cases/scripts/chain_flop.tcl
set block [ord::get_db_block]
set flop [chain_flop 3 500]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] selftest_scan_tie]
set net [odb::dbNet_create $block selftest_scan_tie_net]
[$tie findITerm L] connect $net
set si [$flop findITerm SI]
$si disconnect
$si connect $net
