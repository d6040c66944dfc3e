Top back-end runs
=================

These runs took ``ldpc_decoder`` from placement towards a routed database on
the processor rebuilt from the current RTL (200.448 x 101.250 um). The
scripts are those of the top's back end as described in the implementation
flow notes (Top back end). Timing is at SS against 889 ps unless a line
says FF.

Detailed routing of the spread guides, earlier floorplan
--------------------------------------------------------

The first question was whether the spine routes at all once its guides are
dealt out over M2, M4 and M6. The global route of the earlier top (10.8 um
spine, old processor) was spread by the first version of
``spread_spine_guides`` and handed to the detailed router on 4 threads.

- Whole top: 35,339 markers at 80% of the first pass after 30 min, at
  16.7 GB. We stopped it there, since the processor's own detailed route was
  about to start and the two would not have fitted in memory together.
- Spine alone (the 2,455 nets with a guide in the spine, every other net and
  cell removed): 39,510 markers after the first pass, still 28,640 at 40% of
  the second. Most were on M4 to M7 and their vias::

    Viol/Layer   M2   V2   M3   V3    M4   V4    M5   V5    M6    V6    M7
    Short       119    4  831   39  2362  119  1889  270  3007  1520  1776
    eolKeepOut  271    0  343    0  2905    0  3560    0  6196     0  4365

The first version filled M4, then M2, then M6, row by row, longest guide
first. All hops are 111 um long, so which of them landed on M2 was a matter
of order. A hop on M2 needs a via stack through M3 and M4 at each end, and
half the hops end within the 45 um around the gap where every M4 track is
taken. The version also moved guides that reach out of the spine into the
column, where the spine's capacity does not apply, and left 16 guides on a
12-track M4 row at the spine's west end.

The second version chooses M2 only for what M4 and M6 cannot carry in each
gcell column, and from the guides whose ends lie where the spine is least
crowded, and keeps guides that reach out of the spine on M4 and M6. On the
same spine-only database the markers then fell steadily:

=========  =======  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ==
pass       1        2      3    4    5    6    7    8    9    10   11   12   13
=========  =======  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ==
markers    33,183   1,692  799  259  209  165  155  155  139  122  113  107  84
=========  =======  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ==

We stopped it after 13 passes (62 min). The markers left were mostly
rectangle-only faults on M5 (51) and shorts on M6 (29), whose places we did
not look at.

Floorplan and placement on the new processor
--------------------------------------------

The processor's placed abstract was written once its placement had ended
(14:42), and the top was synthesized, floorplanned and placed against it.
The first placement (14:50) used the top netlist as it then was. The commit
that moved top synthesis to ABC's own script (27,494 cells) came in at 15:35,
so the top was synthesized and placed again.

The spine went from 10.8 to 11.88 um, the most whole rows within the
specification's 12 um. The spine-only trial above came down slowly and did
not reach zero, and the spine had no margin: about 580 nets cross gaps 1
and 3 against 671 tracks, and M2 can only be used where M4 has room for the
via stacks. At 11.88 um the spine
holds 741 tracks (307 on M2, 248 on M4, 186 on M6).

