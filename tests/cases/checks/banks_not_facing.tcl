# The west bank of the second pair turns its pins away from its partner.
set_orient [find_inst {g_bank\[2\].u_bank/u_mem}] R0
