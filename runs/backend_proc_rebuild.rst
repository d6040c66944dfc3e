Processor rebuild (backend_proc_rebuild)
========================================

The processor was rebuilt from a clean build folder at commit 17b712d with
``make backend-proc THREADS=8 ROUTE_THREADS=8``, from synthesis to GDS, views
and picture. It is the first build of the processor with the shared final
stage, the timing-view abstract that obstructs M1 to M6 over the whole
outline, and the register-file Liberty without its leakage. The RTL and the
processor's own stage scripts up to the ECO are those of
backend_proc_revised.

The whole make took 2 h 50 min of wall time, with a peak resident set of
23.2 GB (``/usr/bin/time -v``), in the ECO's detailed route.

=====================  ==========  ==================================
stage                  time (s)    result
=====================  ==========  ==================================
floorplan              108
placement              438
scan                   109         8,741 flops on 8 chains
clock tree             680         setup +2.7 ps, hold +4.0 ps (estimate)
global route           1,360       setup +0.2 ps, hold +11.1 ps (estimate)
detailed route         3,200       no violation, 47.5 min on 8 threads,
                                   router peak 20.0 GB
ECO                    3,677       313 cells added (hold buffers),
                                   1,543 nets touched, all 60,520
                                   signal nets routed again in 52.7 min,
                                   router peak 22.7 GB
final stage            269
views                  19 to 67    one session a corner
=====================  ==========  ==================================

The ECO found 194 hold endpoints on the routed block's own extraction, where
hold read +2.8 ps before it. The final stage reads, with the flow's
extraction:

==========================  =====================  =====================
figure                      backend_proc_revised   backend_proc_rebuild
==========================  =====================  =====================
setup WNS at SS (ps)        +7.9                   +10.7
hold WNS at FF (ps)         +8.1                   +6.7
hold WNS at SS (ps)                                +28.2
slew, load, fanout misses   0                      0
router markers              0                      0
utilization                 53.7%                  53.8%
==========================  =====================  =====================

Routed wire: M2 95.3 mm, M3 158.8 mm, M4 91.2 mm, M5 41.4 mm, M6 33.9 mm.

Sign-off (signoff_proc_rebuild)
-------------------------------

The whole ``signoff run`` on this database, on 4 jobs, took 48.7 min while
the top's back end shared the machine. Every check passed but ``record``,
whose power figure was still that of the run before the register file's
view lost its leakage (37.566 mW recorded, 36.649 mW measured)::

    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 36.649, recorded as 37.566 (within 0.751)
    SIGNOFF FAIL ldpc_processor (not signed off): 28 passed; failed: record

The power figure was then recorded by ``signoff run --only power --record``
(36.649 mW), and the whole run was not repeated after that.

======================  =================
figure                  value
======================  =================
setup WNS at SS         +10.7 ps (func)
hold WNS at FF          +6.7 ps
clock skew / latency    60.9 / 260.1 ps
static IR drop          0.354% (2.48 mV)
power                   36.65 mW, of which 16.36 mW in the macros
mutants caught          100%
lines / branches        100% / 98.9%
DRC / LVS               0 / clean
======================  =================

``make scan-shift-proc`` on the final netlist then traced and shifted all 8
chains (8,741 flops).
