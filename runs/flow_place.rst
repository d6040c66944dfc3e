Placement run of both levels
============================

Both levels were synthesized, floorplanned and placed with the implementation
flow on the RTL as committed at ``a6ab0f0``, taken whole into a scratch copy
(``PROC_RTL`` and ``TOP_RTL`` on the command line) so that edits in progress in
the working tree did not enter the run. One ``make place-top flow-selftest``
built both levels on 4 threads in 15 min, with the constraints in
``constraints/``. Timing is at SS with ideal clocks and placement parasitics.
The project's floorplan check (``scripts/floorplan_check.tcl``) passed on both
placed databases, and the flow's self-test saw each of its checks fail on its
fault.

Results
-------

=====================================  ===================  ===================
figure                                 ``ldpc_processor``   ``ldpc_decoder``
=====================================  ===================  ===================
cells after synthesis                  52,223               43,446 (+ 8 blocks)
flops after synthesis                  8,733                9,714
die (um)                               199.584 x 100.710    902.664 x 214.380
utilization at floorplan               49.9%                87.8% (with blocks)
cells after placement                  52,143               42,320
setup WNS (ps)                         +5.8                 +43.7
setup TNS (ps)                         0.0                  0.0
failing endpoints                      0 of 18,438          0 of 22,131
slew, capacitance, fanout violators    0                    7
hold WNS, ideal clocks (ps)            +19.6                +19.7
SLVT share                             0.0%                 0.0%
synthesis, floorplan, placement (s)    69, 57, 293          47, 83, 338
=====================================  ===================  ===================

The processor's views took 15 s more. ``make ci-flow`` (processor synthesis
to placement and the self-test) took 9 min 15 s on 4 threads with the kit
copies in place, measured before the second design repair was added to the
placement stage, which costs about 40 s.

The processor's worst paths run from ``u_control/arrive_slot_q`` through the
input staging's write select (``g_staging[0].u_staging``, an ``INVx8`` with a
fanout of 15 and two buffer stages, 230 ps together) into the write data of
``g_bank[3]`` and ``g_bank[4]``, with 6 to 22 ps to spare.
``runs/ldpc_processor_place_paths.txt`` holds the excerpt.

The top's worst paths are in the exit's syndrome counter: from
``u_exit/u_unsat/p1_slot`` through a select net with a fanout of 58 into
``u_exit/u_unsat/p2_count``, with 44 to 63 ps to spare. The seven remaining
violators are slews of 325 to 493 ps against 320 ps: the inputs of two
``scan_en`` tree buffers that feed the far stations, the ``SE`` pins of two
station flops, and three nets in ``u_entry``. ``runs/ldpc_decoder_place_paths.txt``
holds the excerpt.

Cells by module
---------------

Counts after synthesis, submodules included, from
``reports/cells_by_module.txt``. The first synthesis of the processor RTL,
on the working tree of that morning, gave 58,596 cells and 9,126 flops, and
the first one of the top 43,626 cells and 9,714 flops. The counts below are
those of ``a6ab0f0``. The plan's estimates were 24,000 and 10,000 cells.

========================  =========  =======  =====
processor module          instances  cells    flops
========================  =========  =======  =====
``ldpc_check_unit``       1          7,719    672
``ldpc_check_lane``       16         7,719    672
``ldpc_input_staging``    2          7,510    2,700
``ldpc_output_staging``   1          3,652    1,316
``ldpc_proc_config``      1          4,019    870
``ldpc_proc_control``     1          3,034    381
``ldpc_realign_fwd``      6          8,850    1,128
``ldpc_realign_inv``      6          8,160    744
``ldpc_lane_shift``       12         11,592   0
``ldpc_variable_unit``    1          7,665    640
``ldpc_variable_lane``    32         6,257    0
``ldpc_processor``        1          52,223   8,733
========================  =========  =======  =====

The check lanes sit inside the check unit, the lane shifters inside the
realigners and the variable lanes inside the variable unit, so their cells
are counted twice in the column. The banks are eight macros.

========================  =========  =======  =====
top module                instances  cells    flops
========================  =========  =======  =====
``ldpc_entry``            1          15,699   4,496
``ldpc_exit``             1          23,538   4,466
``ldpc_unsat``            1          15,429   2,197
``ldpc_payload``          1          3,555    1,052
``ldpc_apb``              1          2,342    477
``ldpc_cdc``              1          1,660    191
``ldpc_cfg_station``      4          176      76
``ldpc_reset_station``    4          8        4
``ldpc_reset_sync``       3          15       6
``ldpc_sync``             6          24       12
``ldpc_decoder``          1          43,446   9,714
========================  =========  =======  =====

``ldpc_unsat`` and ``ldpc_payload`` sit inside ``ldpc_exit``.

Scan enable
-----------

The first placed processor had 8,763 slew violators, every ``SE`` pin among
them, at up to 86 ns. The SDC holds ``scan_en`` at 0, so repair skips its net
as a constant, and ``buffer_ports`` skips the port for the same reason. With
the enable left free the net has no arrival, and ``repair_design`` did not
touch it either. The flow now builds a tree of its own after global placement
(``BUFx4`` leaves for 24 loads each, a ``BUFx12f`` trunk). The "after" column
also holds the second design repair and the move into rows.

==============================  ===========  ===========
processor                       before       after
==============================  ===========  ===========
slew, cap, fanout violators     8,763        0
setup WNS (ps)                  +6.0         +5.8
cells after placement           51,558       52,143
==============================  ===========  ===========

Top long wires
--------------

The first placed top missed by 1,594 ps on the broadcast from
``u_cfg_station2`` to ``u_cfg_station3``. Long-wire repair had put a
``BUFx16f`` for that net over ``u_proc2``, where no row exists, and detailed
placement moved it into the gap of column 0, 420 um away. Long-wire repair is
now left out at the top, its signal wires are estimated on M6 and M7, where
they run, and every cell that repair leaves outside the rows is moved to the
nearest row before legalization. The last step moved 388 cells at the top.

=====================================  ===========  ===========  ===========
top                                    first run    M6/M7, no    cells moved
                                                    long-wire    into rows
                                                    repair
=====================================  ===========  ===========  ===========
setup WNS (ps)                         -1,593.9     -355.9       +43.7
setup TNS (ps)                         -43,076.6    -9,384.4     0.0
failing endpoints                      61           33           0
=====================================  ===========  ===========  ===========

In the middle run the worst path was still the same hop: a ``BUFx2`` that
GPL's timing-driven repair had put in the spine had been legalized into the
column at x = 69 um, 630 um from its load.

Not checked
-----------

- Nothing was routed, so the M6 and M7 estimate at the top and the spine's
  capacity are not confirmed.
- No clock tree, so hold and the clock skew are ideal.
- Only SS was timed.
