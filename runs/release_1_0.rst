Release run 1.0 (release_1_0)
=============================

Both levels were built by ``make signoff THREADS=8 ROUTE_THREADS=8`` in a
fresh clone whose build folder was empty when the make started (run
clean_head, at 6b77df7), with an empty ``HOME``. That session ended while
the top was in its detailed route, and the same command was started again
in the same clone and build folder in the next session, three times, at
b19e43a, 1cc718d and c3c79f6. ``make`` redoes a stage when the content of
its inputs changes, so the processor's stages and the top's up to its
global route are those of run clean_head. Between 6b77df7 and c3c79f6 only
the documents, the run records, ``runs/signoff.csv``, the pending list and
the top's ECO stage (``eco_top.tcl`` and its rule in ``backend_top.mk``)
changed.

The ECO stopped twice
---------------------

The make at b19e43a routed the top in 60 min on 6 threads (peak 32.6 GB,
0 violations) and stopped in the first ECO round:

::

    ECO: 85 nets to route again
    [ERROR DRT-1231] Pin u_exit/work_shift\[247\]_reg/SE does not have access point
    Error: eco_top.tcl, 483 DRT-1231

The router met a pin without an access point three minutes into the
round's route, on a scan-enable net (``scan_en_l0_143``) that the round had
not touched. Why that pin lost its access points was not traced.

1cc718d caught the error, destroyed the wires of the pin's net and called
``detailed_route`` again in the same session. The second call went past the
pin, but reported 1,674 markers in every one of its 30 passes, the count at
which the first call had stopped, so the router had kept the failed
route's state. The make was stopped before the round wrote its database.

c3c79f6 writes the pin's net to ``eco_access_1.txt`` and exits with status
3, and make runs the round again in a new session, in which that net loses
its wires with the round's own nets. The round's edits are the same in
every attempt. The second attempt routed clean:

::

    ECO: u_exit/work_shift\[247\]_reg/SE has no access point, net scan_en_l0_143 loses its wires in the next attempt
    ECO: 86 nets to route again
    [INFO DRT-0267] cpu time = 02:06:15, elapsed time = 00:17:38, memory = 18479.48 (MB), peak = 20866.56 (MB)

The same commits correct the crowded-loads step. It passed each group's
pins to ``get_pins`` as one Tcl list, in which bracketed names are quoted
and matched nothing (STA-0363, then RSZ-3015), so the groups of scan-enable
pins in ``u_exit/u_payload`` and the column stations had no buffer in runs
eco_rounds and hop_tracks and in the first attempt here. The pins are now
looked up one by one, and no STA-0363 is left in the rounds' logs.

ECO figures
-----------

The ECO took 57 min, with the failed first attempt of round 1 (11 min).
From its summary report, with the ECO's own extraction:

=======================  =========  =========  =========  =========
figure                   before 1   before 2   before 3   after
=======================  =========  =========  =========  =========
setup WNS SS (ps)        -11.6      37.7       52.8       52.8
hold WNS FF (ps)         6.1        5.8        5.8        5.8
hold WNS SS (ps)         26.3       25.9       26.0       26.0
slew violators           25         2          2          2
capacitance violators    0          0          0          0
instances                46,715     46,765     46,765     46,765
router markers           0          0          0          0
=======================  =========  =========  =========  =========

Round 1 cleared 85 nets beside 24 hops near the limit, held 272 M6
tracks, split the loads of 5 nets and added 50 cells. Rounds 2 and 3
found the same five hops near the limit and no net left beside them.
Round 2 routed 5 touched nets again, and round 3 touched none.

The two slew misses are on hops that keep their wires. ``net4525``, which
runs from ``wire4525`` in one gap to ``wire4483`` in the next, about 202 um,
was laid on M2 by the route stage and reads 322.9 ps at its far end against
the 320 ps limit. ``net5068`` (315.7 ps) runs about 100 um on M4 and
100 um on M6. In run hop_tracks every hop ran on M6, and the worst read
287.7 ps. The ECO keeps a hop's own wires, so nothing after the route
stage moves a hop off M2. The wire lengths were read from the ECO's
database by a scratch script that decodes each wire's path.

The final stage read setup +52.8 ps at SS and hold +5.8 ps at FF, 2 slew
violations and 0 router violations.

Sign-off
--------

``make signoff`` ran each level's sign-off run, and ``signoff run
--release`` ran beside it at each level with its own ``--out``, from the
project's folder on the same build (the processor's at b19e43a, whose
processor inputs equal c3c79f6's; the top's at c3c79f6).

::

    SIGNOFF PASS ldpc_processor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  electrical   7 of 13 items passed, 342 s
            fail slew/func/SS: 2 pins over; worst clk_trunk_gap1/A 0.3433 ns (at most 0.32), wire4483/A 0.3229 ns (at most 0.32)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL ldpc_decoder (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The runs of ``make signoff`` gave the same verdicts (28 passed at the
processor and 28 at the top, the lock check being N/A in the clone).

========================  ================  ================
figure (sign-off)         processor         top
========================  ================  ================
setup WNS, SS             +10.7 ps          +52.8 ps
hold WNS, FF              +6.7 ps           +5.8 ps
worst slew                met               343.3 ps (2 pins over)
clock skew                60.9 ps           104.9 ps
clock latency             260.1 ps          799.7 ps
IR drop, worst rail       0.354%            1.680% (2.03% in sum)
power                     36.65 mW          309.65 mW
DRC, LVS, routing         clean             clean
mutants (all, control)    93.3%, 95.0%      96.7%, 100%
========================  ================  ================

The trunk's net from ``clk_trunk_gap0`` to ``clk_trunk_gap1`` runs 210 um on
M6 with no non-default rule. In sign-off's extraction it carries 57.5 fF, of
which 48.4 fF is coupling, against 51.9 and 42.7 fF in run hop_tracks,
where it passed. The ECO's hop step took only signal nets, so the tracks
beside the trunk were neither cleared nor held. Commit 57c0aa0 counts the
trunk's gap-to-gap nets as hops. Its first round, run on this build's
routed database in a second clone, found ``clk_trunk_gap0_net`` at 343.0 ps
and ``clk_trunk_centre_net`` at 314.0 ps among 26 hops near the limit,
cleared 93 nets beside them and routed with 0 markers. Its sign-off had not
run when this record was written.

Scripts
-------

Scan shift passed at both levels (8 chains and 8,741 flops in the
processor, 9 chains and 79,628 flops in the top, each returning its pattern
after its length), and so did the floorplan and utilization checks (top
SLVT 0.49%, processor 0.24%). ``make handoff`` wrote every view.
Flat timing (``make signoff-timing``, both netlists and each instance's
SPEF from the sign-off runs) failed in both modes on one group:

::

    FAIL flat timing: func, negative slack: pay_* hold FF -4.7 ps
    FAIL flat timing: shift, negative slack: pay_* hold FF -4.7 ps

Every partition group of every instance met setup and hold at SS and FF
(the table is in the constraint notes, section Budget record). Over the
whole design ``func`` reads +10.7 ps of setup at SS. The top's own sign-off
read +5.8 ps of hold at FF over the whole top on the same databases. On the
worst payload path itself the difference is 47 ps. Timed alone in ``sta``
in run flat_reference, ``pay_data[15]`` read +42.4 ps with the views and
-4.6 ps flat, and the flat timing script above reports the same miss as
-4.7 ps. The cause was not traced in this run (see run flat_reference). The clock check
had not finished when this record was written.

Not run: ``make view-vs-flat`` and ``make ir-map`` on this build.
