Held tracks beside the hops (hop_tracks)
========================================

Run eco_rounds left the top with 5 slew misses at the ends of gap-to-gap
hops and 1 M6 spacing fault beside a widened hop. Both came from the wide
rule that its first ECO round gave 26 hops. This pass replaced the wide rule
with cleared and held M6 tracks beside the hops, and rebuilt the top's ECO
stage from the release run's routed database (``5_2_route.odb``, whose
inputs are unchanged).

Cause
-----

In the release route every hop runs about 200 um on M6, with no M2 and
little M4 (``net4574``: 201.6 um of M6, 5.1 um of M3, 9.2 um of M7). The
driver's own output slew is small (14 ps behind a ``BUFx16f``), so the far
end's slew is the wire's. Its resistance is the M6 run plus the M3 and M5
drops in the gaps, 2,850 to 4,644 ohm. Three quarters of its capacitance is
coupling, mostly to the wires on the M6 tracks either side, which the
spine's guides fill (other hops, handoff nets and the tie nets of unused
``cfg_word`` bits). From the release route's extraction:

=============  ============  ============  ===========  ===========
net            total (fF)    coupling      R (ohm)      far end (ps)
=============  ============  ============  ===========  ===========
``net4574``    57.9          48.8          2,850        360.7
``net4549``    56.1          42.3          3,867        339.4
``net5076``    51.6          39.9          3,553        345.6
``net5086``    52.8          38.6          4,194        341.3
``net4540``    54.8          40.5          3,224        322.8
=============  ============  ============  ===========  ===========

The wide rule of run eco_rounds cut the resistance where the router found
five free M6 tracks. Where it did not, the hop went onto M2 and M4 and read
worse (``load_slew4463/A`` 322.8 to 375.9 ps), and one narrow net was routed
at 0.032 um beside a wide one, which sign-off holds to the 0.072 um spacing
of a wide wire.

Fix
---

``eco_top.tcl`` no longer widens any net. It finds the hops near the limit
(pins spanning more than 150 um, not tie nets, worst load within 40 ps of
320 ps) before the repair, and before the route it reads every M6 wire and
via in the spine from the database:

- each net with a wire on a track beside a hop near the limit, along the
  hop's runs of 10 um or more, loses its wire and is routed again, unless it
  is another hop;
- obstructions of the M6 width hold both tracks beside every hop wherever
  no remaining wire or via lies within 0.1 um, while the router works, and
  are removed before the database is written.

The hops keep their wires, so their resistance is unchanged and only the
coupling falls. The markers step of later rounds keeps its mirroring of the
nearest cell and loses its wide-rule branch. The rounds' router now runs on
8 threads (``TOP_ECO_ROUTE_THREADS``), since an ECO round peaked at 25 GB on
6.

Before the real run the round-1 script was run once without its detailed
route on ``5_2_route.odb``: 18 hops near the limit, 79 nets beside them,
290 obstructions beside 66 hops.

Run
---

``make build/ldpc_decoder/5_3_eco.odb THREADS=8``, then ``make backend-top
THREADS=8``, with the scripts of commit 31d40f2, on a machine shared only
with scratch analyses on 3 to 4 cores. The stage took 89 min for three
rounds:

==========  ======  ==========  ============  =============  ========
round       hops    nets        obstructions  route (min)    markers
            near    cleared                                   after
==========  ======  ==========  ============  =============  ========
1           18      79          290           26.2           1
2           1       0           290           23.5           0
3           1       0           290           18.4           0
==========  ======  ==========  ============  =============  ========

Peak memory was 20.6 GB. Round 1 also split the entry's crowded select nets
into load groups and repaired, as before. Round 2 mirrored
``u_entry/wr_rounded[24]_reg`` for the route stage's marker, which went.

``reports/eco_summary.txt``:

