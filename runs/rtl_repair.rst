Layout of the repaired top RTL (rtl_repair)
============================================

The top RTL of commit 1a0a387 mends three faults of the APB register file
and the crossings (Tenino-LDPC verification, section Runs, runs
``commit_presetn``, ``status_presetn`` and ``ready_enable``). The change
touches ``ldpc_apb``, ``ldpc_cdc`` and ``ldpc_decoder`` only, so it was laid
out by a new run of the unchanged flow rather than by an ECO, and no ECO
script or patch belongs to it. The processor's RTL is unchanged, and the
processor was rebuilt in the same build folder so that both levels come
from one set of scripts.

The build ran in a fresh clone beside the project's folder (so that
sign-off compared the locked limits), with an empty build folder under
``/var/cache``, on the 15-core, 48 GB machine with a 32 GB swap file, at the
Makefile's thread counts (``THREADS=8``, the processor's route on 8, the
top's route on 6 and its ECO rounds on 12). The steps of ``make signoff``
were run as separate makes so that the layout could start before the last
bench and document commits, which change no stage's inputs:

=================================================  =======================  ===============
step                                               commit                   time
=================================================  =======================  ===============
``make backend-proc``                              2079532 (processor RTL   03:47 to 05:24
                                                   and scripts unchanged
                                                   since)
``make synth-top THREADS=4``                       0745e3c (repaired RTL)   04:00 to 04:04
``signoff run --release``, processor               47e073f                  05:25 to 05:53
``make backend-top``                               2b09977, then 47e073f    05:24 to 07:36
                                                   (same stage inputs)
``signoff run --release``, top                     47e073f                  07:38 to 08:21
``signoff-layout``, ``handoff``                    47e073f                  07:37 to 08:35
``handoff``, decoder Liberty views                 4842ced                  08:36 to 09:07
``signoff-timing``                                 47e073f                  07:48 to 08:02
=================================================  =======================  ===============

The top's synthesis ran at 4 threads. Its netlist does not depend on the
thread count (run synth_threads). Flat timing and the clock check were
started once the top's sign-off run had written its parasitics (after
315 s), and read those files as ``make signoff`` does after the run.

Bench
-----

``make bench-rtl`` on the top RTL before and after the repair:

==================  ====================================================  =====
run                 before (2079532)                                      after
==================  ====================================================  =====
``commit_presetn``  the cut frame gave 96 payload words (the exit framed  pass
                    it with length 64, the entry with 3), ``FRAMES`` 2
                    instead of 3 at the end
``status_presetn``  ``STATUS`` read 6 (``READY`` 1) 32.4 ns after         pass
                    ``presetn`` rose
``ready_enable``    ``STATUS`` read 4 (``READY``) 10 ns after ``ENABLE``  pass
                    was cleared and set again, and 228 beats of a frame
                    started on it were dropped
==================  ====================================================  =====

The other eleven runs pass before and after. The sign-off runs of both
levels below ran the same bench on RTL and on the final netlists.

Processor
---------

GDS and views after 1 h 37 min (route 28 min, ECO 30 min on 8 threads).
Its final report read setup +10.9 ps at SS and hold +6.8 ps at FF. The
sign-off run took 28 min:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_processor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ==========================================
figure (sign-off)           processor
==========================  ==========================================
setup WNS, SS               +10.9 ps
hold WNS, FF                +6.1 ps (``scan_in[6]`` to a staging flop)
worst slew                  304.6 ps
utilization, routed         53.8%
IR drop, VDD and VSS        0.393%, 0.343% (limit 0.6%)
power                       36.47 mW
DRC, LVS, routing           clean
mutants (all, control)      93.3%, 95%
coverage (lines, branches)  100%, 98.9%
==========================  ==========================================

Top
---

Stages to the global route took 15 min. Global route gave setup -541.5 ps
and hold -123.1 ps, and +100.6 ps and -138.2 ps after the detoured and
trunk nets were routed again, as in earlier runs. The detailed route took
56 min on 6 threads (peak 25.7 GB) and ended with 0 violations. The ECO
took 47 min in three rounds on 12 threads (peak 22.2 GB). Round 1 branched
two hops:

::

    ECO: hop net5056, 340.1 ps, hands 1 partition pins to eco1_branch_1
    ECO: hop net4533, 363.8 ps, hands 2 partition pins to eco1_branch_2

From the ECO's summary, with its own extraction:

=======================  =========  =========  =========  =========
figure                   before 1   before 2   before 3   after
=======================  =========  =========  =========  =========
setup WNS SS (ps)        23.9       45.9       50.4       50.4
hold WNS FF (ps)         10.7       10.0       9.9        10.0
hold WNS SS (ps)         40.1       9.6        9.9        9.9
slew violators           5          0          0          0
capacitance violators    0          0          0          0
instances                46,773     46,827     46,829     46,831
router markers           0          0          0          0
=======================  =========  =========  =========  =========

