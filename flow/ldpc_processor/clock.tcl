# Clock wires are estimated on M5, whose resistance is a third of the platform's default.
set_wire_rc -clock -layer M5

# TREE
set ::clock_buffers {BUFx12_ASAP7_75t_L}
set ::clock_root_buffer BUFx12_ASAP7_75t_L
set ::clock_gate_cell ICGx5_ASAP7_75t_L
set ::clock_gate_tile 20
set ::clock_gate_sinks 16

# SCAN REORDER
set ::scan_window 20

# Hold is repaired 6 ps past zero, since hold inside the block reads 4 to 6 ps
# worse in flat timing of the top than here.
set ::hold_margin 6
