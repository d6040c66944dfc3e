Clean rebuild of the shared clock-tree scripts (clean_head)
===========================================================

Commits 44011a8 (the clock-tree scripts' shared steps) and 6b77df7 (the
views' derated checks) change stages that run hop_tracks did not rebuild.
To put them through a whole build, ``make signoff THREADS=8
ROUTE_THREADS=8`` was started at 6b77df7 in a fresh clone with an empty
build folder and an empty ``HOME``, as the release run was, on the same
machine while run hop_tracks's sign-off and scripts ran beside it.

The processor reached its GDS and views in 1 h 28 min. Its stages
reproduce run release:

==============================================  ==================================
compared with run release                       result
==============================================  ==================================
``1_synth.v``, ``3_place.odb``                  identical bytes
``cts_before_repair.txt``, ``cts_timing.txt``   identical (the shared scripts)
``grt_timing.txt``, ``grt_wire_length.txt``,    identical
``route_wire_length.txt``, ``eco_before.txt``,
``scan_chains.txt``
``final_summary.txt``                           identical: setup +10.7 ps at SS,
                                                hold +6.7 ps at FF, 0 router
                                                violations
``ldpc_processor.lef``                          identical
``6_final.gds``                                 differs from byte 18 on (the
                                                stream's header); not compared
                                                further
==============================================  ==================================

The views stage set 1,160 checks of each view from the derated timer, by up
to 22.59 ps at SS, 15.94 ps at TT and 12.58 ps at FF, so the top's stages
from its placement on read new views and differ from run release.

The processor's sign-off run, which ``make signoff`` starts beside the
top's back end, passed:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_processor: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone's folder, where the
locked limits are not beside the project, so it reads N/A there.

The top differs from run release from its clock tree on. Its trees came out
with 168.9 ps of ``clk`` skew at SS (167.7 ps in run release) and 154.4 ps
of ``pclk`` skew (131.2 ps), and its global route read -342.7 ps of setup
and -52.5 ps of hold at SS and FF, against -139.4 and -300.7 ps. The shared
scripts gave the top's clock-tree reports unchanged from the same scan
database and views, so the new views are the likely cause, but this was not
traced. When this record was written the top was in its detailed route, and
the run ends with the session, so it gives no routed figure of the top.
