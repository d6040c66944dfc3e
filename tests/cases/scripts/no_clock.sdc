# Loads only, no clock: every register is left unclocked.
set_load 5 [all_outputs]
