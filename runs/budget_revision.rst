Revised port budgets and both levels rebuilt (backend_proc_revised, top_backend third and fourth pass)
======================================================================================================

The first flat timing of both routed levels gave each port group's slack
(the "before" column of the budget record in the constraint notes). Every
hop met setup with 252 ps or more to spare, and the thinnest hold was the
entry's hop into ``u_proc0`` at +1.3 ps at FF. The budgets were revised
once: the setup share stays at 0.60, and every partition input now has a
``-min`` of -20 ps, so that each partition holds its inputs 20 ps past the
mean clock arrival on its own. The processor was rebuilt with that set and
the top was rebuilt on its views. Both ran at 8 threads.

Processor (backend_proc_revised)
--------------------------------

Synthesis gave the same netlist as the frozen run, byte for byte, so the
floorplan and placement are those of backend_proc_frozen. Hold repair then
had the new margin on the 288 input ports.

=================  ========  =======================================================
stage              time (s)  result
=================  ========  =======================================================
placement          173       setup +14.2 ps at SS, ideal clocks (as frozen)
scan               53        8 chains of 1,092 and 1,093 flip-flops
clock tree         258       setup +2.7 ps, hold +4.0 ps (as frozen)
global route       494       setup +0.2 ps, hold +11.1 ps, 59,592 cells (frozen: 59,273)
detailed route     1,415     0 violations
ECO                1,459     setup +5.1 ps, hold +3.0 ps before; 275 hold buffers
final              128       setup +7.9 ps at SS, hold +8.1 ps at FF, 59,867 cells
=================  ========  =======================================================

The whole ``signoff run`` on the rebuilt processor (signoff_proc_revised)
passed::

    SIGNOFF PASS ldpc_processor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... power_mw=37.683 period_ns=0.889 setup_slack_ns=0.0079 hold_slack_ns=0.008118 ...

Macro power is 17.39 mW for the eight macros and the static drop 0.355%,
as before. Its figures stay within 2% of the recorded ones, so the record
was not renewed. The scan shift of the final netlist passed (8 chains).

The abstract of the routed processor now gives each M6 supply strap as 18
overlapping pieces, for the top's IR analysis (see the flow notes). Its
outline, signal pins and obstructions are those of the routed block, and the
LEF written from the detailed-route database was identical to the one from
the final database, so the top started from views written from
``5_2_route.odb`` while the ECO ran, as in the second pass.

Top, third pass
---------------

The top was rebuilt from synthesis on those views, with these changes, each
from a finding of the second pass:

- The floorplan, placement and every later stage read the routed
  abstract, so the database keeps the LEF that sign-off reads. The second
  pass kept the placed abstract, whose obstructions differ (the macros
  check, and four LVS shorts into the partitions).
- The via stacks from the rails to the M7 straps are cut at a pitch of
  0.34 um across the strap (36,076 V6 spacing faults before).
- Signal wires take the platform's estimate instead of M6 and M7, and
  ``repair_design`` keeps 20% of slew and capacitance in hand, the repair
  after the tree 20 ps of setup. The second pass had read -105.8 ps routed
  where the tree's estimate was +41 ps.
- Clock sinks more than 50 um from their leaf buffer get a buffer of their
  own (the ``pclk`` reset synchronizer at the west edge).
- The partition's supply straps come in pieces (see the processor above).

=================  ========  =======================================================
stage              time (s)  result
=================  ========  =======================================================
floorplan          54        as before
placement          180       setup +85.7 ps at SS, ideal clocks, 61 slew and load misses
scan               42        9 chains, 79,628 flip-flops
clock tree         340       setup -47.4 ps on a scan input, hold +18.0 ps; 1,110
                             clock gate clones, 5 far-sink buffers
global route       239       no overflow; spine's fullest gcell at 100%
detailed route     2,203     2 markers after 30 passes, peak 45.9 GB
final              145       setup -1.6 ps at SS, hold +1.2 ps at SS and +3.7 ps at FF
=================  ========  =======================================================

The estimate after the tree now read worse than the routed result: its
worst path, the scan input of an entry flop fed from the station in gap 3,
was -47.4 ps there and met once routed. The entry's own paths met with 26 ps
or more at the tree and after routing.

The whole ``signoff run`` on this top (signoff_top_third)::

    SIGNOFF FAIL ldpc_decoder (not signed off): 21 passed; failed: macros, record; open: routing, ir, drc, lvs, slack, clocks, electrical

