Payload hold in flat timing (flat_reference)
============================================

Flat timing of run release_1_0 missed hold at FF on the payload outputs by
4.7 ps in both modes, while the top's own sign-off, which reads the
partition's views, passed the same databases with +5.8 ps worst hold over
the whole top. This run traced the difference, fixed it in the top's ECO and
put the result through sign-off, flat timing and the clock check.

Diagnosis
---------

We timed the worst ``pay_*`` hold path at FF twice in ``sta``, from run
release_1_0's sign-off netlists and SPEF: once flat, once with the
partition's views in place of its netlist. The launch side was the same to
0.01 ps in both (``u_exit/u_payload/pay_data[15]_reg/CLK`` at 506.95 ps).
Only the reference pin of the output delay differed:

===========  ==========================================  ==========  ==========
reading      output delay reference pin                  arrival     hold slack
===========  ==========================================  ==========  ==========
views        ``u_entry/g_slot[59].word[18]_reg/CLK``      509.98 ps   +42.42 ps
flat         ``u_proc4/u_variable/r1_q[20]_reg/CLK``      557.02 ps   -4.62 ps
===========  ==========================================  ==========  ==========

The SDC takes each port's reference from sign-off's ``at_mean_arrival``,
the register clock pin nearest the mean clock arrival, as the
specification's port budgets count from the mean. With the views, the mean
is over the top's own 9,161 flops. Read flat, the partitions' 69,928 flops
join them, and their clock arrives later. From the clock check of run
release_1_0 at FF, the top's flops average 544.3 ps and the partitions'
600.4 ps, so the mean over all of them is 593.9 ps, 49.6 ps later (21.8 ps
later at SS). The path itself is timed alike in both readings, and the
difference of 47 ps is the reference alone. In run trunk_hops, whose clock
trunk had moved, the same outputs read +8.7 ps flat, because the pin
nearest the mean had changed.

Fix
---

The SDC stays as it is, since the top's sign-off judges it with the
views. The ECO (commit caf6632) gives the clk outputs (``pay_*`` and
``scan_out[7:0]``) a second hold requirement 50 ps past the top's
reference, which its hold repair then meets. On run release_1_0's
databases, read with the views, the added requirement showed
``pay_data[15]`` at -7.58 ps and ``scan_out[0]`` at -0.20 ps, with
``pay_data[7]`` next at +0.75 ps. Setup on ``pay_*`` was unchanged
(+418.5 ps at FF).

Build
-----

The run used a third clone at caf6632 with a copy of run trunk_hops' build
folder up to the top's detailed route, so the processor and the top's
stages before the ECO are those of run release_1_0. In the fresh clone
every source file was newer than the copied build, so the first start wrote
the processor's views again (the same bytes at SS, FF and for the LEF). It
was stopped while the TT view was being written, and the second start,
finding that view missing, fell back to the placed abstract and placed the
top again. That attempt failed at its scan stage on the abstract's check,
and the copied build was restored before the third start, which went
straight to the ECO. The processor's GDS was put back to the file that its
sign-off run had judged, since the stream's dates had changed (see run
trunk_hops).

The ECO took 85 min in three rounds on 8 threads (round 1 ran twice,
after DRT-1231 on ``u_exit/work_shift[247]_reg/SE``, as before). Round 1
added 64 cells, 14 more than in run trunk_hops, and cleared 93 nets beside
26 hops. The route's peak was 20.6 GB.

=======================  =========  =========  =========  =========
figure                   before 1   before 2   before 3   after
=======================  =========  =========  =========  =========
setup WNS SS (ps)        -11.6      37.5       52.8       52.8
hold WNS FF (ps)         6.1        5.8        5.8        5.8
hold WNS SS (ps)         26.3       21.9       22.3       22.0
slew violators           25         0          0          0
instances                46,715     46,779     46,779     46,779
router markers           0          0          0          0
=======================  =========  =========  =========  =========

