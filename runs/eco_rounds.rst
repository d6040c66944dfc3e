Top ECO in rounds (eco_rounds)
==============================

The release run's top (run release) failed sign-off on routing, DRC, LVS,
slew, equivalence and the RTL comparison. This pass found the causes in the
release databases and reports, changed the ECO stage, the top's stream and
the sign-off configuration, and rebuilt the top from the release run's
routed database (``5_2_route.odb``, which ``make`` keeps, since no input of
the stages before the ECO changed).

Causes
------

**Routing and DRC.** The release ECO extracted the routed top in the session
that then wrote ``5_3_eco.odb``. ``extract_parasitics`` rewrites the routed
wires without the router's patches, so the database lost them after the
router had reported one marker. Sign-off's routing check then read 17,279
faults, and the DRC deck 49,233 V1 enclosure faults:

::

    rules/Min_Area/M2        9582   clk at 1.233 73.485 um, ...
    rules/Corner_Spacing/M4  2596   clk_trunk_centre_net and column_cfg[31] ...
    rule/V1.M2.EN.2          49233  enclosure of V1 by M2 on one side : 5nm

The processor's ECO writes its database before any extraction and passes
both checks. The top's ECO now extracts in a session of its own
(``extract_top.tcl``) that never writes the database, and the round script
reads that session's SPEF.

**LVS.** The 9 M2 wires missing from the stream are the router's path tails:
a last segment 3 nm long with an extension of 0, inside the half-width
extension of the segment before, for example
``( 9120 * ) ( 9117 * 0 )``. KLayout's DEF reader joins such a tail into the
segment before ("Joining path ... because of short-edged begin or end
segments", 10 warnings), and the joined path ends at 9,117 with no extension,
so 6 nm of metal went missing. The top's stream now reads a copy of the DEF
without those tails (``def_tails.py``, 10 tails), which leaves the shapes
unchanged. LVS alone on the release database streamed that way
(``signoff run --only lvs``) found no short, no open and no wire missing.
The processor's DEF has 3 such tails that KLayout does not join, and its
stream is unchanged.

**Slew.** The release top had 25 pins over 320 ps. Nine were ends of
gap-to-gap hops, about 200 um on M6 (3,117 ohm and 51.4 fF for the hop into
``wire4369``, which read 333 ps at its end). The other 16 were loads of
``u_entry/net3307``, a BUFx10 from placement repair driving 34 loads over
41 x 67 um (58.8 fF, 124 ps of wire delay to the far loads, 371.5 ps).
The release ECO's ``repair_design`` buffered it on its placement estimate,
and the route read as before.

**Equivalence and RTL.** The 32 differing partition inputs are the
``scan_in`` pins of ``u_proc0`` to ``u_proc3``, which the stitch by location
feeds from the top's own flops. ``[[inserted]]`` ``ports`` accepts only
ports of the netlist, so the inputs are held at 0 instead, with ``scan_en``
(``hold = { scan_en = 0, "u_proc*/scan_in*" = 0 }``): in functional mode a
partition's scan inputs reach only scan multiplexers that ``scan_en = 0``
holds closed, and the scan shift simulation tests the chains through them.
The RTL comparison's 28 differing and 11 unmatched registers of ``u_unsat``
are the popcount arrays, whose bits synthesis names by their flat index
(``p2_count[0][0]`` to ``p2_count[1][127]`` for 64 words of 4 bits), so that
a name of the netlist points at another bit of the RTL. They are listed
under ``[[retimed]]``. With both settings, ``--only equiv`` and ``--only
rtl`` on the release database found no difference (they failed only on the
pending rows, since removed), and rtl left 8 of 31,648 compare points
(``p4_count``) resting on 20,000 random cycles, as its note says.

Run
---

``make build/ldpc_decoder/5_3_eco.odb THREADS=8`` (router on 6 threads,
``TOP_ROUTE_THREADS``), from the release run's ``5_2_route.odb``. The
stage ran in three rounds:

- Round 1 widened 26 hops, split the loads of 4 nets into 18 groups, and
  repaired 11 slew misses (7 buffers, 4 resizings) and 7 setup endpoints
  (5 Vt swaps). The router worked over the whole top for 52 min (peak
  25.1 GB, 6 threads) and left the route stage's marker (M3 spacing, ``scan_en_l0_5``
  to VSS at 13.14, 17.79 um).
- Round 2 mirrored ``u_entry/wr_rounded[24]_reg`` (MX to R180), the cell
  nearest to that marker, and added 2 buffers. The router took 44 min; the
  marker went, and three others came at a bend of the widened hop
  ``net5068`` (M6 Rect Only, at 62.05, 102.78 um, where the hop leaves the
  spine into gap 0).
- Round 3 took the wide rule off ``net5068`` and routed it again, in
  36 min, to no marker.

Round 1 was run before the markers step existed. The step acts from the
second round on, so the script as committed gives round 1 the same edits.
The session of round 1 then stopped with a Tcl error after writing its
database, because its script was edited while it ran (OpenROAD reads a
script as it goes). The remaining steps of the stage were run by hand with
the commands that ``make -n`` prints, and the stage's stamp was brought up
to date afterwards.

