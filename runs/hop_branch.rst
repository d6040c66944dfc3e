Hop branches (hop_branch)
=========================

In run clean_release the top failed sign-off's slew limit at
``load_slew4441/A`` (365.8 ps against 320 ps), the far end of the
``scan_en`` hop ``net4516``. Run spine_edge's first ECO round left the same
pin at 371.2 ps, the only one over the limit.

Diagnosis
---------

A probe of run spine_edge's ECO database gave the net's pins (um):

::

    wire4516/Y        BUFx16f  driver  482.9  95.7   (gap 2)
    u_proc2/scan_en   partition input  584.3 102.2
    u_proc5/scan_en   partition input  583.8 114.3
    load_slew4441/A   BUFx16f  load    685.0 101.1   (gap 3)

Its route is the same as that of the hop ``net4518`` one gap to the west,
which met the limit after the first round: about 201.7 um on M6, 20 um on
M3 and 18 um on M5. The difference is in sign-off's extraction
(``parasitics/SS.spef`` of run clean_release): of the net's 50.1 fF, 32.4
fF are coupling, and 21.3 fF of that go to two configuration hops
(``net5057`` 9.8 fF and ``net5065`` 11.5 fF) on the M6 tracks beside it,
each along about half its length. The ECO clears the tracks beside a hop
near the limit, but never moves another hop, so these neighbours stayed.

An Elmore sum over that extraction, with coupling to ground and the
partition view's 7.8 fF on each ``scan_en`` pin, gives to the far repeater:

=====================================  ==========  ==========
case                                   delay (ps)  load (fF)
=====================================  ==========  ==========
as routed                              145.8       67.2
without the two partition pins         115.9       51.6
without any coupling                   66.6        34.9
=====================================  ==========  ==========

Most hops feed two partitions on the way like this one: a probe of the
same database found 60 nets over 150 um of span with partition pins and a
repeater among their loads.

Fix
---

Commit fcc8edb: in each ECO round, a hop whose worst load is over the
limit hands its partition pins to a branch buffer of its driver's type,
placed beside the driver, and carries only its far repeater. The branch
net is kept from ``repair_design`` like the other spanning nets, and both
nets are routed again. Hops within 40 ps of the limit keep their partition
pins and have their neighbours cleared, as before.

ECO on run spine_edge's routed database
---------------------------------------

Rounds 1 and 2 of ``eco_top.tcl`` at fcc8edb ran on a copy of run
spine_edge's ``5_2_route.odb`` and its first extraction (4 threads, the
route on 8, beside the processor stages of the release run). Round 1 met
DRT-1231 on the same two untouched nets as run clean_release
(``scan_en_l0_143``, ``net3851``) and routed in its second attempt.

======================================  ==========  ==========  ==========
figure (ECO extraction)                 before 1    after 1     after 2
======================================  ==========  ==========  ==========
setup WNS SS (ps)                       -28.4       +34.8       +52.4
hold WNS FF (ps)                        +6.2        +6.0        +6.0
slew violators                          27          0           0
capacitance violators                   0           0           0
router markers                          0           0           0
hops near the limit (within 40 ps)      24          3           --
hops branched                           6           0           --
======================================  ==========  ==========  ==========

The round's detailed route took 19.5 min (first round) and 19.7 min
(second) on 8 threads, peak 21.0 and 23.5 GB. Run spine_edge's first round,
without the branches, left one violator (``net4516``, 371.2 ps) and
+36.3 ps of setup.

Slews at the hops' loads after round 1 (probe with the round-2
extraction, worst of SS and FF):

================  =====================  ======================
hop               branch buffer input    far repeater
================  =====================  ======================
``net4516``       36.5 ps                223.0 ps (440.8 before)
``net4518``       31.0 ps                268.1 ps (334.4)
``net5098``       34.3 ps                276.9 ps (355.3)
``net5103``       24.3 ps                286.8 ps (338.2)
``net5111``       34.9 ps                247.1 ps (346.6)
``net5096``       34.2 ps                244.7 ps (330.1)
================  =====================  ======================

The worst hop left after round 1 is the clock trunk's ``clk_trunk_gap0_net``
at 307.0 ps. Round 3 and sign-off were not run on this build; the release
run at fcc8edb carries the change through a whole ``make signoff``.
