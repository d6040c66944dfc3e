set_orient [find_inst u_proc5] R0