Sign-off
--------

``make signoff-top`` on this build failed only on the pending list, whose
slew row no longer had a fault under it:

::

    FAIL  electrical   13 of 14 items passed, 380 s
            fail pending/*: nothing fails under the pending row ldpc_decoder:electrical: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL ldpc_decoder (not signed off): 28 passed; failed: electrical

Every other check passed. The figures:

========================  ================
figure (sign-off)         top
========================  ================
setup WNS, SS             +52.8 ps
hold WNS, FF              +5.8 ps
worst slew                319.994 ps (``wire4483/A``)
clock skew                105.2 ps
clock latency             772.0 ps
IR drop, worst rail       1.680% (2.03% with the processor's 0.354%)
power                     309.63 mW
DRC, LVS, routing         clean
mutants (all, control)    96.7%, 100%
========================  ================

The worst slew is the hop that the route stage laid on M2 (run
trunk_hops), 0.006 ps inside the limit. Nothing in the flow keeps such a
hop off M2 yet, so this margin rests on the route of the nets beside it.
Its global-route guide, read from the routed database, runs on M2 in the
gcell row from 102.03 to 102.60 um, which straddles the spine's lower edge
at 102.33 um. The spine's guide step deals out only the rows that lie
wholly within the spine, and clock nets within three rows of it, so it
never saw this guide. Taking long nets into the edge rows as well, with
the capacity of those rows counted, is the next change to the global-route
stage. It has not been made or tried.

The pending list was then emptied (commit c54e23f), and ``signoff run
--release`` ran at each level from the project's folder on this build,
each with its own ``--out``:

::

    SIGNOFF PASS ldpc_processor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  electrical   13 of 13 items passed, 402 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The processor's run judged the same databases and GDS as in run
release_1_0 and gave the same figures (record 16 of 16).

Scripts
-------

============================  =============================================
script                        result
============================  =============================================
flat timing, ``func``         PASS, every group met at SS and FF
flat timing, ``shift``        PASS, every group met at SS and FF
clock check                   PASS, 79,774 clock pins, 9 hops measured
scan shift, processor         PASS, 8 chains, 8,741 flops
scan shift, top               PASS, 9 chains, 79,628 flops (second try)
floorplan check               PASS
utilization                   PASS, SLVT 0.49% top, 0.24% processor
``make handoff``              PASS, 14 views
``make view-vs-flat``         written, largest difference 62.4 ps
============================  =============================================

``pay_*`` now holds +21.7 ps at FF in flat timing, and the whole design
reads +10.7 ps of setup at SS and +3.3 ps of hold at FF, the latter inside
a partition. In this build the partitions' registers move the mean clock
arrival 34.0 ps later at FF (top 520.1 ps, all 554.1 ps), less than in run
release_1_0 because the trunk's arrival changed with its cleared tracks.

The top's scan shift failed its first try in ``make signoff-layout``,
where Verilator's hierarchical build did not link the partition's model
(``undefined reference to Vldpc_processor::~Vldpc_processor()``) while two
other makes ran beside it. The same command passed on its own with a new
object folder. The cause was not traced, and the failure may recur under
load.

Read with the views instead (``make view-vs-flat``), the partition groups
come out up to 36.3 ps more optimistic in setup at SS, 62.4 ps at FF and
16.0 ps in hold at FF. The top's ports differ by 33.9 ps of hold at FF,
which is the port reference: the views read ``pay_*`` at +55.6 ps (the
ECO's 50 ps requirement and its 5 ps margin) and ``llr_*`` at +13.0 ps,
against +21.7 and +46.9 ps flat.

``make ir-map`` drew the top's maps from this run's sign-off. The worst
pins are ``clkbuf_5_27_0_clk_top`` for VDD (1.297%) and
``clkbuf_leaf_316_clk_top`` for VSS (1.680%, as sign-off), both in the
west column.
