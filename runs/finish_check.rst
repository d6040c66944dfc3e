Final stage and GDS with the shared scripts (finish_check)
==========================================================

The final stage and the GDS script of both levels were merged into one set
of steps (``finish_common.tcl`` and ``gds.py``), and the processor's summary
now takes the worst path over all groups. We ran the new scripts on copies
of the routed databases of the current build and compared the results with
that build's own. Both final stages ran with ``THREADS=4``, in OpenROAD
with the environment that the make rules give.

Processor
---------

The old scripts were first run once more on the same copy of
``5_3_eco.odb``, and gave the build's DEF and summary again, so the stage is
repeatable. The new scripts then gave:

=======================  ================================================
result                   against the build
=======================  ================================================
``6_final.odb``          identical, byte for byte
``6_final.def``          identical apart from the header lines
``6_final.v``, SPEF      identical (SPEF apart from its date)
final reports            summary, timing, area and wire length identical
``6_final.gds``          130 cells, 592,982 shapes, the same per layer
=======================  ================================================

The summary reads as before::

    setup  SS slack  7.9 ps
    hold   SS slack  27.5 ps
    setup  FF slack  133.1 ps
    hold   FF slack  8.1 ps

A session on the final database listed one path group (``clk``) at each
corner, so sorting the groups' worst paths cannot change the processor's
figures today.

Top
---

The top was run on a copy of ``5_2_route.odb`` with the partition views it
was routed with. The view check now also compares the partition's
obstructions, which that database predates, so the run used a scratch copy
of the check without that comparison, outside the repository.

=======================  ================================================
result                   against the build
=======================  ================================================
``6_final.odb``          identical, byte for byte
``6_final.def``          identical apart from the header lines
``6_final.v``, SPEF      identical (SPEF apart from its date)
final reports            timing, clocks and wire length identical
``6_final.gds``          157 cells, 1,096,731 shapes, the same per layer
summary                  two changes, below
=======================  ================================================

=======================================  ===============  ==============
summary line                             before           after
=======================================  ===============  ==============
slew, capacitance and fanout violations  (not reported)   50
cells, taps                              18,698.0 um2     7,260.3 um2
utilization                              94.4 %           88.4 %
=======================================  ===============  ==============

The old top summary took the area after fill, so its cells and taps
included the filler. Both levels now take it before fill. The 50 slew,
capacitance and fanout violators were not in the top's summary before. They
match the 50 pins over the slew limit at SS that the top's sign-off already
reports, which stay open.

The stream with the partitions as LEF abstracts (``6_final_abstract.gds``)
failed with the old script as well as the new one (``gds: ERROR
ldpc_processor has no layout``): the partition's LEF names a ``FOREIGN``
cell, for which KLayout makes an empty cell. The script now reads the LEF's
shapes in that case, and the stream was written with 110 cells and the
partition's outline, pins and labels in all eight instances.

Self-tests
----------

``make backend-selftest`` ran on a copy of the processor's ``4_1_scan.odb``
and passed, with the GDS case failing as expected. Of
``make backend-top-selftest`` only the GDS case was run (it fails as
expected on a kit library given as the partition's stream). Its Tcl part
was not run, since the routed top of this build fails the view check's
obstruction comparison on its clean input, and the part is unchanged.
