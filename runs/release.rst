Release run (release)
=====================

Both levels were built from an empty build folder on a fresh machine, from a
clean checkout at commit 6bf5b0c, and signed off in the order that
``make signoff`` now follows:

1. ``make backend-proc THREADS=8 ROUTE_THREADS=8``, then at once
   ``make backend-top THREADS=8`` (``TOP_ROUTE_THREADS`` 6), chained on the
   first make's exit status;
2. ``signoff run signoff/ldpc_processor.toml -j 4`` beside the top's back
   end;
3. once the top was built, ``make -k -j 3 signoff-top signoff-layout
   handoff`` (the top's sign-off run on 6 jobs, scan shift of both levels,
   floorplan and utilization checks, hand-off views);
4. ``make flat-timing-func flat-timing-shift clock-check``, then
   ``make view-vs-flat`` and ``make ir-map``.

The steps were started by hand, one after the other, since the
``signoff`` target that runs them in this order was committed (279682a)
while step 1 was running. The commits between 6bf5b0c and the record
change no input of a stage: the ``signoff`` target, the comparison of
views against flat timing, the IR maps and the pictures' shared ramp
(which gives the same congestion picture byte for byte).

Back end
--------

The machine ran nothing else during step 1 but a CI run of 11 min in the
processor's detailed route and the scripts' self-test in the top's, and the
processor's make took 1 h 25 min, against 2 h 50 min on a loaded machine
(run backend_proc_rebuild). The top's make took 2 h 18 min. The processor came out identical to that run: the
same final figures, the same ECO (313 cells, 1,543 nets touched, 60,520
nets routed again) and a picture identical byte for byte.

================  ===============  ===============
stage             processor (s)    top (s)
================  ===============  ===============
floorplan         39               45
placement         197              167
scan              64               59
clock tree        320              355
global route      689              251
detailed route    1,751            3,245
ECO               1,675            3,918
final stage       140              153
================  ===============  ===============

Router peaks (resident, as the router reports it): processor 20.4 GB in
its route and 22.2 GB in its ECO on 8 threads; top 33.4 GB in its route
and 37.3 GB in its ECO on 6 threads. The swap file was not needed.

Top, stage by stage
-------------------

