Layout of the APB ready repair (pready_repair)
==============================================

The repair of ``presetn`` during a commit (run rtl_repair, RTL 1a0a387)
held ``apb_pready`` at 0 from the APB reset until the pending commit was
acknowledged and the configuration registers cleared, and for one cycle
after the clear. A commit waits for no frame start in the chain and no
beat waiting at the entry, so the port stalled for as long as the source
kept sending: until its first pause, a whole frame at most. A core reset
that fell just after a ``presetn`` release made the same wait with no
commit pending. The ``pclk`` side clears ``commit_req`` on the core reset
while its two-stage copy of the core's acknowledge still reads 1, so
``pending`` read 1 for two ``pclk`` cycles and the APB reset set
``clear_owed``.

RTL 92234fd takes ``apb_pready`` from the synchronized APB reset alone.
While ``clear_owed`` is set, reads of ``FRAME_LEN``, ``LLR_SCALE``,
``OFFSET`` and ``SHIFT`` return the reset values, and the registers keep
what the core is broadcasting. No write reaches them meanwhile, since
``BUSY`` stays 1 until the automatic commit. The stale ``pending`` after a
core reset is left as it is: it delays the clear by up to three ``pclk``
cycles and the automatic commit must wait for the acknowledge to settle in
any case, and neither shows at a port now (top design notes, sections
Commit request and BUSY, Configuration clear).

Bench
-----

The APB monitor again requires ``apb_pready`` 1 in every access phase
once the ``pclk`` logic is out of reset, and two runs were added
(Tenino-LDPC verification, section Runs). On the top RTL before the
repair (49c5d71), ``make bench-rtl`` with the new bench:

::

    commit_presetn  FAIL   1.905 s
    BENCH FAIL at 572.300 ns: apb_pready is 0 in an access phase of STATUS (no wait states allowed)
    presetn_busy    FAIL   2.768 s
    BENCH FAIL at 1862.300 ns: apb_pready is 0 in an access phase of STATUS (no wait states allowed)
    BENCH FAIL at 11822.300 ns: APB access to STATUS never completed
    presetn_core_reset FAIL   0.806 s
    BENCH FAIL at 563.300 ns: rst_n 0.3 ns after presetn rose: a read started during presetn
      completed at pclk edge 5 after the release, expected 3

In ``presetn_core_reset`` the points at 0.3, 1.5, 2.8 and 4.2 ns completed
at edge 5 and the point at 5.5 ns at edge 6. The point at 9.0 ns, after
the first ``pclk`` edge, passed before the repair as well. The other
thirteen runs passed. On 92234fd, with the bench of 9cfd156, all sixteen
pass in 12.2 s. In
``presetn_busy`` both reads through the reset complete at the third edge,
every configuration register reads its reset value while ``clear_owed``
is 1 (seen once by probing the register in a throwaway copy of the bench,
from 1,863 to 2,903 ns), and ``BUSY`` reads 0 1,428 ns after ``presetn``
falls with the source stopped. The sign-off tool's function checks on the
new bench (``signoff run --only lock,design,bench,coverage,mutants``)
passed: bench 16 of 16 items, coverage 100% of lines and 99.5% of
branches, mutants 100% (control 100%).

How it was run
--------------

The build ran in a fresh clone beside the project's folder, with its build
folder under ``/var/cache`` that still held run rtl_repair's databases. The
processor's stages compare their inputs' content, which had not changed, so
``make backend-proc`` (09:55 to 10:08) wrote only the processor's GDS and
views again from run rtl_repair's routed database. The top was rebuilt
from synthesis:

=============================================  ========  ===============
step                                           commit    time
=============================================  ========  ===============
``make synth-top THREADS=4``                   92234fd   10:08 to 10:09
``signoff run --release``, processor           92234fd   10:08 to 10:39
``make backend-top``                           92234fd   10:09 to 12:56
``signoff run --release``, top                 de6201f   12:56 to 13:49
``signoff-layout``, ``handoff``                de6201f   12:56 to 13:14
``handoff`` again                              de6201f   13:31 to 14:07
``signoff-timing``                             de6201f   13:03 to 13:19
=============================================  ========  ===============

a8fab47 and de6201f change only the bench, ``design.json`` and documents,
which no stage reads. The decoder's Liberty views in ``make handoff`` were
stopped at 13:13, since with three flat timing sessions (10.8 GB each)
beside them and the top's sign-off run, memory in use (sampled every 30 s)
reached 47.6 GB with 3.5 GB of swap. They were written again afterwards
(see Hand-off). ``.ci/run`` on a clean clone of 9cfd156 with an empty home
folder passed in 648 s, beside the hand-off views.

Top
---

Stages to the global route took 20 min. Global route gave setup -409.6 ps
and hold +16.2 ps, and +102.9 ps and -139.5 ps after the detoured and trunk
nets were routed again. The detailed route took 65 min on 6 threads (peak
32.0 GB) and ended with 0 violations. The ECO took 75 min in three rounds
on 12 threads (29, 25 and 19 min). Round 1 branched five hops:

::

    ECO: hop net4929, 331.5 ps, hands 2 partition pins to eco1_branch_1
    ECO: hop net4938, 329.2 ps, hands 1 partition pins to eco1_branch_2
    ECO: hop net4933, 339.4 ps, hands 1 partition pins to eco1_branch_3
    ECO: hop net4421, 361.3 ps, hands 2 partition pins to eco1_branch_4
    ECO: hop net4422, 324.4 ps, hands 2 partition pins to eco1_branch_5