With the taller spine, placement failed its final check::

    [WARNING DPL-0005] Overlap check failed (2).
     u_cfg_station0/cfg_out\[11\]_reg (SDFHx1_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_373_1_6460
     u_cfg_station0/cfg_out\[7\]_reg (SDFHx1_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_371_1_6458

The core height moves the column's width by a grid step, and with it the
taps of the rows in gap 0 under the station, which the floorplan packs and
fixes without looking at the taps. The packing now steps over every tap and
endcap in its row.

=====================================  ==============
figure                                 value
=====================================  ==============
die                                    897.048 x 216.540 um
cells after placement                  29,149
setup WNS / TNS, ideal clocks          +65.3 ps / 0
hold WNS, ideal clocks                 +19.8 ps
synthesis, floorplan, placement        327 s
=====================================  ==============

Scan and clock tree
-------------------

Scan ran first on the processor's placed view as a stand-in (14:52), then
again on the routed views. The routed views appeared at 15:39, and the
processor was then changed twice more by ECOs, whose views were written at
16:52 and 17:53. Our stages read a copy of the 15:39 views
(``TOP_PROC_VIEWS``) and of the processor's chain file (``PROC_CHAINS``), so
that their stamps did not move while the processor was rebuilt. The views of
17:53 have the same LEF, and the processor's insertion is 0.2 ps lower at SS
(219.6 against 219.8 ps) and 0.1 ps at FF.

Scan (83 s) stitched nine chains: chains 0 to 7 with 1,143 or 1,144 top flops
and 9,879 to 9,888 flops in all, chain 8 with the 549 ``pclk`` flops. No
lockup latch, three return buffers, 12 synchronizer stages made plain.

The clock stage took 535 s:

===============================  ============  ==============
figure                           SS            FF
===============================  ============  ==============
partition pins, trunk arrival    335-381       234-266
partition pin spread             1.0           1.0
partition insertion (view)       219.8         137.7
``clk`` registers, mean          575.0         361.5
``clk`` registers, skew          136.7         84.7
``pclk`` registers, mean / skew  276.6 / 77.4  151.6 / 45.2
top minus partitions             -2.5          -26.3
entry -> ``u_proc0``             +0.1          -24.9
``u_proc7`` -> exit              +6.8          -20.1
stations -> partitions           -1.4 to +8.9  -32.9 to -16.8
setup WNS / TNS                  +32.2 / 0
hold WNS / TNS                                 +3.8 / 0
===============================  ============  ==============

All figures are in ps, with placement parasitics. The worst setup path is
at SS and the worst hold path at FF. The delay lines took 4
buffers (top logic), 11, 16 and 10 (stations 3, 2, 1).

Global route
------------

CUGR left 46,384 tracks of overflow, 45,755 of it in the spine, on M4 and
M6. After spreading, the spine had no overflow (fullest row and layer at
100%), and CUGR's overflow outside it was 691 tracks on M4 and 264 on M6.

Timing on CUGR's routes was far off::

    setup_wns_ps  -435.3
    setup_tns_ps  -2344.6
    hold_wns_ps   0.4

The worst paths run from the stations into the partitions' ``cfg_word``
pins. CUGR routed ``column_cfg[43]`` over 570 um for a bounding box of
224 um, and ``net18`` and ``net21`` over 752 um for 314. A ``BUFx3`` behind
one of them took 953 ps.

Repair at global route did not work with CUGR:

- ``repair_design`` stopped on the first net whose route tree it could not
  build (``[ERROR RSZ-0074] ... found route to 63 pins, expected 64``). Setting
  each such net dont_touch and trying again met a new one every time (15 in
  a row before we stopped it).
- A second ``global_route`` in the session stops with GRT-0076. With
  ``grt::clear_route_guides`` first it runs, but after ``repair_timing`` and
  that new route WNS came out at -481 ps.
- An incremental route around ``repair_timing`` stopped with GRT-0703.

``repair_timing`` alone, on CUGR's routes, took WNS from -435 to +21 ps with
5 buffers and 32 resized cells, so the paths can be closed once the nets are
routed straight. The global-route stage now routes the detoured nets (two to
four pins, guides more than 1.6 times their bounding box) again with
FastRoute alone, before the spine's guides are spread. In a trial this took
``net3388`` from 548 to 230 um and ``column_cfg[30]`` from 545 to 218 um.
Timing is not repaired at global route any more.

Clock figures on CUGR's routes, before the detoured nets were routed again
(ps):

================================  ==============  ==============
figure                            SS              FF
================================  ==============  ==============
partition pins, early to late     390-441         284-321
partition pin spread              14.4            14.0
clock slew at the partition pins  148             148
``clk`` registers, mean / skew    603.4 / 158.7   382.1 / 107.3
entry -> ``u_proc0``              -29.1           -56.8
``u_proc7`` -> exit               -22.9           -52.5
stations -> partitions            -27.9 to +18.7  -55.0 to -12.2
================================  ==============  ==============

The trunk's long nets come out slower and apart on CUGR's routes (pin
spread 1 ps after the tree, 14 ps here), and the top logic then sits up to
57 ps early at FF against ``u_proc0``. This was not looked into further.

Final global route (424 s, 8 threads): the ten detoured nets were routed
again, for example::

    detours: column_cfg\[43\]                   554.0 um, now   232.0 um
    detours: net18                              752.4 um, now   318.6 um
    spine layers: 3061 guides, 389 of them reaching out of the spine, 501 chosen for M2,
      853 moved (243 to another row), 5774 stack guides added, 0 over every layer's tracks
    CHECK spine: the guides fit the spine's tracks, fullest row and layer at 100%

Detailed route
--------------

The detailed router ran on 8 threads from 17:13. The processor's second ECO
(started 16:59) was still running then, which we had missed; the machine's
load stayed under its 15 cores, and a watchdog would have stopped our run
below 3 GB of free memory (it did not trigger). Markers after each pass:

=======  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
pass     1       2      3      4    5    6    7    8    9    10   11   12   13   14   15
=======  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
markers  18,887  3,347  2,199  375  225  179  128  117  113  108  107  103  92   83   83
minutes  14.9    19.1   9.2    5.4  2.4  1.7  1.3  1.2  1.1  1.1  1.2  1.4  1.5  2.6  1.7
=======  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The spine's M6 and M7 markers, which dominated the earlier trials, were
gone by the fourth pass. After the tenth pass the markers were
rectangle-only faults (63 on M5, 21 on M4, 3 on M2), spacing faults (10 on
M3) and 6 shorts on M6::

    Viol/Layer          M2     M3     M4     M5     M6
    Metal Spacing        0     10      3      1      0
    Rect Only            3      0     21     63      0
    Short                0      0      0      0      6

The report the router wrote after its eleventh pass
(``reports/route_drc.rpt-10.rpt``) places them. All 87 rectangle-only
faults lie on the eight nets of the clock trunk (``clk_trunk_*`` and
``clk_top_return_*``), in boxes of about 24 by 48 nm::

    violation type: Rect Only
        srcs: net:clk_trunk_east_net
        bbox = (795.3120, 102.3960) - (795.3360, 102.4440) on Layer M5

=============================  =====  ============
net                            count  layers
=============================  =====  ============
``clk_trunk_centre_net``       21     M5 18, M4 3
``clk_top_return_gap0_net``    18     M5 12, M4 6
``clk_trunk_east_net``         15     M5 12, M4 3
``clk_trunk_west_net``         12     M5 6, M4 6
``clk_trunk_root_net``         6      M4
``clk_trunk_gap0_net``         6      M5
``clk_top_return_gap1_net``    6      M5
``clk_trunk_gap1_net``         3      M5
=============================  =====  ============

The other 20 markers lay on signal nets: six short markers on M6 between
three pairs of nets (hops among them), and spacing faults on M3 among the
``scan_en`` leaves and on M4 and M5 beside ``hin_data[466]``. By the 14th
pass only the trunk's faults and 8 spacing faults on M3 were left.

The trunk nets are the ones with the trunk's non-default rule
(``clk_trunk``, double width and double spacing, set in the clock stage),
and M4 and M5 allow rectangles only. To test this, the eight trunk nets
alone were routed on the same global route, once with the rule and once
without it, on 2 threads each:

================  =====================================  ============
trunk nets        markers after the first pass           time
================  =====================================  ============
with the rule     233 (198 rectangle-only, 159 on M5)    stopped
without the rule  0                                      315 s
================  =====================================  ============

The clock stage therefore no longer sets the rule. That change has not been
run through the flow: the clock tree, global route and detailed route of
this floorplan were built with the rule.

We stopped the router at 18:24, after 71 min and 15 passes, at 83 markers
(15th pass, as the 14th): 75 rectangle-only faults on M4 and M5, where the
eleventh pass had them on the trunk alone, and 8 spacing faults on M3. The router writes its database only when it ends, so
this run left no routed database.

Not done in the first pass
--------------------------

- No routed database: ``5_2_route.odb``, ``6_final.*``, the top's GDS with
  the processor's stream and the route picture do not exist for this
  floorplan, and there is no timing of the routed top at either corner.
- The clock stage without the trunk's rule has not been run. The next run
  has to redo the clock tree, the global route and the detailed route.
- Timing after the detoured nets were routed again was not measured. The
  global-route stage's own figures (-435 ps) are from before that route.
- ``flow/ldpc_decoder/bumps.toml`` was written by ``bumps_top.tcl`` directly
  from ``5_1_grt.odb``, since ``make bumps-top`` needs the final database.
  The M9 straps come from the floorplan and do not change after it: 105
  bumps and 525 feed points per rail.
- ``make backend-top-selftest`` needs the final database. Its Tcl part was
  run directly on ``5_1_grt.odb`` (64 s), where every check failed on its
  fault, and the congestion-image check failed on its fault by hand. The GDS
  check was not run.
- The runs used a copy of the processor's views from 15:39, not the final
  ones of 17:53 (same LEF, insertion 0.2 ps lower at SS).
- The stamps of scan, clock and global route were taken before the last
  edits to the shared top library (bump rows, the view list in the make
  file), so ``make`` will rebuild the top from scan on.

Clock trunk at global route
---------------------------

The next run took the double-width rule off the trunk and redid scan, the
clock tree and global route on the final processor views (4_cts at 18:39).
After the clock tree, with placement parasitics, the trunk reached the
partitions at 450 to 511 ps at SS, and the top's registers were balanced to
them (mean 708.6 ps against 700 ps inside the partitions). CUGR's routes
then read::

    setup_wns_ps  -679.6
    hold_wns_ps   -340.9
    u_proc0/clk              SS    832.0   935.9  1103.6   235.1

CUGR had routed the trunk's centre net over 776 um for a span of about
440 um, and without the wide rule every trunk wire has about twice the
resistance. The trunk, the delay lines and the other long clock nets of at
most eight pins are now routed again by FastRoute alone, with the detoured
signal nets (fcf7a96). On the same clock-tree database, at 4 threads:

==================================  ===============  ===============
figure at global route              CUGR's routes    trunk rerouted
==================================  ===============  ===============
setup WNS (SS)                      -679.6 ps        +132.5 ps
hold WNS (FF)                       -340.9 ps        -238.8 ps
hold TNS (FF)                       -102,083 ps      -65,104 ps
partition pin arrival (SS)          832 to 937 ps    644 to 729 ps
partition pin slew                  235 ps           339 ps
entry -> u_proc0 offset (SS)        -364 ps          -207 ps
trunk centre net                    776 um           446 um
==================================  ===============  ===============

The top's registers now run about 207 ps ahead of the partitions' inside
clock at SS, and the hops from the top logic into the partitions miss hold.
The trunk's last stage drives four partition pins over 105 um each with
339 ps of slew, which the clock-tree estimate on M5 did not foresee. The
trunk needs lower-resistance wires that route clean, or a repeater on each
long branch, and the delay lines must then be balanced again. That was not
done in this session. The detailed route that had started on CUGR's clock
routes was stopped, and the next route uses these global routes.

Scan shift of the top
---------------------

The scan-shift simulation ran on the stitched top after the clock tree
(4_cts.odb, the netlist whose chain file the stage writes), with the
processor's final netlist in every instance::

    PASS trace: 9 chains traced, 79628 flops, each chain as its chain file lists it
    SHIFT chain 0: length 9879, parity 1, on clk, 128 bits compared, all right
    SHIFT chain 8: length 549, parity 1, on pclk, 128 bits compared, all right
    SHIFT PASS: 9 chains return their pattern after their length

A first attempt read the scan stage's database instead (4_1_scan.odb), and
the trace failed on every chain (``differs from its chain file at flop
8736``), since the clock stage orders the top's flops again. The shift
itself passed there too. The top's final netlist does not exist yet.

Clock trunk, second pass
------------------------

The machine was replaced between the passes, so both levels were rebuilt
from the committed scripts. The processor came out as before (+8.0 ps at SS,
+7.8 ps hold at FF, 189 ECO cells), and so did the top's placement (29,149
cells, +65.3 ps with ideal clocks). The trunk was worked on with views
written from the processor's clock-tree database, and then from its routed
database before the ECO, since the top's stages need every corner's view.

The earlier trunk hung four partition pins on each branch buffer. Each pin
carries 10.9 fF, the partition's 50 um lead to its root buffer, and the
branch's wires reach 105 um either way, which gave 339 ps of slew at the
pins. Each partition pin now has a ``BUFx16f`` of its own in the branch's
gap, on the pin's side of the spine, so the branch buffer drives four
buffers beside it. With views of the processor's clock tree:

====================================  ===============  ===============
figure (SS)                           clock tree       global route
====================================  ===============  ===============
partition pins, early to late         455.8 to 518.7   595.3 to 676.0
slew at the partition pins            75.4             118.3 to 126.1
top minus partitions                  -0.8             -172.8
hold WNS at FF                        +3.8             -178.0
====================================  ===============  ===============

The trunk still came out 140 ps late at global route. A path report through
the trunk, on the global routes, found the centre branch's far ends at
507 ps of slew::

     Cap   Slew  Delay   Time   Description
    85.6   43.4   75.3  841.3 v clk_trunk_centre/Y (BUFx16f_ASAP7_75t_L)
          507.0  167.8 1009.1 v clk_trunk_west/A (BUFx16f_ASAP7_75t_L)

With placement parasitics the same wire had 219 ps and 70.6 ps. Its guides
lay on M2 (414 um of 435), in the gcell row along the upper partitions'
edge, where the trunk's buffers and the partitions' pins are. FastRoute
chose M2 there although clock nets were held to M4 to M7, and the spine's
guide spreading did not see that row.

A separate FastRoute call for the trunk alone on M6 and M7 did put it there
(422 um of M6 in a trial), but in the stage it failed twice. With the trunk
routed last, the router's grid kept only M6 and M7, so the spreading found
no capacity on M2 and M4 (``CHECK spine: the guides in the spine need
245441 tracks more than it has``). With the trunk routed first, the signal
nets' route that followed wrote back the trunk's earlier guides (M2 again,
hold -190.1 ps at FF).

The stage now routes detoured and clock nets in one call, as before, and
the spreading takes clock guides from three gcell rows either side of the
spine too. They are dealt out first, on M6 if it has a track and never on
M2. The trunk's nets then lay on M6 (212 um for each gap net and 429 um
for the centre branch). The spreading moves
guides only, so the timing that the stage reports after the second route
is from before it, and a timing run on the spread guides cannot be read
either: OpenROAD builds no connected route from the moved guides
(``EST-0026 Missing route to pin``). The routed figures below are the
first on the new trunk.

