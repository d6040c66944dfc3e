# Clock wires are estimated on M5, whose resistance is a third of the platform's default.
set_wire_rc -clock -layer M5

# SCAN
# Synchronizer stages stay plain flops and off the chains.
set ::scan_excluded {*_sync/meta_reg *_sync/q_reg}

# TRUNK
# Partition pins hang on an H-tree along the spine, one BUFx16f in a gap per
# branch. The top logic and the gap stations are fed from the trunk through
# delay lines of BUFx2, sized to put them one partition insertion behind the
# partition pins.
set ::trunk_buffer BUFx16f_ASAP7_75t_L
set ::station_buffer BUFx8_ASAP7_75t_L
set ::delay_buffer BUFx2_ASAP7_75t_L

# TREE
set ::clock_buffers {BUFx12_ASAP7_75t_L}
set ::clock_root_buffer BUFx12_ASAP7_75t_L
set ::clock_gate_cell ICGx5_ASAP7_75t_L
set ::clock_gate_tile 20
set ::clock_gate_sinks 16
set ::far_sink_distance 50
set ::far_sink_buffer BUFx12_ASAP7_75t_L
set ::clock_slew_limit_ps 60  ;# sign-off's clock pin slew at TT

# SCAN REORDER
set ::scan_window 20

# Hold is repaired 20 ps past zero after the tree, since the global routes
# moved the trunk and the top's tree by 20 to 60 ps against the estimate
# that the tree was balanced on.
set ::hold_margin 20

# ROUTING
# The spine keeps all its tracks, since about 580 nets cross gaps 1 and 3
# (the hops of both rows and the station chain). The column's rows keep three
# quarters, as in the processor.
set ::spine_adjustment 0.0
set ::long_net_span 150
set ::column_adjustment 0.25