From the ECO's summary, with its own extraction:

=======================  =========  =========  =========  =========
figure                   before 1   before 2   before 3   after
=======================  =========  =========  =========  =========
setup WNS SS (ps)        -17.1      42.7       45.3       51.5
hold WNS FF (ps)         9.4        10.5       10.5       10.5
hold WNS SS (ps)         10.3       10.7       10.9       10.9
slew violators           13         1          0          0
capacitance violators    0          0          0          0
instances                46,878     46,930     46,932     46,933
router markers           0          0          0          0
=======================  =========  =========  =========  =========

The final stage and GDS took 6 min. The final report read setup +51.5 ps
at SS and hold +10.5 ps at FF.

Sign-off
--------

The processor's run took 30 min:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_processor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of run rtl_repair, from the same database: setup
+10.9 ps at SS, hold +6.1 ps at FF, 36.47 mW.

The top's run took 53 min (DRC 3,147 s):

::

    PASS  drc          3 of 3 items passed, 3147 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================  ========================  ==========================
figure (sign-off)         run rtl_repair            run pready_repair
========================  ========================  ==========================
setup WNS, SS             +50.4 ps                  +51.5 ps
hold WNS, SS and FF       +9.9 ps, +10.0 ps         +10.9 ps, +10.4 ps
worst slew                310.3 ps                  315.4 ps
                          (``clk_trunk_gap1/A``)    (``clk_top_return_gap0/A``)
clock slew                44.6 ps                   42.4 ps
IR drop, VDD and VSS      1.101%, 1.673%            1.092%, 1.880% (limit 2.4%)
power                     308.04 mW                 307.98 mW
cells after synthesis     30,146                    30,301
DRC, LVS, routing         clean                     clean
mutants (all, control)    100%, 100%                100% (30 of 30), 100%
coverage                  100% lines, 99.5%         100% lines, 99.5% branches
========================  ========================  ==========================

The IR drops of the two levels add up to 2.22% on VSS (0.343% + 1.880%)
against the 3% of the specification. The worst slew moved to the far end
of the clock trunk's return hop in the first column gap, 4.6 ps under the
limit. The record check found every figure within 2% of the recorded
ones, so the record was not written again.

Scripts
-------

- flat timing: passed in ``func`` and ``shift`` at SS and FF. Whole design
  in ``func``: setup +10.9 ps at SS, hold +3.3 ps at FF (both inside a
  partition); in ``shift``: setup +396.9 ps at SS, hold +3.3 ps at FF. Per
  clock in ``func``: ``clk`` +10.9 and +3.3 ps, ``pclk`` +733.2 and
  +18.0 ps;
- clock check: every one of 79,777 clock pins clocked (one fewer than in
  run rtl_repair, the removed ``clear_owed_last``), 9 hops measured;
- scan shift: processor 8 chains, 8,741 flops; top 9 chains, 79,631 flops;
  each chain traced and shifted;
- floorplan check of both levels, utilization (processor 49.95% placed,
  53.8% routed; top 88.4%; SLVT 0.36% processor, 0.48% top).

Worst flat slack of each port group in ``func`` (setup at SS; hold the
worse of SS and FF), from ``flat_timing_func.txt``:

==========  ======================  ==========================
group       setup SS (ps)           hold (ps)
==========  ======================  ==========================
hin_*       +242.4 (``u_proc2``)    +61.0 (``u_proc0``, FF)
hout_*      +242.4 (``u_proc1``)    +10.1 (``u_proc7``, SS)
cfg_word    +111.9 (``u_proc5``)    +63.9 (``u_proc2``, FF)
rst_n       +103.7 (``u_proc2``)    +155.8 (``u_proc3``, FF)
scan_*      +343.1 (``u_proc2``)    +46.3 (``u_proc0``, FF)
llr_*       +103.3                  +32.7 (FF)
pay_*       +319.9                  +40.4 (FF)
apb_*       +4,761.0                +24.2 (FF)
==========  ======================  ==========================

Hand-off
--------

``make handoff`` was run again on the same build from 13:31 (8 threads),
after the top's sign-off run had written its parasitics and flat timing had
ended. It wrote the decoder's SS, TT and FF Liberty views in 36 min, and
the port check of both levels passed (571 and 219 port bits), so all 18
views of both levels stand in ``build/handoff``. The decoder views' own
comparison with flat timing of the same build
(``view_vs_flat_CORNER.txt``), view less flat, worst over the groups:

======  ===============  ===============
corner  setup (ps)       hold (ps)
======  ===============  ===============
SS      -8.8 (apb_*)     +30.9 (pay_*)
TT      -5.8 (apb_*)     +22.0 (pay_*)
FF      -4.1 (apb_*)     +16.3 (pay_*)
======  ===============  ===============

As in run rtl_repair, the decoder's views are optimistic in hold on the
payload outputs, now by up to 30.9 ps at SS. The setup rows of ``rst_n``
read 2.8 ps pessimistic at SS, against 30.0 ps in run rtl_repair.

Weakness found
--------------

The ECO's timing repair is meant to leave the branch nets of round 1
alone, and looks them up by the names given to ``insert_buffer``. That
command appends a number to the net name (``eco1_branch_net_112687``), so
the look-up finds nothing (``STA-0361 net 'eco1_branch_net_1' not found``)
and the nets are not protected. In this run the five branch nets kept
their 2 or 3 pins each in the final database, so the repair did not change
them. The flow was not changed.

Not run
-------

``make view-vs-flat`` and ``make ir-map`` were not run on this build, and
two builds of it were not compared.
