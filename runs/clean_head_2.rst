Clean rebuild of 1a36551 (clean_head_2)
=======================================

Two builds of commit 1a36551 outside this project, each one ``make signoff``
from a clean checkout, failed the top's slew limit at one pin, which the
signed-off build of run pready_repair had met:

::

    ldpc_decoder:electrical:slew/func/SS: 1 pins over; worst wire4361/A 0.3685 ns (at most 0.32)
    ldpc_decoder:electrical:slew/func/TT: 1 pins over; worst wire4361/A 0.3564 ns (at most 0.32)
    ldpc_decoder:electrical:slew/func/FF: 1 pins over; worst wire4361/A 0.3515 ns (at most 0.32)

We repeated that build here: ``make signoff`` with its defaults (THREADS=8,
the top's route on 6 threads and its ECO route on 12) in a clean clone of
1a36551, with an empty build folder under ``/var/cache``. Run pready_repair
had synthesized the top on 4 threads and run the steps as separate makes.

How it ran
----------

===================================  ===============  =====================
step                                 time             result
===================================  ===============  =====================
processor, synthesis to views        05:09 to 07:23   0 router markers
processor ``signoff run --release``  07:23 to 08:03   SIGNOFF PASS, 29 passed
top, synthesis to global route       07:23 to 07:50   0 overflow
top, detailed route                  07:50 to 09:14   0 violations, 35.1 GB
top, ECO round 1                     09:14 to 09:18   stopped, GRT-0116
===================================  ===============  =====================

The processor came out as in run rtl_repair: setup +10.9 ps at SS, hold
+6.1 ps at FF, 36.475 mW, record 16 of 16. Its stages took longer than
before (2 h 14 min) because bench and CI runs shared the machine.

The top's global route read setup -409.6 ps and hold +16.0 ps, as in run
pready_repair (-409.6 and +16.2 ps). The detailed route took 84 min against
65, and its extraction read differently:

=======================  ================  ================
figure (ECO extraction)  pready_repair     clean_head_2
                         before round 1    before round 1
=======================  ================  ================
setup WNS SS (ps)        -17.1             -22.0
hold WNS FF (ps)         +9.4              +1.3
hold WNS SS (ps)         +10.3             -18.9
slew violators           13                12
=======================  ================  ================

So the routed top is not repeatable from one machine to the next, and this
build is not the one that the two outside builds failed on. In it
``wire4361/A`` read 12.6 ps at the route. ``wire4361`` is the second of four
repeaters in column gap 1 that carry ``cfg_out[9]`` of ``u_cfg_station1``
towards station 2 (``wire4270``, ``wire4361``, ``wire4472``, ``wire4970``,
within 4 um of each other); its input net ``net4270`` is 6.2 um long. A slew
of 368 ps there needs that net or its driver to have changed in the ECO, and
the databases of the outside builds were not available to show which.

ECO round 1
-----------

The round branched six hops, split five load nets, inserted 8 buffers in
``repair_design``, mended setup (-22.0 to +52.2 ps) and inserted 108 hold
buffers for 104 endpoints (hold WNS -18.9 ps, most at ``u_exit``). The
incremental global route then stopped:

::

    ECO: 154 cells added, 293 nets touched
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: eco_top.tcl, 354 GRT-0116

``make signoff`` ended there with an error, after the processor's sign-off
run had passed. Commit 2860462 lets that route finish with congestion and
leaves it to the detailed route, whose markers the round counts and
sign-off judges.

ECO again at 2860462
--------------------

``make backend-top`` at 2860462 in the same build folder reused the top's
stages to the detailed route and ran the ECO from round 1. The round made
the same edits, and its incremental global route finished with a warning
(GRT-0115). Its detailed route met DRT-1231 once
(``u_entry/g_slot[4].word[41]_reg/D``) and ended with 0 markers in its
second attempt (27 min on 12 threads, 41 min for the round). The
extraction of round 2 reads:

=======================  ==============  =============
figure (ECO extraction)  before round 1  after round 1
=======================  ==============  =============
setup WNS SS (ps)        -22.0           +43.3
hold WNS FF (ps)         +1.3            +12.2
hold WNS SS (ps)         -18.9           +15.3
slew violators           12              0
instances                46,878          47,032
router markers           0               0
=======================  ==============  =============

``wire4361/A`` read 12.8 ps after round 1. The build went on at 24ff2a6
from round 2 (run eco_verdict).

Not run
-------

ECO rounds 2 and 3, the top's sign-off, flat timing, the clock check, scan
shift, the layout scripts and ``make handoff`` did not run at 2860462; run
eco_verdict ran them on this build at 24ff2a6.