The final stage and GDS took 4 min. The top's sign-off run took 44 min
(DRC 2,478 s):

::

    PASS  drc          3 of 3 items passed, 2478 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================  ==========================================
figure (sign-off)         top
========================  ==========================================
setup WNS, SS             +50.4 ps (``u_entry/send_count[0]_reg`` to
                          ``u_entry/hin_word[7]_reg``)
hold WNS, SS and FF       +9.9 ps, +10.0 ps
worst slew                310.3 ps (``clk_trunk_gap1/A``)
clock slew                44.6 ps
IR drop, VDD and VSS      1.101%, 1.673% (limit 2.4%)
power                     308.04 mW
payload                   8.9989 Gb/s, 16 lanes of 0.56243 Gb/s
die                       194,250 um2 (at most 195,395)
DRC, LVS, routing         clean
mutants (all, control)    100%, 100%
coverage                  100% lines, 99.5% branches
========================  ==========================================

The IR drops of the two levels add up to 2.02% on VSS (0.343% + 1.673%)
against the 3% of the specification. Against release 1.0 (run
clean_release_2) the top's setup slack moved from +51.7 to +50.4 ps, its
hold slack at FF from +6.0 to +10.0 ps and its power from 309.62 to
308.04 mW. The record check found every figure within 2% of the recorded
ones, so the record was not written again.

Scripts
-------

- flat timing with the verdict that also judges the whole design and
  every clock: passed in ``func`` and ``shift`` at SS and FF. Whole design
  in ``func``: setup +10.9 ps at SS, hold +3.5 ps at FF (both inside a
  partition); in ``shift``: setup +403.0 ps at SS, hold +3.5 ps at FF.
  Per clock in ``func``: ``clk`` +10.9 and +3.5 ps, ``pclk`` +750.7 and
  +18.1 ps;
- clock check: every one of 79,778 clock pins clocked, 9 hops measured;
- scan shift: processor 8 chains, 8,741 flops; top 9 chains, 79,632
  flops; each chain traced and shifted;
- floorplan check of both levels, utilization (processor 49.95% placed,
  53.8% routed; top 88.4%; SLVT 0.36% processor, 0.52% top).

Worst flat slack of each port group in ``func`` (setup at SS; hold the
worse of SS and FF), from ``flat_timing_func.txt``:

==========  ======================  ==========================
group       setup SS (ps)           hold (ps)
==========  ======================  ==========================
hin_*       +240.9 (``u_proc2``)    +49.5 (``u_proc0``, FF)
hout_*      +240.9 (``u_proc1``)    +8.8 (``u_proc7``, SS)
cfg_word    +90.2 (``u_proc2``)     +64.9 (``u_proc0``, FF)
rst_n       +105.2 (``u_proc6``)    +149.9 (``u_proc0``, FF)
scan_*      +358.0 (``u_proc0``)    +49.5 (``u_proc0``, FF)
llr_*       +96.7                   +39.9 (FF)
pay_*       +327.5                  +32.5 (FF)
apb_*       +4,705.2                +19.5 (FF)
==========  ======================  ==========================

Hand-off
--------

The first ``make handoff`` wrote every view but the decoder's Liberty. Its
check step of the SS view ran 38 min at full CPU without output and was
stopped: it found the top module with a lazy regular expression up to
``endmodule``, which Tcl matched in quadratic time (0.7 s for the first
20 kB of the routed netlist, 50.9 s for 160 kB, about a day for its
7.0 MB). Commit 4842ced finds the module's end by a plain search (40 ms),
and ``make handoff`` on the same build then wrote the SS, TT and FF views
in 31 min and passed the port check of both levels (571 and 219 port
bits). The decoder views' own comparison with flat timing of the same
build (``view_vs_flat_CORNER.txt``), view less flat, worst over the groups:

======  ===============  ===============
corner  setup (ps)       hold (ps)
======  ===============  ===============
SS      -30.0 (rst_n)    +30.0 (pay_*)
TT      -19.0 (rst_n)    +21.4 (pay_*)
FF      -12.9 (rst_n)    +16.0 (pay_*)
======  ===============  ===============

The hold rows read the view above flat timing, so the decoder's views are
optimistic in hold by up to 30.0 ps on the payload outputs at SS.

Memory and swap
---------------

A sample of ``free`` every 30 s from 06:04 on (the top's detailed route
onwards) peaked at 44.8 GB in use at 07:57, with the top's sign-off run,
the hand-off views and the three flat timing sessions side by side. No swap
was used in any sample. The samples before 06:04 were not taken.

Not run
-------

``make view-vs-flat`` and ``make ir-map`` were not run on this build, and
two builds of it were not compared.