Route of the second pass
------------------------

The top was placed, stitched, clock-tree built and globally routed again on
views written from the processor's routed database before its ECO, whose
clock insertion is 0.2 ps off the final views' (219.8 against 219.6 ps at
SS). After the tree, with placement parasitics, setup was +41.0 ps and hold
+18.6 ps (20 ps margin). The delay lines took 7 buffers (top logic) and 13,
19 and 13 (stations 3, 2, 1).

The detailed route took 51.6 min on 8 threads and ended after its 30 passes
with 7 markers:

=======  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ====  =====
pass     1       2      3      4    5    6    7    8    9    12   17    30
=======  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ====  =====
markers  15,675  3,003  1,951  173  89   48   35   35   11   8    17    7
=======  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ====  =====

Five are spacing faults on M3 between ``scan_en`` leaves (``scan_en_l0_18``,
``_337``, ``_361``, ``_418``) and VSS in the column, and two are shorts on M6
of ``hin_data[1834]`` with VSS and with ``u_proc0``'s obstruction, 1 um inside
the partition's west edge. From the 8th pass, the first on stubborn tiles,
the router held 43 GB, against 15 GB before, with a peak of 47 GB on this
48 GB machine. A swap file was added while it ran.

The trunk now routes as it was built. On the routed and extracted top
(flow's extraction, before fill):

====================================  ===============  ==============
figure (ps)                           SS               FF
====================================  ===============  ==============
partition pins, early to late         481.6 to 578.2   369.1 to 446.0
partition pin spread                  40.1             36.1
slew at the partition pins            78.5 to 106.1    same
``clk`` registers, mean / skew        769.6 / 164.9    521.9 / 123.5
top minus partitions                  +18.2            -25.2
entry -> ``u_proc0``                  +9.7             -33.9
stations -> partitions                -15.8 to +9.4    -58.7 to -20.7
setup WNS / TNS                       -105.8 / -1,522
hold WNS                                               +11.0
====================================  ===============  ==============

The partitions of the east branch (gap 3) are reached about 30 ps before
those of the west branch. Hold is met everywhere. Setup misses at 31
endpoints (in sign-off) inside the entry (``u_entry/hin_word[*]_reg``), where the
launching flop is clocked 110 ps after the capturing one by the column's
own tree, and a ``BUFx2`` from placement (``u_entry/place3025``) drives 16
loads through 145 ps of slew and takes 239 ps.

ECO attempts on the routed top
------------------------------

A hold and setup ECO that keeps the routed wires was tried and did not
land:

- ``repair_timing`` on the extracted nets stopped at once:
  ``[ERROR EST-0104] inconsistent parasitics state``. After
  ``global_route -start_incremental`` it stopped on CUGR's guides
  (``[ERROR RSZ-0074] ... found route to 1 pins, expected 4``), and with
  only placement estimates for the changed nets it crashed in the global
  router's callback (``grt::GlobalRouter::addDirtyNet``).
- On FastRoute's routes of the whole top the timer read setup at -32.0 ps
  and 589 hold misses at FF, where the extraction has none, so a repair
  there would have added buffers that the routed top does not need.
- Sizing alone on the extracted nets (the cell output with the largest
  delay on the worst path takes the next stronger cell, and a size that
  does not help is taken back) took setup from -105.8 to -59.8 ps with 5
  cells, and then found no stage left to size. The ``BUFx2`` did not gain
  from any size, since its delay lies in its wires.
- With the wires of the 19 touched nets removed and every other net's wires
  kept, the detailed router routed all nets again and took the kept wires
  for obstacles: 646,360 markers at 30% of its first pass. It was stopped.

The processor's ECO, which removes every signal wire and routes the block
afresh from its guides, works, but for the top that is another route of
about an hour at 47 GB, which this pass did not have time for. The top is
therefore finished from the detailed route as it ended, with its 7 markers
and the setup misses, and both stand in the pending list.

First sign-off of the top (signoff_top_first)
---------------------------------------------

The whole ``signoff run`` on the routed top took 32 min on 8 jobs, most of
it in DRC (1,916 s). The partitions were judged by the processor's final
views, one corner a session. It ended::

    SIGNOFF FAIL ldpc_decoder (not signed off): 6 passed; failed: equiv, rtl,
    crossings, placement, grid, antenna, power, corners, parasitics, sdc,
    constrained, exceptions, levels, goals; open: gatesim, structure, macros,
    routing, ir, drc, lvs, slack, clocks, electrical, record

Every check in the failed list failed only on its own pending row, written
before the top was routed, so it passed on the design. With those rows
taken out and the others given their figures, the whole run was repeated
with ``--record``, which wrote the top's figures to ``runs/signoff.csv``::

    SIGNOFF OPEN ldpc_decoder (not signed off): 20 passed; open: gatesim,
    macros, routing, ir, drc, lvs, slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, faults, record

Structure failed on
11 constant read-data bits and 20 unread write-data bits of the APB port,
which the register map leaves unused. They are now listed with that reason,
and a run of that check alone passes.

==============  =============================================================
check           result
==============  =============================================================
slack           setup -105.8 ps at SS in func, 31 endpoints inside the entry;
                hold met in every mode and corner (+11.0 ps at FF)
electrical      545 pins over the 320 ps slew limit at SS, worst 895 ps on a
                ``scan_en`` buffer; station and entry inputs at 450 to 570 ps
clocks          2 of 9,718 clock pins over 60 ps at TT, on the APB reset
                synchronizer (105.7 ps); the partition pins are within it
routing         11 markers: 5 spacing on M3 (``scan_en`` leaves and VSS),
                2 shorts on M6 (``hin_data[1834]``), 1 short and 3
                end-of-line faults on M4 (``net3729``, ``net7579``)
lvs             4 shorts: the two above, and two pairs of top nets that reach
                into ``u_proc0`` and ``u_proc1``, and ``u_proc5`` and
                ``u_proc6``
macros          12 differences in obstructions between the routed processor's
                LEF and the placed abstract in the top's database
drc             36,076 V6.S.1-2-3 faults in the grid's M6 to M7 via arrays,
                16 M4.AUX.3 and 14 M4.S.1 near the north edge, 2 M6.AUX.3
ir              4.26% on VDD and 4.10% on VSS, against the top's 2.4%, at
                the partitions' supply terminals, where each partition's
                37.6 mW enters at one point; elsewhere at most 1.5%, in the
                gap rows beside the spine
gatesim         the bench stops at time 0 in every test, on the synthesized
                and the final netlist (see below)
power           316.9 mW, of which 8 x 37.57 mW in the partitions
goals           0.5624 Gb/s a lane, 8.999 Gb/s of payload
==============  =============================================================

The partitions' obstructions explain the shorts inside them: the top's
database keeps the abstract it was floorplanned with, and the stages check
only its outline and pins against the routed LEF. The top was therefore
routed against the placed processor's obstructions. The grid's via arrays
between M6 and M7 need the wider cut pitch that the processor's grid
already has.

The gate-level bench stops on the processor's own shadow assertion::

    [0] %Error: ldpc_processor.sv:448: Assertion failed in
    ldpc_tb.dut.u_u_proc2.unnamedblk9.unnamedblk10: ldpc_processor: class
    (0,1) word 0 read before its handoff write

At the top the partitions are simulated from their RTL, assertions
included, inside the top's netlist. The reset stations' flip-flops and the
partition's registered reset have no reset of their own and start at random
values, so the partition's shadow checks can run on random state at the
first clock edge, before any reset has reached them. The RTL bench passes,
and the processor's own gate-level run passes, since its netlist has no
assertions. This was read from the log and the RTL and not tried out.

The scan-shift simulation passed on the final netlist (9 chains, 79,628
flip-flops, 128 bits through each), as did flat timing in shift. Flat
timing in func, on both levels' sign-off netlists and extraction, gave the
same -105.8 ps inside the entry and -15.2 ps on ``u_proc0``'s scan ports at
SS, and hold +1.3 ps at worst (``hin_*`` at FF). Its table per port group
is the "before" column of the budget record in the constraint notes.

The clock check across both levels (``make clock-check``, flat, func)
passed: all 79,774 clock pins are clocked. ``clk`` reaches the flip-flops of
all levels at 675 to 881 ps at SS (mean 772) and 450 to 635 ps at FF, the
top's own at a mean of 769.6 ps at SS against 751 to 798 ps in the eight
partitions. The hops between instances see these skews (capture less
launch, mean and extremes, ps)::

    hop                  corner  pairs   skew min     mean      max
    entry > u_proc0      FF        264       13.1     40.1     50.2
    u_proc1 > u_proc2    SS        264      -31.0    -16.7     -7.9
    u_proc5 > u_proc6    SS        264       24.3     38.5     47.3
    u_proc7 > exit       FF        264      -52.0    -38.6    -28.6

The other hops lie within these. The east and west branches of the trunk
reach their partitions up to 37 ps apart, which ``u_proc1 > u_proc2`` and
``u_proc5 > u_proc6`` show.

Still open after this pass
--------------------------

- No repair on the routed top. The sizing ECO took setup to -59.8 ps but
  cannot land without a detailed route of the whole top, which needs about
  an hour and 47 GB on 8 threads.
- The top's database must take the routed processor's abstract before
  routing, and the grid's M6 to M7 connections a cut pitch.
- The global-route stage writes no wire-length report: its
  ``report_wire_length ... > file`` prints to the log only (fixed in the
  final stage, not yet in the global-route stage, whose stamp would move).
- ``flow/lib/finish.tcl`` of the processor reports the worst path of the
  first path group, not of all groups, as the top's did before it was
  fixed. The processor's figures match its sign-off, since its worst path
  lies in the first group.

ECO stage on the third-pass route
---------------------------------

The new ECO stage (``eco_top.tcl``) was tried on copies of the third-pass
routed top, with the views it was routed with (``views_r2``). That database
predates the check that the partition LEF obstructs M1 to M6 over its whole
outline, so the trials ran a copy of the script without that check. The
committed script stops there on this database, as it should::

    CHECK views: .../views_r2/views/ldpc_processor.lef differs from the placed
    abstract: {M1 not obstructed over the whole outline} ...

The repair itself went through on the first try. With placement estimates
switched on before the SPEF was read, no EST-0104 came up, and the
incremental global route took the new nets without RSZ-0074 or a crash in
``addDirtyNet``. Without the placement estimates the resizer warned
``[WARNING EST-0027] no estimated parasitics. Using wire load models.``

Keeping the routed wires failed in the detailed router, as before. With the
106 touched nets' wires removed and the rest kept (run eco_full), and again
with the kept nets' guides cleared so that track assignment saw only 1,361
guides (run eco_keep), the first pass read::

    Completing 10% with 587045 violations.
    Completing 20% with 617412 violations.

Both runs were stopped there. With every signal wire removed (run
eco_fresh) the same pass read 2,572 at 10%, as the route stage's own did
(2,562).

Run eco_fresh routed in 3,095 s on 8 threads (stage 3,324 s) and ended with
2 markers, both a short of ``hout_data[13]`` on M6 at (62.45, 126.98), with
VDD and with ``u_proc7``. The process peaked at 37.2 GB (``/usr/bin/time
-v``), the router at 36.3 GB by its own count, while another top route and a
flat timing run shared the machine, with up to 16 GB in swap. Timing came
out far worse than before:

=====================  ======  ==============  =============================
figure                 before  eco_fresh       eco_spine (repair, not routed)
=====================  ======  ==============  =============================
setup WNS at SS (ps)   -1.6    -224.1          +5.1
hold WNS at FF (ps)    +3.7    +3.6            +9.7
hold WNS at SS (ps)    +1.2    -9.5            +5.1
slew violators         50      65              29
capacitance violators  0       0               0
cells added                    49              8
nets touched                   106             28
router markers         2       2               not routed
=====================  ======  ==============  =============================

``repair_design`` had put 42 repeaters on the broadcast chains. The four
that were looked at stand beside the gap repeater that already drove the
net, and FastRoute routed their new 200 um hops on M2 (204 to 215 um of
guide), where the original hops lay on M4. The far repeaters then saw up to
683 ps of slew, and the path into ``u_cfg_station1/cfg_out[21]_reg`` took
242 and 310 ps on two such hops::

    1   38.3   13.7   31.6 1059.1 v wire12311/Y (BUFx16f_ASAP7_75t_R)
    1    1.3   27.5  241.8 1300.9 v wire4445/Y (BUFx4f_ASAP7_75t_L)

The script was changed in two ways. Nets spanning more than half a
partition are now kept from the repair, and the spine's guides are spread
again after the incremental global route. Setup repair then stopped on
buffer removal (``[ERROR GRT-0703] No segment was found in the routing that
connects to the pin position.``), so it runs without it. Run eco_spine took
the present script to the end of the global route. It kept 1,933 nets from
the repair. ``repair_design`` found 12 slew misses, inserted one repeater
and resized 3 cells, setup was met with 2 Vt swaps and one size-up, and 7
hold buffers were added. The
spreading moved 12 guides and added 88 stack guides, and the spine check
passed. No touched net has more than 41 um of M2 guide, except a 24-pin net in
the entry with 100 um spread over its pins. The 29 slew misses left are those of the spanning nets and the clock
return buffer, unchanged.

Not run: the detailed route of the present script, its extraction and
figures after the route, and the final stage on its database. The route
needs about 52 minutes and 37 GB, and it could not have ended in the time
left for routing on this machine. Sign-off was not run on any ECO database.