============================================  ============================
figure                                        value
============================================  ============================
placement setup WNS (SS, estimate)            +90.1 ps, 71 slew/load misses
cells after placement / after the tree        29,519 / 39,695
scan chains 0 to 7 / chain 8                  9,884 and 9,885 / 549 flops
setup / hold after the tree (estimate)        +22.9 / +18.2 ps
global route                                  0 overflow
detailed route                                1 marker after 30 passes
routed, before the ECO (flow's extraction)    setup +24.5 ps, hold FF
                                              +10.3 ps, 22 slew misses
ECO                                           15 buffers on 13 nets, 24
                                              nets touched, all 41,908
                                              signal nets routed again
after the ECO (flow's extraction)             setup +7.1 ps, hold FF
                                              +12.3 ps, 25 slew misses,
                                              1 marker
============================================  ============================

The one marker is the same in the route and in the ECO's fresh route: M3
spacing between ``scan_en_l0_5`` and ``VSS`` at (13.14, 17.79) um, in the
west column among the entry's ``wr_rounded`` flops.

The ECO made the slew misses worse (22 to 25) and took 17 ps of setup,
since it routes every net afresh, so its repair, made on the old wires'
extraction, meets other wires after it. The 25 pins over 320 ps at SS fall
into two kinds:

- 16 loads of one net, ``u_entry/net3307``, a ``BUFx10`` that placement
  repair inserted, driving 34 loads over 41 x 67 um: 322.8 to 373.4 ps. The
  ECO's repair did not see it over its margin on the wires before the ECO.
- 9 ends of 9 broadcast and scan-enable hops of 202 to 210 um between two
  gaps, each driven by a ``BUFx16f``: 329.5 to 365.6 ps. The ECO leaves nets
  that span more than half a partition to the route, since a second
  repeater beside the first was credited by the estimate and not by the
  route (third pass).

Clocks of the routed top (flow's extraction): ``clk`` at the registers
705.7 to 879.1 ps at SS (skew 173.5 ps), the partitions' clock pins 26.6 ps
apart at FF and 28.7 ps at SS; ``pclk`` 207.1 to 330.8 ps at SS.

Sign-off
--------

The processor's run (36 min on 4 jobs, beside the top's route) ends with
SIGNOFF PASS: 29 passed, not applicable frozen, antenna, rebuilt, levels
and faults. Setup +10.7 ps at SS, hold +6.7 ps at FF, IR 0.354%
(2.477 mV), power 36.65 mW, clock skew 60.9 ps, 0 DRC, LVS clean.

The top's run (6 jobs, 80 min, most of it in DRC) ends::

    SIGNOFF FAIL ldpc_decoder (not signed off): 20 passed; failed: equiv, rtl,
    ir, slack, clocks, record; open: routing, drc, lvs, electrical; not
    applicable: frozen, antenna, rebuilt, faults

``ir``, ``slack`` and ``clocks`` failed only because their pending rows
were still there: nothing failed under them, and the rows are now taken
out. What the run measured:

==============  =============================================================
check           result
==============  =============================================================
slack           met in every mode and corner: setup +7.1 ps at SS, hold
                +12.3 ps at FF (third pass: -1.6 ps setup)
clocks          met: skew 88.6 ps, clock slew 40.9 ps (third pass: one
                ``pclk`` pin at 72 ps)
ir              met: 1.692% (11.847 mV) on the worse rail against 2.4%
                (third pass: 2.82%)
power           309.56 mW, of which 293.2 mW in the partitions' macro
                figures
electrical      25 pins over 320 ps at SS, worst 373.4 ps (third pass: 50)
routing         1 marker in the router's report, 17,279 in sign-off's routing
                check (Corner_Spacing on M2 to M7, Min_Area on M2 to M4,
                mostly in the west column); the rim short of the third pass
                is gone
lvs             not traced: 8 partition cells differ between the GDS and the
                database (u_proc4 to u_proc7, the R180 row, are not at their
                places in the GDS), and 9 M2 wires of the database are
                missing from the GDS
drc             67 of 68 rule groups fail, among them front-end rules (ACTIVE,
                GATE, FIN) in the west column and at x = -4.5 um, outside the
                die, where the R180 partitions stand in the stream
equiv           every register, output, clock and reset proved equal to the
                synthesized netlist; 32 partition inputs differ, the 8
                ``scan_in`` pins of each of ``u_proc0`` to ``u_proc3``
rtl             28 registers of ``u_exit.u_unsat`` differ from the RTL, and
                11 of its registers have no partner there; the same 32
                ``scan_in`` pins
record          cell area 7,082.1 um2 and power 309.56 mW against the third
                pass's 6,927.3 um2 and 316.88 mW
goals           8.9989 Gb/s of payload, 0.5624 Gb/s a lane
==============  =============================================================

The front-end faults and the failed trace point at the top's stream, not at
the routed database: the four partitions placed R180 are not where the
database has them, and the west column's faults and the one outside the die
lie where a partition shifted by its own size down and to the left would
overlap them. The stream bore this out: KLayout had placed the partition's empty
``FOREIGN`` cell with the DEF location as its origin, so each R180
instance stood a whole partition down and to the left (``u_proc7``'s
outline from x = -139.08 um). ``flow/lib/gds.py`` now moves each partition
so that its outline starts at its DEF location, and stops on a DEF with
another number of partitions (seen once on purpose, with 7 expected). The
top was streamed again from the release run's database with it, the four
R180 instances moved and nothing else, and sign-off's LVS alone on that
stream (``--only lvs``, 6 min) passes 6 of 7 items: every cell in place, 0
shorts, 0 opens on 41,974 nets, every port labelled. It fails on 9 M2
wires of the database missing from the GDS, all in the west column; the
stream's log has 10 warnings of the DEF reader joining short path segments
on M2, a likely cause not yet verified. DRC alone on the corrected stream
(``--only drc``, 12 jobs, 24 min) passes the front-end rules and fails 4
groups, all on the top's routing in the west column: V1.M2.EN.2 (49,233),
M3.S.6 (1,329), M2.S.6 (212) and V1.S.3 (26), beside the same 9 missing M2
wires. They lie where sign-off's routing check finds its corner-spacing
faults. The routing check's 17,279 faults against the router's 1
marker were not diagnosed.

The processor's run was repeated with ``--release`` (4 jobs, 28 min):
SIGNOFF PASS, 29 passed, the same figures. The top's ``--release`` run was
not made, since the top's ordinary run already fails.

IR maps (``make ir-map``, from the two sign-off runs): the top's worst VDD
pin is ``clkbuf_5_26_0_clk_top`` at (43.2, 109.35) um, 8.638 mV (1.234%),
and its worst VSS pin ``clkbuf_5_9_0_clk_top`` at (31.43, 22.68) um,
11.847 mV (1.692%), both clock buffers in the west column, against the
top's 2.4%. The processor's worst pins are 1.889 mV (0.270%) on VDD and
2.477 mV (0.354%) on VSS. The sum of the worse rail is 1.692% + 0.354% =
2.05% against 3%.

Scripts
-------

Scan shift: the processor's 8 chains (8,741 flops) and the top's 9 chains
(79,628 flops, the processor's chains inside) return their patterns. The
floorplan and utilization checks pass (SLVT 0.24% in the processor, 0.46%
of the top's 39,710 logic cells).

Flat timing (``make flat-timing-func flat-timing-shift``, both levels
from the sign-off runs' netlists and extractions, the processor's in every
instance): ``shift`` meets every group at SS and FF. ``func`` misses setup
at SS on ``rst_n`` of ``u_proc2`` by 21.6 ps and of ``u_proc5`` by
17.3 ps; every other group is met, ``scan_*`` now by +310.5 ps (third pass:
-14.4 ps), and hold at FF by +11.9 ps at worst (``hin_*`` of ``u_proc0``).

==========  ========  =======  ========  =======
group       setup SS  hold SS  setup FF  hold FF
==========  ========  =======  ========  =======
``hin_*``   +199.7    +133.7   +427.4    +11.9
``hout_*``  +199.7    +31.8    +427.4    +41.7
cfg_word    +119.0    +198.3   +503.8    +51.7
rst_n       -21.6     +267.4   +418.0    +84.9
``scan_*``  +310.5    +76.2    +547.8    +36.1
``llr_*``   +77.5     +92.3    +229.1    +54.4
``pay_*``   +324.8    +95.9    +456.3    +15.4
``apb_*``   +4727.3   +55.3    +5082.7   +22.9
==========  ========  =======  ========  =======

Worst over the eight instances, ``func``, slack in ps.

View against flat (``make view-vs-flat``): read with the partition's
Liberty views, as the top's own sign-off reads them, the same netlists and
extraction give ``rst_n`` +7.1 ps where flat timing gives -21.6 ps. On one
instance the views read up to 52.3 ps more setup slack at SS (``hin_*``),
75.5 ps at FF and 23.9 ps more hold at FF than flat timing; on the top's own
ports (``llr_*``, ``pay_*``) the difference runs both ways, -36.5 to
+36.4 ps. The views are optimistic on every partition group, as diagnosed
in the closure runs: ``write_timing_model`` leaves out the 5% derates and
times the checks at the writing session's slews. The correction of the
views' generation is not made.

The clock check passes: 79,774 clock pins clocked, 9 hops measured. ``clk``
reaches the top's flops at 705.7 to 879.1 ps at SS and the partitions'
flops at 693.5 to 886.9 ps; the entry-to-``u_proc0`` hop has -3.3 to
+30.4 ps of skew at SS and +38.2 to +62.1 ps at FF.

The floorplan check of the routed top first failed on its scan rule: it
excepted only the reset synchronizers' stages, while the top's flow keeps
every synchronizer stage (``*_sync``) off the chains as a plain flop, so
the 12 stages of the clock-domain crossings counted as missing scan flops.
The check now takes the flow's list of excluded stages as well and passes
(9,700 scan flops, 18 synchronizer stages excepted); its top self-test
passes all 18 cases, the plain-flop case among them.

Hand-off: ``make handoff`` built and checked 14 views in
``build/handoff``.
