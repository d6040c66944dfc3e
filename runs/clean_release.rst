Release run from a clean checkout (clean_release)
=================================================

``make signoff`` ran once, at commit 88368f9, in a fresh clone whose build
folder was an empty folder under ``/var/cache``, on a new 15-core, 48 GB
machine with a 32 GB swap file. The thread counts were the Makefile's
defaults (``THREADS=4``, the processor's route on 8, the top's route on 6
and its ECO rounds on 8). From this commit ``make signoff`` judges both
levels with ``signoff run --release``, so its two sign-off runs are the
release runs. A CI run (``.ci/run`` on another clean clone, empty
``HOME``) ran beside the processor's first stages and passed in 11 min.

The clone stood outside the project's usual folder, so sign-off found no
locked limits beside it and reported the lock as not applicable at both
levels. ``signoff lock`` in the project's folder at the same commit
gave LOCK PASS.

Processor
---------

The processor reached its GDS and views in 1 h 36 min (synthesis from
20:31, GDS at 22:06) and reproduced run release_1_0's figures:

==========================  ==========================================
figure                      processor
==========================  ==========================================
setup WNS, SS               +10.7 ps
hold WNS, FF                +6.7 ps
router violations           0
utilization, routed         53.8%
clock skew, latency         60.9 ps, 260.1 ps
IR drop, worst rail         0.354% (VSS)
power                       36.65 mW, 16.36 mW of it in the macros
detailed route              29 min on 8 threads, peak 20.1 GB
ECO                         33 min, peak 22.7 GB, 313 hold cells
==========================  ==========================================

Its sign-off run, beside the top's back end, took 30 min:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_processor: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top to the route
----------------

The top's stages up to the global route took 28 min (place 3 min, clock
tree 9 min, global route 8 min). The global route had no overflow and
read -342.7 ps of setup before its second route, as in run release_1_0.
Its guides left two long nets on M2 in the gcell row across the spine's
lower edge, ``net4525`` again among them (run spine_edge). The detailed
route took 67 min on 6 threads, peaked at 33.6 GB and ended with 0
violations.

ECO
---

The ECO took 75 min in three rounds on 8 threads, at a peak of 21.3 GB.
Round 1 met DRT-1231 on ``u_exit/work_shift[247]_reg/SE``, as in run
release_1_0, and round 2 on ``u_exit/u_payload/g_bank[0].g_word[29].value[8]_reg/D``
(net ``net3851``); each ran again in a new session with that net's wires
removed, and routed clean. From the ECO's summary, with its own extraction:

=======================  =========  =========  =========  =========
figure                   before 1   before 2   before 3   after
=======================  =========  =========  =========  =========
setup WNS SS (ps)        -8.1       40.5       55.6       55.6
hold WNS FF (ps)         6.3        6.6        6.2        6.2
hold WNS SS (ps)         26.6       23.4       24.2       24.2
slew violators           29         2          2          2
capacitance violators    0          0          0          0
instances                46,715     46,766     46,766     46,766
router markers           0          0          0          0
=======================  =========  =========  =========  =========

Round 1 cleared 86 nets beside 23 hops near the limit, split 4 load nets
and added 51 cells. Two hops stayed over the 320 ps limit and keep their
wires, so rounds 2 and 3 could not move them:

::

    ECO: hop net4516, 365.8 ps
    ECO: hop net4525, 327.2 ps

``net4525`` is the hop that run flat_reference left at 319.994 ps. Here
its 202 um lie wholly on M2, as its global-route guide in the row across
the spine's lower edge said (run spine_edge). ``net4516`` carries
``scan_en`` from ``wire4516`` (``BUFx16f``) in one gap to ``u_proc5``,
``u_proc2`` and ``load_slew4441`` in the next, 201.5 um of it on M6. It
read 433.0 ps before round 1. Its neighbouring tracks were cleared like
those of every hop near the limit, and why it stays 46 ps over the others
was not traced. The ECO keeps the drivers of nets that span more than half
a partition from the repair, so nothing in the flow sizes or splits it.

Sign-off
--------

The top's final stage and GDS took 5 min, and its sign-off run 45 min
(DRC the longest, 2,700 s). It failed only on the two hops:

::

    FAIL  electrical   7 of 13 items passed, 309 s
            fail slew/func/SS: 2 pins over; worst load_slew4441/A 0.3658 ns (at most 0.32), wire4483/A 0.3272 ns (at most 0.32)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL ldpc_decoder (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

========================  ================
figure (sign-off)         top
========================  ================
setup WNS, SS             +55.6 ps
hold WNS, FF              +6.2 ps
worst slew                365.8 ps (``load_slew4441/A``)
clock skew, latency       103.2 ps, 772.4 ps
IR drop, worst rail       1.680%
power                     309.63 mW
DRC, LVS, routing         clean
mutants (all, control)    96.7%, 100%
========================  ================

Scripts
-------

Scan shift passed at both levels, the floorplan and utilization checks
passed (SLVT 0.50% at the top), and ``make handoff`` wrote its 14 views.
Flat timing and the clock check were still running when the session's
time ran out, and were stopped with it, so this run has no flat figures.

The run took about 5 h 40 min up to flat timing. The settings of commit
01d2f5a shorten it for the next release run.
