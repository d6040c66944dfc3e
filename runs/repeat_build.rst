Repeated builds (repeat_build)
==============================

A rebuild of release 1.0 must give release 1.0's layout, or the hand-off
cannot be traced to its commit. We built commit 34fc637, whose layout
scripts are those of fcc8edb, several times on this machine at the pinned
thread counts (``THREADS=8``, the processor's route on 8) and compared the
builds stage by stage with ``make repeat-check`` (netlists and GDS as bytes,
databases as their DEF and global routes).

========  =================================================  ============================
build     conditions                                         stages
========  =================================================  ============================
A         clone ``detA``, started with B                     processor to GDS, top routed
B         clone ``detB``, same path length and environment   processor to GDS, top to CTS
C         longer clone and build paths, one more 70-character  processor to global route
          environment variable, ``LANG=C.UTF-8``
D         C library held to code without AVX, AVX2 and FMA     processor to CTS
          (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX``)
A2        A's folder, floorplan to CTS run again from another  processor to CTS
          clone under another make, beside other work
========  =================================================  ============================

Processor
---------

A and B gave the same bytes for the synthesized netlist, the floorplan,
placement, scan and clock-tree databases, the final netlist and DEF, the GDS
and all four views (LEF and SS, TT, FF Liberty). From the global route on,
their databases differ in a few thousand bytes while DEF, global routes and
every instance's preferred access points are the same: the router's pin
access on 8 threads numbers its access points in the order its threads
finish (97 of 197,204 access points had other numbers). The final SPEF
differed only in its ``*DATE`` line. The flow's final report of A read
setup +10.7 ps and hold +6.7 ps, as the release's sign-off did.

C matched A up to the global route, and D matched B up to the clock tree.
A2 matched up to placement, but its clock-tree database had two cells
mirrored the other way:

::

    <     - hold7629 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 40500 98550 ) S ;
    >     - hold7629 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 40500 98550 ) FS ;
    <     - input546 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 40446 98280 ) N ;
    >     - input546 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 40446 98280 ) FN ;

Top
---

A and B read the same processor views. Their top netlists, floorplan,
placement and scan databases were the same bytes. At the clock tree one cell
was mirrored the other way (``hold12614``, N against FN). Both differences
are orientation only and come from ``optimize_mirroring``, whose ties of
equal wire length follow the session's memory layout. Three fresh sessions
that only read B's clock-tree database and ran the pass gave the same result
(5,022 cells mirrored), so the ties depend on what the stage did before.

A's chain list of the top differs from B's in the order of ``u_proc0``'s
flops. That build read the processor's chain file while A2 was rewriting it
in the same folder, so it is not a variation of the flow, but A's top chain
list is unusable for scan shift.

Fixes
-----

Commit c29d28a leaves ``optimize_mirroring`` out of the placement, scan
and clock-tree stages of both levels, and the final stage writes the SPEF
with an empty ``*DATE``. In the placed processor of
A2 the pass had shortened the wire length by 1.0% (310,176 to 307,042 um
HPWL). Without it, build E of c29d28a came out at global route with
412,002 um of routed wire against A's 414,330 um, setup -1.2 ps and hold
+11.3 ps (A: +0.2 and +11.1 ps).

Builds E and F of c29d28a (F with a longer path and a 5,000-character
environment variable) gave the same placement, scan and clock-tree layouts,
but their global routes differ in two gated clock nets
(``g_staging[0].u_staging/g_entry[0].entry_clk_1`` and ``_2``, 101 guides).
A global route run again on F's clock-tree database gave F's routes
exactly, so the router repeats itself on one input. The inputs differ in
the numbering of the two clock-gate clones that the clock-tree stage adds
(``u_icg_1`` is instance 2510 in F and 2815 in E). New objects take freed
numbers, and the order of the free list follows the order in which earlier
repairs deleted cells. That order is not fixed, and the databases of the
scan stage already differ in it. E and F were stopped in detailed routing.

Not done
--------

- The numbering of new objects is not removed as a source of variation, so
  two builds of c29d28a are not yet shown to give the same GDS. Possible
  fixes are to create the clones so that they take no freed numbers, or to
  rebuild each stage's database from its DEF, which numbers every object
  afresh. Neither was tried.
- The top was not compared at its global route after the fix.
- Only this machine was used. Another CPU of the same family was stood in
  for by D only.
