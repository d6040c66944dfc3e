Top closure runs
================

These runs took ``ldpc_decoder`` through the closure changes made after the
third pass's sign-off (signoff_top_third), each aimed at one of its open
items:

============================  ==============================================
open item of the third pass   change
============================  ==============================================
short at the partition rim    the processor's abstract obstructs M1 to M6
                              over its whole outline, and the top's view
                              check compares the obstructions with the
                              database
static IR drop in gap 1       M7 strap pairs every 10.562 um, a twentieth of
                              the column pitch, so that a pair stands at the
                              centre of every gap
slew on the broadcast nets    guides of nets spanning more than 150 um take
                              M6 first and never M2; placement repair keeps a
                              35% slew margin
clock slew at one ``pclk``    every register clock pin whose estimated slew
sink                          at SS is over 54 ps gets a ``BUFx12`` beside it
scan hops timed in ``func``   the top's flops are stitched by location, and
                              chains 0 to 7 start on the west column's flops
remaining misses              an ECO stage on the routed database
                              (``5_3_eco``)
============================  ==============================================

First try (stopped)
-------------------

The first try ran ``make backend-top`` on 8 threads with the views of the
routed processor of the run before (backend_proc_revised, abstract with the
full obstruction). It was stopped in its detailed route when the machine it
ran on was replaced, and none of its databases were kept.

========================================  ==================
figure                                    value
========================================  ==================
floorplan                                 41 s
placement setup WNS (SS, estimate)        +85.9 ps
cells after placement                     29,498
slow clock sinks buffered                 0
far clock sinks buffered                  2
setup WNS after the tree (SS, estimate)   +22.9 ps
hold WNS after the tree (FF, estimate)    +13.4 ps
cells after the tree                      39,763
``clk`` mean insertion / skew (SS)        725 / 143 ps
global route                              365 s, no overflow
spine guides                              3,147, 496 of them on M2
detailed route, markers after pass 7      34
detailed route, resident memory           41 GB on 8 threads
========================================  ==================

At 41 GB the route had pushed the rest of the machine into swap, so the top's
detailed route and ECO route were moved to 6 threads
(``TOP_ROUTE_THREADS``).

Second try
----------

The second try ran ``make backend-top THREADS=8`` from a clean build folder
at commit 17b712d, on the views of backend_proc_rebuild, while the
processor's sign-off run and a CI run shared the machine.

=========================================  ==================  ==================
figure                                     first try           second try
=========================================  ==================  ==================
placement                                                      335 s
placement setup WNS (SS, estimate)         +85.9 ps            +90.1 ps
slew, load and fanout misses at placement  71                  71
cells after placement                      29,498              29,519
scan chains 0 to 7 / chain 8                                   9,884 and 9,885 /
                                                               549 flops
clock tree                                                     831 s
far / slow clock sinks buffered            2 / 0               3 / 0
setup WNS after the tree (SS, estimate)    +22.9 ps            +22.9 ps
hold WNS after the tree (FF, estimate)     +13.4 ps            +18.2 ps
``clk`` mean insertion / skew (SS)         725 / 143 ps        723 / 168 ps
global route                               365 s, 0 overflow   749 s, 0 overflow
spine guides / on M2                       3,147 / 496         3,134 / 495
=========================================  ==================  ==================

After the tree, no register clock pin was left over the slow-sink estimate of
54 ps at SS. The view check read the routed processor's abstract with 571
signal pins and M1 to M6 obstructed over the outline::

    CHECK views: build/views/ldpc_processor.lef has the database's outline, 571 signal pins and M1 to M6 obstructed
    CHECK spine: the guides fit the spine's tracks, fullest row and layer at 100%

Global route used 86 to 89% of every layer from M2 to M7 without overflow.
Its timing, on CUGR's routes, reads -135.4 ps of setup and -338.1 ps of
hold, with the partitions' clock pins 884 ps late at SS against 475 ps after
the tree. The same gap between the global routes and the routed trunk was
seen in the third pass, where the routed top ended at -1.6 ps, so these
figures are not used to judge the pass.

The detailed route started at 14:16 on 6 threads. It read 14,997 markers
after its first pass, 3,357 after the second and 3,029 after the third, and
was still in its fourth pass when the work of this run was handed in, so
its database, the ECO stage, the final stage and the top's sign-off were not
reached. Not run on any top of this pass: extraction, sign-off, flat timing,
scan shift of the top, the clock check and IR drop. The open items of the
third pass therefore keep their figures.