``macros`` failed only because its pending row was no longer needed, and
``record`` because setup moved from -105.8 to -1.6 ps. The row was removed,
the record renewed (``--only slack --record``), and the whole run repeated::

    SIGNOFF OPEN ldpc_decoder (not signed off): 23 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The figures before and after:

=====================  ======================  ======================
item                   second pass             third pass
=====================  ======================  ======================
setup at SS            -105.8 ps (31 ends)     -1.6 ps (2 ends)
hold                   +11.0 ps                +0.67 ps
slew over 320 ps       545 pins                50 pins
clock slew over 60 ps  2 pins, 105.7 ps        1 pin, 72.0 ps
routing markers        11                      2
DRC (beyond stock)     36,108                  2
LVS                    4 shorts                1 short
IR drop VDD, VSS       4.26%, 4.10%            2.62%, 2.82%
macros                 12 differences          pass
gate-level bench       stops at time 0         pass
power                  316.9 mW                317.7 mW
=====================  ======================  ======================

The IR drop is now worst at the clock trunk's buffers in gap 1 beside the
spine (18.4 mV on VDD at ``clk_top_return_gap1``), whose rails reach the M7
straps through stacks of two cuts a layer at the 0.34 um pitch. The
partitions' terminals read 4.5 mV, against 29.8 mV with whole straps. The
one short is ``hout_data[13]`` on M6, which the router ran in the 1.08 um
rim at the west side of ``u_proc7`` that the abstract's obstructions leave
open, into the end of one of its VDD straps. The slew misses are repeaters
of the configuration broadcast, whose nets run 200 um from one gap to the
next, and select nets in the entry at up to 368 ps. The setup miss is the
station chain's scan hop from gap 3 to gap 1, timed in ``func``.

The scan shift through all nine chains of the final netlist passed, and flat
timing of both levels (the "after" column of the budget record) met every
functional group, with -14.4 ps on ``u_proc0``'s scan inputs in ``func``.
The clock check across both levels passed on the sign-off netlists::

    PASS clock check: every one of 79774 clock pins (128 of banks) clocked, 9 hops measured

=========================  ======================  ======================
clock figure               second pass             third pass
=========================  ======================  ======================
``clk`` arrival at SS      675 to 881 ps           679 to 869 ps
skew on the hops           -52 to +50 ps           -37.2 to +32.3 ps
=========================  ======================  ======================

The widest hop skews are ``u_proc7`` into the exit at FF (-37.2 ps, the exit
early) and the entry into ``u_proc0`` at SS (-35.1 ps).

Top, fourth and fifth pass (stopped)
------------------------------------

A fourth pass kept 35% of slew in hand, cut the stacks at 0.08 um and
buffered clock sinks beyond 30 um. After the tree its estimate read
-121.5 ps on the same scan hop and -60.7 ps on three more, and the detailed
route stood at 71 markers after its tenth pass, against 27 in the third.
The extra repeaters crowd the column, so the pass was stopped and its
settings were not kept.

A fifth pass went back to 20% of slew in hand and kept the stacks at
0.08 um and the far-sink buffers at 30 um (26 of them), and blocked M2 to M6
over the partitions' east and west rims, against the short of the third
pass. After the tree it read -39.8 ps on the scan hop, but its detailed
route stood at 54 markers after 14 passes (third pass: 2 after 10), and it
was stopped too. The change that both stopped passes share is the stacks'
pitch: at 0.08 um every via layer of a stack under an M7 strap has six or
seven cuts, against two at 0.34 um, over every rail of the column. That is
the likely cause of the markers, but it was not tried apart, and the IR drop
of either pass was not measured. The third pass stays the top's result.

Still open
----------

Each item below is in the pending list with its figure. None was tried
beyond what this record states.

- IR drop at the clock trunk's buffers in gap 1 (2.62% and 2.82%). Denser
  stacks broke detailed routing. Spreading the trunk's buffers along the gap,
  or more M7 straps over the gaps alone, are the next things to try.
- The short in the rim of ``u_proc7``. The fifth pass blocked the rims, but
  it stopped before its route was judged.
- 50 pins over the slew limit. The broadcast's nets between gaps need a
  stronger driver or a route on M7, and the entry's select nets a repair on
  routed parasitics, which the top still has no working stage for.
- Setup -1.6 ps on the station chain's scan hop across two gaps, and
  -14.4 ps in flat timing on ``u_proc0``'s scan inputs from the west edge.
  Both are scan paths timed in ``func``.
- Clock slew of 72 ps at ``u_cdc/u_core_reset_pclk_sync/rst_n_reg``, a
  ``pclk`` sink that the far-sink step did not buffer. Its distance from its
  leaf buffer was not measured.
