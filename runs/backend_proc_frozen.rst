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
