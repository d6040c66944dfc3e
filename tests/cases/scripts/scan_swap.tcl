# Flop 300 of chain 2 and flop 300 of chain 5 trade SI nets, so each chain
# continues in the other.
source tests/cases/scripts/chain_flop.tcl
set first [[chain_flop 2 300] findITerm SI]
set second [[chain_flop 5 300] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