=========================  ==========  ==========  ==========  ==========
figure                     before 1    before 2    before 3    after
=========================  ==========  ==========  ==========  ==========
setup WNS SS (ps)          +24.5       +43.2       +44.9       +63.7
hold WNS FF (ps)           +10.3       +10.3       +10.3       +10.3
hold WNS SS (ps)           +27.7       +23.3       +23.0       +23.0
slew violators             22          0           0           0
capacitance violators      0           0           0           0
instances                  46,669      46,692      46,694      46,694
router markers             1           1           0           0
=========================  ==========  ==========  ==========  ==========

The hops near the limit, at their far ends (before: the release route;
after: the ECO's last extraction):

=============  ===============================  ==========  ==========  =============
net            far end                          before      after       coupling (fF)
=============  ===============================  ==========  ==========  =============
``net4574``    ``wire4508/A``                   360.7       185.6       48.8 to 19.1
``net5076``    ``cfg_out[18]_reg/D``            345.6       279.8       39.9 to 27.5
``net5086``    ``place3951/A``                  341.3       268.7       38.6 to 26.6
``net4549``    ``wire4506/A``                   339.4       217.8       42.3 to 20.0
``net5072``    ``cfg_out[19]_reg/D``            333.9       268.8       36.5 to 24.3
``net4540``    ``load_slew4463/A``              322.8       217.8       40.5 to 15.3
``net4541``    ``wire4469/A``                   322.1       287.7       38.1 to 30.4
``net4543``    ``wire4466/A``                   319.6       245.1       32.6 to 16.0
``net5068``    ``wire4365/A``                   308.0       250.0       36.1 to 27.1
``net5119``    ``wire4369/A``                   306.3       195.6       37.8 to 20.1
=============  ===============================  ==========  ==========  =============

The coupling figures are from the extraction after round 1. ``net4541`` is
the worst hop left, at 287.7 ps, with a neighbour that is another hop.

Sign-off
--------

``signoff run signoff/ldpc_decoder.toml -j 8 --record`` (38 min), beside
``make -k -j 2 signoff-layout handoff``. Every check passed. Electrical and
routing failed only on their pending rows ("nothing fails under the pending
row ldpc_decoder:electrical: remove the row"), so both rows were removed
and the whole run was made again:

::

    PASS  electrical   14 of 14 items passed, 400 s
    PASS  routing      7 of 7 items passed, 598 s
    PASS  drc          3 of 3 items passed, 2283 s
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===============  =========================================================
check            result
===============  =========================================================
slack            setup +63.7 ps at SS, hold +10.3 ps at FF (func); shift
                 +388.8 and +10.3 ps
electrical       0 pins over; worst slew 311.6 ps at ``u_entry/_09665_/Y``
                 (SS), worst load 16.99 of 23.04 fF
routing          0 rule faults, 0 shorts, 0 of 41,982 nets open
drc              0 faults on 396 of 1,980 windows; 0 wires missing from the
                 stream
lvs              0 shorts, 0 of 41,984 nets open
clocks           skew 89.3 ps, slew 39.1 ps at TT, port skew 15.0 ps
                 (``clk``) and 77.1 ps (``pclk``) at SS
ir               1.692% VSS, 1.235% VDD (2.4% allowed)
power            309.56 mW, 293.20 mW of it in the eight partitions
===============  =========================================================

Scripts: scan shift of both levels, floorplan check and utilization
(SLVT 0.48% of the top's logic cells) passed beside the run, and ``make
handoff`` built the views from the new databases. ``make signoff-timing``
then passed: flat timing meets every group of every instance in ``func``
and ``shift`` at SS and FF (whole design +10.7 ps setup at SS, +3.5 ps hold
at FF, ``rst_n`` into ``u_proc2`` +72.5 ps), and the clock check found all
79,774 clock pins clocked.

``signoff run signoff/ldpc_decoder.toml --release -j 8`` (its own
``--out``, 42 min) compared the record too:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not done in this pass: a whole ``make signoff`` from a clean checkout of
this commit, which release 1.0 of both levels signed off needs.
