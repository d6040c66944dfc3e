set_orient [find_inst {g_bank\[3\].u_bank/u_mem}] R90
