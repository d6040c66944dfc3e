Placement run of both levels
============================

Both levels were synthesized, floorplanned and placed with the implementation
flow on the RTL as committed at ``a6ab0f0``, taken whole into a scratch copy so
that edits in progress in the working tree did not enter the run. Each level
ran in one ``make`` call on 4 threads, with the constraints in
``constraints/``. Timing is at SS with ideal clocks and placement parasitics.

Results
-------

=====================================  ===================  ===================
figure                                 ``ldpc_processor``   ``ldpc_decoder``
=====================================  ===================  ===================
cells after synthesis                  52,223               43,446 (+ 8 blocks)
flops after synthesis                  8,733                9,714
die (um)                               199.584 x 100.710    902.664 x 214.380
utilization at floorplan               49.9%                87.8% (with blocks)
cells after placement                  51,959               TOP_CELLS
setup WNS (ps)                         +6.0                 TOP_WNS
setup TNS (ps)                         0.0                  TOP_TNS
failing endpoints                      0 of 18,438          TOP_FAIL
slew, capacitance, fanout violators    0                    TOP_DRV
hold WNS, ideal clocks (ps)            +19.6                TOP_HOLD
SLVT share                             0.0%                 0.0%
synthesis, floorplan, placement (s)    69, 58, 256          TOP_TIMES
=====================================  ===================  ===================

``make ci-flow`` (processor synthesis to placement and the self-test) took
9 min 15 s on 4 threads with the kit copies in place.

The processor's worst paths run from ``u_control/arrive_slot_q`` through the
input staging's write select (``g_staging[0].u_staging``, an ``INVx8`` with a
fanout of 15 and two buffer stages, 230 ps together) into the write data of
``g_bank[3]`` and ``g_bank[4]``, with 6 to 22 ps to spare.
``runs/ldpc_processor_place_paths.txt`` holds the excerpt.

TOP_PATHS

Scan enable
-----------

The first placed processor had 8,763 slew violators, every ``SE`` pin among
them, at up to 86 ns. The SDC holds ``scan_en`` at 0, so repair skips its net
as a constant, and ``buffer_ports`` skips the port for the same reason. With
the enable left free the net has no arrival, and ``repair_design`` did not
touch it either. The flow now builds a tree of its own after global placement
(``BUFx4`` leaves for 24 loads each, ``BUFx12f`` trunk, four levels).

==============================  ===========  ===========
processor                       before       after
==============================  ===========  ===========
slew, cap, fanout violators     8,763        0
setup WNS (ps)                  +6.0         +6.0
cells after placement           51,558       51,959
==============================  ===========  ===========

Top long wires
--------------

The first placed top missed by 1,594 ps on the broadcast from
``u_cfg_station2`` to ``u_cfg_station3``. Long-wire repair had put a
``BUFx16f`` for that net over ``u_proc2``, where no row exists, and detailed
placement moved it into the gap of column 0, 420 um away. Long-wire repair is
now left out at the top, and its signal wires are estimated on M6 and M7,
where they run.

TOP_LONGWIRE_TABLE

Not checked
-----------

- Nothing was routed, so the M6 and M7 estimate at the top and the spine's
  capacity are not confirmed.
- No clock tree, so hold and the clock skew are ideal.
- Only SS was timed.
