# One cell moves to 0.1 um east of a bank.
set box [[find_inst {g_bank\[1\].u_bank/u_mem}] getBBox]
move_inst [first_logic_cell] [expr {[$box xMax] + [to_dbu 0.108]}] [expr {[$box yMin] + [to_dbu 5.4]}]