``reports/eco_summary.txt`` (the ECO's own extraction, both corners):

=========================  ==========  ==========  ==========  ==========
figure                     before 1    before 2    before 3    after
=========================  ==========  ==========  ==========  ==========
setup WNS SS (ps)          +24.5       +43.2       +44.9       +63.7
hold WNS FF (ps)           +10.3       +10.3       +10.3       +10.3
hold WNS SS (ps)           +27.7       +27.7       +27.4       +27.4
slew violators             22          5           5           5
capacitance violators      0           0           0           0
instances                  46,669      46,692      46,694      46,694
router markers             1           1           3           0
=========================  ==========  ==========  ==========  ==========

The load groups took the entry's select nets under the limit, and no load
of ``u_entry/net3307`` is among the misses any more. The five misses left
are all ends of widened hops. The wide rule needs five M6 tracks, and the
spine's fullest row is at 100% of its tracks, so the router took the wide
hops mostly onto M2 (72 to 148 um of each) and M4, where they read worse
than on M6 before:

=====================  ============  ============  ============
pin                    net           before (ps)   after (ps)
=====================  ============  ============  ============
``load_slew4463/A``    ``net4540``   322.8         375.9
``wire4469/A``         ``net4541``   322.1         373.8
``wire4391/A``         ``net5108``   304.2         373.1
``wire4466/A``         ``net4543``   319.6         358.9
``wire4407/A``         ``net5100``   276.6         347.9
=====================  ============  ============  ============

Before is the ECO's own extraction of the release route, after is the same
extraction after round 1.

This is the third attempt at the hops' slew, after the M6 guides of the
third pass and the BUFx16f repeaters of the release run, and it failed. What
limits it is the spine: it is 12 um high at most and carries no rows, so a
200 um hop can only be made faster with more metal, and the spine has no
tracks to spare on M6.

Sign-off
--------

``make backend-top THREADS=8`` then gave the final stage, the stream (3
path tails dropped), the bump feed points and the picture. The final
stage's summary counts 1 router violation because it read the release run's
``eco_drc.rpt``; the stage now copies the last round's report there (it is
empty: no marker).

``signoff run signoff/ldpc_decoder.toml -j 8 --record`` (about 30 min,
the DRC deck most of it), beside ``make -k -j 2 signoff-layout handoff``, then
``make signoff-timing``:

===============  =========================================================
check            result
===============  =========================================================
slack            pass: setup +63.7 ps at SS, hold +10.3 ps at FF
clocks           pass: clock skew 89.3 ps, clock slew 39.1 ps at TT
equiv, rtl       pass (rtl: 8 compare points on random cycles)
routing          open: 1 M6 metal spacing fault, ``net5068`` and the widened
                 ``net5097`` at (205.332, 107.760) um; "nets with a
                 non-default rule were held to the LEF's spacing"
drc              open: rule groups pass (0 faults on 396 of 1,980 windows);
                 fails only on the wire missing from the stream
lvs              fail: 1 M2 wire missing from the stream, at (13.111,
                 199.755) um
electrical       open: 5 slew misses, see above
levels           fail: the processor's stream had been written again (the
                 GDS merge's change of the previous pass), so no run of the
                 processor had judged it
record           renewed (``--record``)
all others       pass
===============  =========================================================

The missing wire came from ``def_tails.py`` itself: it also dropped tails
that begin a path (``NEW M2 ( 13110 199755 ) ( 13113 * 0 )``), which left a
lone point that KLayout drops. It now keeps those (12daa4b), and found no
other tail in this DEF. The top was streamed again, and ``--only lvs`` and
``--only drc`` on that stream passed. The processor's sign-off run on its
rewritten stream gave SIGNOFF PASS (29 checks, 16 figures within the
record). The top's levels, power, IR, LVS and record checks were then run
again on the new stream (``--only levels,power,ir,lvs,record --record``).

Scripts: scan shift of both levels, floorplan check, utilization, clock
check (79,774 clock pins, 9 hops) and flat timing of both modes pass. Flat
timing's worst groups at SS setup and FF hold:

=========  ===========  ==========
group      setup SS     hold FF
=========  ===========  ==========
rst_n      +64.3        +87.8
cfg_word   +116.6       +59.0
hin_*      +205.8       +14.9
hout_*     +205.8       +38.8
scan_*     +306.2       +36.5
llr_*      +75.8        +56.7
pay_*      +326.0       +15.5
apb_*      +4,726.8     +21.6
=========  ===========  ==========

Over the whole design flat timing reads +10.7 ps of setup at SS (inside a
partition) and +3.5 ps of hold at FF. ``rst_n`` of ``u_proc2`` gained
85.9 ps from the ECO's 50 ps setup margin.

Not done in this pass: the top's ``--release`` run, the views'
generation, the CTS script merge, a test for the top's surviving mutant
(``ldpc_unsat.sv`` line 143), and a single ``make signoff`` from a clean
checkout with the three ECO rounds.
