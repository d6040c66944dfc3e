Processor from the frozen RTL (backend_proc_frozen)
===================================================

The processor was rebuilt from synthesis with the RTL at 9a96f45, which has
the frame-start rule, at 8 threads. The scripts were those of 66f33d9, which
put the M5 straps every 2.7 um instead of 5.4 um and raised the slew margin
of the repair at global route from 10% to 25%.

Stages
------

=================  ========  =======================================================
stage              time (s)  result
=================  ========  =======================================================
synthesis                    53,432 cells, 8,741 flip-flops
floorplan          53        die 200.448 x 101.250 um, 49.8%
placement                    setup +14.2 ps at SS, ideal clocks
scan               73        8 chains of 1,092 and 1,093 flip-flops
clock tree         372       setup +2.7 ps, hold +4.0 ps
global route       948       setup +5.3 ps, hold +10.6 ps
detailed route     2,016     0 violations
final              171       setup +8.9 ps at SS, hold +0.8 ps at FF, 12 slew misses
=================  ========  =======================================================

Sign-off of the routed block
----------------------------

The whole ``signoff run`` on that database failed on one check besides the
rows that the rebuild had settled (gatesim, rtl and ir, whose pending rows
were then removed)::

    FAIL  electrical   11 of 13 items passed, 707 s
            fail slew/func/FF: 12 pins over; worst g_type[1].g_delay[2].u_inv/u_shift/_1040_/B 0.3297 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 709 s
    PASS  ir           drop/VDD 0.26657 % (at most 0.6), drop/VSS 0.35057 %

The twelve pins are the loads of one select net in an inverse realigner's
rotator. The global routes read it under the limit even with the 25% margin,
and the extracted wires read 10 ps over, at FF only. Hold passed at
+0.8 ps at FF, which flat timing at the top would take below zero, since a
block's hold reads 4 to 6 ps worse there.

==============================  ===================  ==================
figure                          before (frozen RTL)  earlier processor
==============================  ===================  ==================
setup at SS                     +8.9 ps              +16.5 ps
hold at FF                      +0.8 ps              +6.1 ps
IR drop, VDD / VSS              0.27% / 0.35%        1.06% / 1.00%
power (macros)                  37.6 mW (17.4 mW)    37.4 mW (17.5 mW)
clock latency, skew             260 ps, 61 ps        263 ps, 44 ps
cells after synthesis           53,432               52,223
utilization after routing       53.5%                53.5%
==============================  ===================  ==================

ECO
---

An ECO stage (``flow/lib/eco.tcl``) now follows detailed routing. It
extracts the routed block, repairs slew and capacitance with a 10% margin
and hold up to 10 ps, legalizes, updates the global routes and routes
again. The first attempt kept the wires of the nets that the repair had not
touched, and the detailed router took them for obstacles::

    Completing 50% with 726164 violations.

It was stopped there. The stage now removes every signal wire and keeps the
global routes as guides, so the block is routed afresh after the repair.

The second attempt found the slew miss still there: ``repair_design``
reported the net (``RSZ-0034 Found 1 slew violations``) and left it as it
was. Its driver, a ``BUFx10``, switches in 32 ps, and the routed wires bring
340 ps to the far loads::

    60  102.4   32.2   25.0  351.9 ^ .../u_shift/place4304/Y (BUFx10_ASAP7_75t_L)
     1    1.3   56.0  135.4  487.3 v .../u_shift/_1040_/Y (OAI21x1_ASAP7_75t_L)

The third attempt (10ddf63) gives a net that still misses the slew limit
less 10% a second ``BUFx10`` for the farther half of its loads, at their
centre. It split that one net, added 188 hold buffers for 113 endpoints,
and routed clean in 2,858 s on 7 threads.

=====================================  ==============  ==============
figure (flow's extraction)             before the ECO  after the ECO
=====================================  ==============  ==============
setup at SS                            +8.9 ps         +8.0 ps
hold at FF                             +0.8 ps         +7.8 ps
slew, capacitance, fanout misses       12              0
cells                                  59,273          59,462
router violations                      0               0
=====================================  ==============  ==============

Sign-off of the ECO (signoff_proc_frozen)
-----------------------------------------

The whole ``signoff run`` with ``--record`` passed every check but
``record``, which failed only on its own pending row. With the row removed,
the next whole run gave::

    SIGNOFF PASS ldpc_processor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=============================  ==========================================
figure                         value
=============================  ==========================================
setup, every mode              +8.0 ps at SS (func), +3,659 ps in shift
hold, every mode               +9.3 ps at FF, +16.8 ps at TT, +26.2 ps at SS
clock latency, skew            260 ps, 61 ps; port registers within 21 ps
clock slew                     41.8 ps at TT (60 allowed)
power                          37.6 mW, of which macros 17.4 mW
IR drop                        0.35% (VSS), 0.27% (VDD), 0.6% allowed
DRC, LVS                       0 markers of judged rules, clean
coverage                       100% of lines, 98.9% of branches
mutants                        27 of 30, control 18 of 20
=============================  ==========================================

The macro power is 1.4 mW above the 8 x 2 mW that the specification
assumes. Where the rest comes from in the register file's view was not
analysed.

The scan-shift simulation (``make scan-shift-proc``) on the final netlist
traced the 8 chains (8,741 flip-flops) and shifted 128 bits through each::

    SHIFT chain 0: length 1092, parity 0, on clk, 128 bits compared, all right
    SHIFT PASS: 8 chains return their pattern after their length

The routed processor's SLVT share is 0.39% (231 of 59,462 cells,
``make utilization-proc-final``).
