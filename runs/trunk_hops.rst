Clock trunk as a hop (trunk_hops)
=================================

Run release_1_0 failed the top's slew limit on the clock trunk's net into
``clk_trunk_gap1`` (343.3 ps at SS), whose 210 um on M6 carried 48.4 of its
57.5 fF as coupling. Commit 57c0aa0 counts the trunk's gap-to-gap nets as
hops in the ECO, so that the M6 tracks beside them are cleared and held
while the round routes. This run put that change through the ECO and
sign-off.

The run used a second clone at 57c0aa0, with a copy of run release_1_0's
build folder. The processor's stages and the top's up to its detailed
route are therefore those of run release_1_0, and ``make backend-top``
redid the ECO and every top stage after it (``THREADS=8``).

ECO
---

Round 1 found 26 hops near the limit, the two trunk nets among them:

::

    ECO: hop clk_trunk_gap0_net, 343.0 ps
    ECO: hop clk_trunk_centre_net, 314.0 ps
    ECO: 93 nets beside 26 hops near the limit are routed again
    ECO: u_exit/work_shift\[247\]_reg/SE has no access point, net scan_en_l0_143 loses its wires in the next attempt

The round stopped on the same pin without an access point as in run
release_1_0 and routed clean in its second attempt.

=======================  =========  =========  =========  =========
figure                   before 1   before 2   before 3   after
=======================  =========  =========  =========  =========
setup WNS SS (ps)        -11.6      37.7       52.8       52.8
hold WNS FF (ps)         6.1        5.8        5.8        5.8
slew violators           25         0          0          0
instances                46,715     46,765     46,765     46,765
router markers           0          0          0          0
=======================  =========  =========  =========  =========

Sign-off
--------

``make signoff-top`` ran a plain ``signoff run``, in which DRC alone took 48 min:

::

    PASS  electrical   13 of 13 items passed, 192 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ldpc_processor: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 16.434, recorded as 309.56 (within 6.19)
    SIGNOFF FAIL ldpc_decoder (not signed off): 27 passed; failed: levels, record

The slew limit is met. The worst pin is again the far end of the hop that
the route stage laid on M2, ``wire4483/A``, at 319.994 ps, 0.006 ps inside
the limit. Its net, ``net4525``, runs 202.0 um on M2 and 12.5 um on M3 (read
from the final database by a scratch script), so clearing M6 tracks does
nothing for it, and its margin is an accident of its neighbours on M2.

The two failures have one cause. In the second clone every source file was
newer than the copied build, so make streamed the processor's GDS again,
and the stream carried new dates in 780 bytes. The processor's sign-off
run, copied with the build, had judged the older file, so the levels check
found no run for this GDS and the top's power left out the eight
partitions (16.43 mW against 309.56 mW recorded). Commit ea99c74 writes
the stream without dates, and two runs on the processor's routed DEF now
give identical files.

Scripts
-------

Flat timing passed in both modes, and the clock check passed (79,774 clock
pins, 9 hops measured):

::

    PASS flat timing: func, every group met at SS, FF
    PASS flat timing: shift, every group met at SS, FF

The payload outputs met hold at FF by +8.7 ps, against -4.7 ps in run
release_1_0, although the ECO changed nothing near them. The cause is the
ports' reference pin, which moves with the clock trunk (see run
flat_reference). Over the whole design flat timing read +10.7 ps of setup
at SS and +3.3 ps of hold at FF, the latter inside a partition.
