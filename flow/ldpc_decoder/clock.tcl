# Clock wires are estimated on M5, whose resistance is a third of the platform's default.
set_wire_rc -clock -layer M5
