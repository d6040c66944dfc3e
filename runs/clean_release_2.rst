Release run at fcc8edb (clean_release_2)
========================================

``make signoff`` ran once, at commit fcc8edb, in a fresh clone beside the
project's folder (so that sign-off compared the locked limits), with its
build folder an empty folder under ``/var/cache``, on the 15-core, 48 GB
machine with a 32 GB swap file. The thread counts were the Makefile's
defaults of commit 01d2f5a: ``THREADS=8``, the processor's route on 8, the
top's route on 6 and its ECO rounds on 12. The first ECO trials of run
hop_branch ran beside the processor's stages. The run started at 02:26 and
ended at 07:17 (4 h 51 min), with status 0.

Processor
---------

GDS and views at 03:50 (1 h 24 min; route 28 min, ECO 29 min on 8
threads). Its sign-off run, beside the top's back end, ended at 04:17:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_processor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ==========================================
figure (sign-off)           processor
==========================  ==========================================
setup WNS, SS               +10.7 ps
hold WNS, FF                +6.7 ps
worst slew                  291.4 ps
utilization, routed         53.8%
clock skew, latency         60.9 ps, 260.1 ps
IR drop, VDD and VSS        0.270%, 0.354% (limit 0.6%)
power                       36.65 mW
DRC, LVS, routing           clean
mutants (all, control)      93.3%, 95%
coverage (lines, branches)  100%, 98.9%
==========================  ==========================================

Top
---

Stages to the global route took 21 min (03:50 to 04:11). The detailed
route took 62 min on 6 threads (57.6 min in the router, peak 35.6 GB) and
ended with 0 violations. The ECO took 56 min in three rounds on 12
threads (peak 22.3 and 26.0 GB in rounds 1 and 2; round 3 changed nothing
and routed nothing). Round 1 met DRT-1231 once, on ``net3851`` as in run
clean_release, and ran again in a new session. It branched five hops:

::

    ECO: hop net4516, 353.2 ps, hands 2 partition pins to eco1_branch_2
    ECO: hop net5069, 347.0 ps, hands 1 partition pins to eco1_branch_1
    ECO: hop net5098, 347.0 ps, hands 2 partition pins to eco1_branch_3
    ECO: hop net5102, 325.6 ps, hands 2 partition pins to eco1_branch_4
    ECO: hop net5106, 324.9 ps, hands 2 partition pins to eco1_branch_5

From the ECO's summary, with its own extraction:

=======================  =========  =========  =========  =========
figure                   before 1   before 2   before 3   after
=======================  =========  =========  =========  =========
setup WNS SS (ps)        -18.1      39.0       51.7       51.7
hold WNS FF (ps)         6.2        6.2        6.5        6.5
hold WNS SS (ps)         26.5       1.2        6.0        6.0
slew violators           25         1          0          0
capacitance violators    0          0          0          0
instances                46,715     46,792     46,799     46,799
router markers           0          0          0          0
=======================  =========  =========  =========  =========

The one violator before round 2 was the branched hop ``net5102`` (328.0 ps,
now with only its far repeater), whose rerouted wire lay beside two
hand-off nets; round 2 cleared its neighbours. The final stage and GDS took
5 min (GDS at 06:14). The top's sign-off run took 50 min (DRC 2,947 s):

::

    PASS  electrical   13 of 13 items passed, 440 s
    PASS  drc          3 of 3 items passed, 2947 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================  ==========================================
figure (sign-off)         top
========================  ==========================================
setup WNS, SS             +51.7 ps (``func`` and ``shift``)
hold WNS, FF              +6.0 ps
worst slew                313.6 ps (``wire4377/A``, far end of ``net5100``)
clock skew, latency       104.6 ps, 769.5 ps; port skew 64.0 ps
clock slew                43.0 ps
IR drop, VDD and VSS      1.303%, 1.680% (limit 2.4%)
power                     309.62 mW
payload                   8.9989 Gb/s, 16 lanes of 0.56243 Gb/s
die                       194,250 um2 (at most 195,395)
DRC, LVS, routing         clean
mutants (all, control)    96.7%, 100%
coverage                  100% lines, 99.5% branches
========================  ==========================================

The IR drops of the two levels add up to 2.03% on VSS (0.354% + 1.680%)
against the 3% of the specification.

Scripts
-------

All passed in this make:

- scan shift: processor 8 chains, 8,741 flops; top 9 chains, 79,628 flops;
  each chain traced and shifted;
- floorplan check of both levels, utilization (processor 49.95% placed,
  53.8% routed; SLVT 0.24% processor, 0.52% top);
- ``make handoff``: 14 views in ``build/handoff``;
- clock check: every one of 79,774 clock pins clocked, 9 hops measured
  (hop skew from -31.6 to +42.2 ps, worst at ``u_proc7 > exit`` and
  ``entry > u_proc0`` at FF);
- flat timing, every group of every instance met in ``func`` and ``shift``
  at SS and FF. Whole design in ``func``: setup +10.7 ps at SS (inside a
  partition), hold +3.5 ps at FF (inside a partition).

Worst flat slack of each port group in ``func`` (setup at SS; hold the
worse of SS and FF), from ``flat_timing_func.txt``:

==========  ======================  ==========================
group       setup SS (ps)           hold (ps)
==========  ======================  ==========================
hin_*       +203.7 (``u_proc6``)    +42.7 (``u_proc0``, FF)
hout_*      +203.7 (``u_proc5``)    +6.5 (``u_proc7``, SS)
cfg_word    +90.4 (``u_proc5``)     +75.7 (``u_proc0``, FF)
rst_n       +136.5 (``u_proc2``)    +116.0 (``u_proc0``, FF)
scan_*      +296.0 (``u_proc5``)    +44.3 (``u_proc7``, FF)
llr_*       +96.8                   +35.8 (FF)
pay_*       +309.4                  +34.9 (FF)
apb_*       +4,827.0                +24.0 (FF)
==========  ======================  ==========================

In ``shift`` the hold column is the same, and setup is above 9.2 ns on
every partition group, since shift runs at a 10 ns clock.

Pictures
--------

The make wrote ``runs/ldpc_decoder_route.png`` and
``runs/ldpc_decoder_grt_congestion.png`` again; the processor's picture came
out unchanged. Both are committed from this run.

Worst paths
-----------

``runs/clean_release_2_paths.txt`` holds the worst setup path at SS and the
worst hold path at FF of each level in ``func``, copied from this run's
sign-off reports by ``scripts/worst_paths.py``. The processor's setup path
ends at +10.7 ps and its hold path at +6.7 ps; the top's setup path
(+51.7 ps, from ``u_entry/send_count[0]_reg`` to
``u_entry/hin_word[14]_reg``) and its hold path at FF (+6.5 ps) lie in the
entry.
