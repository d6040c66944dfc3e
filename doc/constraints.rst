Constraint notes
================

Tenino-LDPC is timed at two levels. The partition ``ldpc_processor`` is
closed on its own and placed eight times in the top ``ldpc_decoder``, which
reads it through its Liberty views. Each level is signed off in two modes,
``func`` and ``shift``, from the constraint files below. Times in the SDC
files are in ps and capacitances in fF, as the ASAP7 libraries use them.

=================================  ==============================================
file                               use
=================================  ==============================================
``ldpc_decoder_func.sdc``          top, functional mode, also the top's flow
``ldpc_decoder_shift.sdc``         top, scan shift
``ldpc_processor.sdc``             partition, both modes, all eight instances
=================================  ==============================================

We keep one partition file because its port budget is a share of the clock
period and must move in step in both modes. The file reads the mode from
``SIGNOFF_MODE``, which signoff sets for each mode, and takes ``func`` when
the variable is absent, as in the implementation flow. Any other value stops
the read with an error.

Clocks
------

==========  ==========  ==========  ===============================================
clock       ``func``    ``shift``   source
==========  ==========  ==========  ===============================================
``clk``     889 ps      10 ns       port ``clk``, both levels
``pclk``    10 ns       10 ns       port ``pclk``, top only, asynchronous to ``clk``
==========  ==========  ==========  ===============================================

Every clock has 25 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The register file ``fakeregfile_128x64``
has only a typical view, so its cell delays are derated by 10% instead. The
top holds no register file of its own and carries no such derate.

The top reads the partition through ``ldpc_processor_SS.lib``,
``ldpc_processor_TT.lib`` and ``ldpc_processor_FF.lib``, each written in a
session with only its own corner loaded. With all three present the
partition needs no extra derate at the top. Read through a single view, it
would need 10% like the register file.

Clock gates are ICG cells and belong to their master clock. No generated
clock is declared.

Modes
-----

``scan_en`` is held by case analysis, at 0 in ``func`` and at 1 in
``shift``, so it never keeps one value in every mode. The reset inputs are
never held.

The implementation flow reads the ``func`` files. Case analysis on
``scan_en`` does not remove the setup and hold checks at the scan inputs of
the SDFH flip-flops, so the flow still repairs hold on the shift paths. On
the placed partition, the ``SI`` pins we sampled (about 200) had timed hold
paths in ``func``.

The timing views of both levels are written with ``SDC_NO_CLOCK_DRIVER=1``,
which drops the driving cell on the clock ports (``clk``, and ``pclk`` at
the top). Note that ``write_timing_model`` counts the clock driver into
every arc, and the next level would then read hold about 25 ps better than
it is. Sign-off leaves the variable unset, and with it unset both sets give
every input the same driver as before.
``write_timing_model`` also ignores the session's derates and writes
scalar checks, so the partition's views stage sets each setup and hold
value again from the derated timer, as a table over data and clock slew,
and writes the clock-to-output arcs again over clock slew and load (see
Where the views are optimistic). The decoder's views keep scalar checks,
set again from the derated timer.

Drivers and loads
-----------------

Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_R``, and
every output is loaded with 5 fF. These are the specification's values at
the top, and we apply the same at the partition.

Port budgets
------------

External delays count from the mean clock arrival at the registers
(``at_mean_arrival``), so they follow the clock tree once it is built. The
``-min`` of every output and of every input of the top is 0. The
partition's inputs carry a ``-min`` of -20 ps (see Revision).

Top
~~~

=========================================  =========  =======  ========  ========
ports                                      clock      kind     ``-max``  ``-min``
=========================================  =========  =======  ========  ========
``llr_*``, ``scan_in[7:0]``                ``clk``    input    400 ps    0
``pay_*``, ``scan_out[7:0]``               ``clk``    output   355 ps    0
``apb_*`` inputs, ``scan_in[8]``           ``pclk``   input    4.5 ns    0
``apb_*`` outputs, ``scan_out[8]``         ``pclk``   output   4.5 ns    0
``rst_n``, ``presetn``                     none       input    none      none
``scan_en``                                none       input    none      none
=========================================  =========  =======  ========  ========

``rst_n`` and ``presetn`` are asynchronous and are bounded by an exception
instead, and ``scan_en`` is held by case analysis.

The LLR, payload and APB budgets are the specification's, which binds them
in ``func`` only. We keep the same figures in ``shift``, which leaves that
mode easier for setup and equal for hold.

The specification gives the scan ports no budget. Chains 0 to 7 run through
the processors and end on ``clk`` flip-flops, and chain 8 holds the ``pclk``
flip-flops, so each scan port takes the budget of the functional ports of
its own clock. Scan ports carry no function in ``func``, but we time them
there too, so that none reads as asynchronous and none needs an exception.

Partition
~~~~~~~~~

=================================================  =======  ===============  ========
ports                                              kind     ``-max``         ``-min``
=================================================  =======  ===============  ========
``hin_*``, ``cfg_word``, ``rst_n``, ``scan_in``    input    0.60 T (533 ps)  -20 ps
``hout_*``, ``scan_out``                           output   0.60 T (533 ps)  0
``scan_en``                                        input    none             none
=================================================  =======  ===============  ========

All partition ports are on ``clk``. The share 0.60 is kept in the single
variable ``port_share``, and the delay is that share of the mode's period,
which gives 6 ns in ``shift``. The partition's sign-off configuration holds
the SDC to at least 60% of the period on the same ports, so both must change
together when the share is revised.

The start value was derived from the hop between two neighbouring
processors, which runs flop to flop in one cycle. Every ``hin_*`` and
``cfg_word`` input is registered right at the pin, and every ``hout_*``
output comes straight from a flip-flop. ``cfg_word`` and ``rst_n`` come from
the column stations, and the scan chains run from one processor to the next
beside the handoff pins, so all of them have the same shape.

- Each partition keeps 0.40 T (356 ps) for its own side of the hop: clock
  to output and the output buffer at the sender, or the input buffer and
  setup at the receiver.
- The top wire between neighbours gets about 0.20 T (178 ps).
- Either partition therefore sees the other's 0.40 T plus the wire as
  outside delay, which is 0.60 T (533 ps).

Each partition also takes its 25 ps of setup uncertainty out of its own
0.40 T, so its internal path may use 331 ps. Flat, the hop then leaves
889 - 25 - 2 x 331 = 202 ps for the top wire and for the clock skew between
the two instances.

Revision
~~~~~~~~

The budgets were revised once, from the first flat timing of both routed
levels (the "before" column of the budget record). Every hop met setup with
at least 252 ps to spare, so the 0.20 T left for the top wire is more than
the wires use, and the partitions' own worst paths are internal (a bank
write at +8 ps), so a larger inside share would have gained nothing. Hold
was the thin side: the entry's hop into ``u_proc0`` held by 1.3 ps at FF,
and the clock check measured the instances' clock pins up to 52 ps apart.
The setup share therefore stays at 0.60, and every partition input now
carries a ``-min`` of -20 ps (``port_hold_margin``), so that each partition
holds its inputs 20 ps past the mean clock arrival on its own. Outputs keep
a ``-min`` of 0. The partition was rebuilt with this set, and the top on its
new views. The budget record below keeps the slack of each port group before
and after that change.

Exceptions
----------

Every exception has its reason in a comment right above it in the SDC file.

=====================================  =====  ==================================================
exception                              level  reason
=====================================  =====  ==================================================
``set_case_analysis`` on ``scan_en``   both   selects the mode, 0 in ``func`` and 1 in ``shift``
``set_max_delay 889`` from             top    ``rst_n`` and ``presetn`` are asynchronous and
``rst_n``, ``presetn``                        reach only the reset synchronizers
``set_false_path -hold`` from          top    each synchronizer releases in its own domain, so
``rst_n``, ``presetn``                        removal is not checked
``set_max_delay 889``, ``pclk`` to     top    the configuration registers, two toggles, the
``clk`` and ``clk`` to ``pclk``               enable and the status snapshot cross here
``set_false_path -hold``, ``pclk`` to  top    hold is not meaningful between unrelated clocks
``clk`` and ``clk`` to ``pclk``
=====================================  =====  ==================================================

Each ``set_max_delay`` uses ``-ignore_clock_latency`` and a bound of one
``func`` period of ``clk`` (889 ps), the faster clock. The bound stays at
889 ps in ``shift`` because the wires do not change with the mode. It keeps
every configuration bit ahead of the synchronized commit request that lets
it be sampled, which comes at least one ``clk`` period later.

We use no clock groups, no blanket false path and no multicycle path. The
partition has no exception but its case analysis.

Crossings
---------

The crossings are listed by scheme in the top's sign-off configuration. All
of them are in ``ldpc_cdc``, ``ldpc_apb`` and the two reset synchronizers of
``ldpc_decoder``.

==========================================  ===============  ==============
crossing                                    direction        scheme
==========================================  ===============  ==============
``rst_n``, ``presetn`` release              port to either   reset
``CTRL.ENABLE`` level                       pclk to clk      synchroniser
synchronized APB reset                      pclk to clk      synchroniser
commit request, status acknowledge toggles  pclk to clk      synchroniser
commit acknowledge, status request toggles  clk to pclk      synchroniser
configuration registers                     pclk to clk      qualified
status snapshot                             clk to pclk      qualified
==========================================  ===============  ==============

The configuration registers are held from the last write before a commit,
and the ``clk`` side samples them only after the commit request has passed
its synchronizer. The status snapshot is held in the ``clk`` domain from one
toggle of the status request to the next, and the ``pclk`` side loads it
only when the synchronized request differs from what it has seen.

Budget record
-------------

Flat slack of each port group, the worst over the eight instances, before
and after the revision. Setup is at SS, and hold is the worse of SS and FF,
in ``func`` except where the group's row says ``shift``. Both columns come
from ``make flat-timing`` on the sign-off netlists and extractions of both
routed levels, with the processor's in every instance. "Before" is the first
flat run (run top_backend, second pass), whose top still missed setup
inside the entry by 105.8 ps. "After" is the run on the processor rebuilt
with the revised set and the top rebuilt on its views (runs
backend_proc_revised and top_backend, third pass).

.. list-table::
   :header-rows: 1

   * - port group
     - setup before (ps)
     - hold before (ps)
     - setup after (ps)
     - hold after (ps)
     - setup released (ps)
     - hold released (ps)
   * - ``hin_*``
     - +264.4
     - +1.3
     - +208.2
     - +38.5
     - +203.7 (``u_proc6``)
     - +42.7 (``u_proc0``, FF)
   * - ``hout_*``
     - +264.4
     - +32.3
     - +208.2
     - +2.6
     - +203.7 (``u_proc5``)
     - +6.5 (``u_proc7``, SS)
   * - ``cfg_word``
     - +252.0
     - +29.9
     - +112.5
     - +42.0
     - +90.4 (``u_proc5``)
     - +75.7 (``u_proc0``, FF)
   * - ``rst_n``
     - +330.2
     - +81.8
     - +50.2
     - +110.9
     - +136.5 (``u_proc2``)
     - +116.0 (``u_proc0``, FF)
   * - ``scan_*`` (``func``)
     - -15.2 (``u_proc0``)
     - +60.4
     - -14.4 (``u_proc0``)
     - +51.9
     - +296.0 (``u_proc5``)
     - +44.3 (``u_proc7``, FF)
   * - ``scan_*`` (``shift``)
     - +9,095.8
     - +60.4
     - +9,096.6
     - +51.9
     - +9,407.0 (``u_proc5``)
     - +44.3 (``u_proc7``, FF)
   * - ``llr_*``
     - +77.1
     - +47.0
     - +98.4
     - +35.1
     - +96.8
     - +35.8 (FF)
   * - ``pay_*``
     - +306.8
     - +20.5
     - +302.7
     - +25.4
     - +309.4
     - +34.9 (FF)
   * - ``apb_*``
     - +4,821.4
     - +20.5
     - +4,799.3
     - +24.4
     - +4,827.0
     - +24.0 (FF)

The revision took the entry's hop into ``u_proc0`` from +1.3 to +38.5 ps of
hold. In the "after" run (top_backend, third pass) the thinnest hold was
``u_proc7``'s ``hout_*`` into the exit (+2.6 ps at SS), a top path. Setup on the hops fell from 264 to
208 ps and on ``rst_n`` to +50.2 ps, with the top's new placement, and every
group still met it except the scan inputs of ``u_proc0`` in ``func``, which
the top's wire from its west edge missed by 14.4 ps, as before the
revision. Both were met in the later runs below.

"Released" is flat timing at the databases of release 1.0 (run
clean_release_2, commit fcc8edb, ``make flat-timing`` inside its
``make signoff``): both routed levels from their sign-off runs, worst
instance named, setup at SS, hold the worse of SS and FF, in ``func``
except where the row says ``shift``. Every group of every instance meets
both. The thinnest setup is ``cfg_word`` into ``u_proc5`` (+90.4 ps) and the
thinnest hold ``u_proc7``'s ``hout_*`` into the exit (+6.5 ps at SS), a
top path. An earlier flat run at the databases of run release missed
``rst_n`` setup into ``u_proc2`` by 21.6 ps, before the top's ECO repaired
setup with a 50 ps margin on its views (below).

At run eco_rounds, the top repaired again with a 50 ps setup margin on its
views, flat timing meets every group in both modes: ``rst_n`` +64.3 ps at
SS into ``u_proc2`` (its path ran from the reset station's SDFHx1, whose
``QN`` drove 22.5 fF at 292 ps of slew, over a 184 ps hop), ``cfg_word``
+116.6 ps, ``hin_*`` and ``hout_*`` +205.8 ps, ``scan_*`` +306.2 ps,
``llr_*`` +75.8 ps and ``pay_*`` +326.0 ps; hold at FF is thinnest on
``hin_*`` into ``u_proc0`` (+14.9 ps) and ``pay_*`` (+15.5 ps). Read with
the partition's views instead (``make view-vs-flat``), the same groups come
out up to 54.4 ps more optimistic in setup at SS (``scan_*``, ``u_proc3``),
76.6 ps at FF (``hin_*``, ``u_proc7``) and 24.1 ps in hold at FF (``hin_*``,
``u_proc4``), much as at the release. The views' generation was not
changed.

At run hop_tracks, whose ECO held the hops' M6 tracks instead of widening
them, flat timing in ``func`` meets every group again. The worst instance
of each group at SS setup and FF hold:

=========  ===========  ==========  ==========  ==========
group      setup SS     instance    hold FF     instance
=========  ===========  ==========  ==========  ==========
rst_n      +72.5        u_proc2     +90.1       u_proc0
cfg_word   +119.2       u_proc6     +59.1       u_proc5
hin_*      +208.9       u_proc1     +18.6       u_proc0
hout_*     +208.9       u_proc0     +35.2       u_proc7
scan_*     +303.6       u_proc5     +43.9       u_proc2
llr_*      +77.5        top         +55.2       top
pay_*      +322.5       top         +15.4       top
apb_*      +4,726.8     top         +21.6       top
=========  ===========  ==========  ==========  ==========

Over the whole design flat timing reads +10.7 ps of setup at SS and +3.5 ps
of hold at FF, both inside a partition, as at run eco_rounds. ``shift``
meets every group too, with the same hold figures. Read with the views of
that run (written before the derated checks), the groups come out up to
54.5 ps more optimistic in setup at SS (``scan_*``, ``u_proc3``), 75.2 ps at
FF (``hout_*``, ``u_proc5``) and 24.1 ps in hold at FF (``hin_*``,
``u_proc4``), as before.

At run release_1_0, in which one ``make signoff`` from a clean checkout
built the processor and the same command, started again three times,
finished the top from its detailed route on, flat timing in ``func`` meets
every partition group of every instance, and the top's payload outputs miss
hold at FF:

=========  ===========  ==========  ==========  ==========
group      setup SS     instance    hold FF     instance
=========  ===========  ==========  ==========  ==========
rst_n      +56.9        u_proc2     +81.2       u_proc7
cfg_word   +131.7       u_proc5     +44.8       u_proc0
hin_*      +194.4       u_proc2     +10.7       u_proc0
hout_*     +194.4       u_proc1     +48.0       u_proc7
scan_*     +299.5       u_proc5     +29.9       u_proc2
llr_*      +58.6        top         +58.1       top
pay_*      +343.5       top         -4.7        top
apb_*      +4,825.3     top         +24.5       top
=========  ===========  ==========  ==========  ==========

Over the whole design flat timing reads +10.7 ps of setup at SS and -4.7 ps
of hold at FF, the latter on ``pay_*``. The top's own sign-off of the same
databases, with the partition's views, read +5.8 ps of hold at FF over the
whole top. On the worst payload path itself the two readings differ by
47 ps, as the next paragraph shows.
``shift`` gives the same hold figures and the same miss, and meets setup
everywhere. The views of this run carry the derated checks, and their
error against flat timing was not measured.

The payload miss came from the ports' reference pin, not from the path.
The SDC takes the reference from sign-off's ``at_mean_arrival``, the
register clock pin nearest the mean clock arrival. With the views, the mean
is over the top's 9,161 flops. Read flat, the partitions' 69,928 flops
count too, and at FF their mean arrival is 56 ps later than the top's, so
the mean over all moves 49.6 ps later (21.8 ps at SS). The path from
``u_exit/u_payload/pay_data[15]_reg`` was timed alike in both readings, and
the reference moved from a top flop at 510.0 ps to one in ``u_proc4`` at
557.0 ps, which made +42.4 ps of hold into -4.6 ps. The output ports are
therefore held to the later of the two references. The SDC stays as it is,
and the top's ECO gives ``pay_*`` and ``scan_out[7:0]`` a second hold
requirement 50 ps past the top's reference, which its hold repair meets
(run flat_reference). The input ports gain hold from the later reference
and lose setup, which ``llr_*`` has to spare. Note that +42.4 and -4.6 ps
come from the path timed alone in ``sta`` (the diagnosis of run
flat_reference, on run release_1_0's databases), while the -4.7 ps above is
the flat timing script's report of the same miss.

At run flat_reference, the top repaired with that requirement, flat timing
meets every group in both modes:

=========  ===========  ==========  ==========  ==========
group      setup SS     instance    hold FF     instance
=========  ===========  ==========  ==========  ==========
rst_n      +43.2        u_proc2     +99.4       u_proc7
cfg_word   +123.6       u_proc5     +60.7       u_proc0
hin_*      +187.6       u_proc2     +26.8       u_proc0
hout_*     +187.6       u_proc1     +35.8       u_proc7
scan_*     +305.6       u_proc6     +42.4       u_proc2
llr_*      +83.4        top         +46.9       top
pay_*      +321.6       top         +21.7       top
apb_*      +4,825.7     top         +24.2       top
=========  ===========  ==========  ==========  ==========

Over the whole design flat timing reads +10.7 ps of setup at SS and +3.3 ps
of hold at FF, the latter inside a partition. ``shift`` gives the same hold
figures and meets setup everywhere. Read with the views of this run
(``make view-vs-flat``), which carry the derated checks, the partition
groups come out up to 36.3 ps more optimistic in setup at SS (``scan_*``,
``u_proc3``), 62.4 ps at FF (``hin_*``, ``u_proc6``) and 16.0 ps in hold
at FF (``hin_*``, ``u_proc0``). On the top's ports the views read
``pay_*`` hold at FF 33.9 ps better and ``llr_*`` 33.9 ps worse, which is
the later reference of the flat reading.

Where the views are optimistic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We took the worst path of three groups apart at run eco_rounds, once in flat
timing and once with the views, from the same routed databases and SPEF.
The top's clock latency, uncertainty and CRPR came out the same in both. The
difference lies in the partitions' arcs:

=====================================  =========  ==========  ==========  ==============================
path                                   flat       view        difference  where
=====================================  =========  ==========  ==========  ==============================
hold FF, ``u_proc3`` to ``u_proc4``,   +86.4      +110.5      24.1        hold arc 21.7, clock-to-output
``hin_data[239]``                                                         arc 2.4
setup SS, ``u_proc2`` to ``u_proc3``,  +208.0     +258.3      50.3        setup arc 35.6, clock-to-output
``hin_data[219]``                                                         arc and wire 14.7
setup SS, ``u_cfg_station3`` to        +337.8     +392.2      54.4        setup arc 54.4
``u_proc3/scan_in[0]``
=====================================  =========  ==========  ==========  ==============================

Three terms make up the arcs' error:

- ``write_timing_model`` ignores every derate of the session, although the
  partition's constraints set the 5% derates. Flat timing derates the data
  path and the clock inside the partition, and the view does not. This is
  6.7 + 3.7 ps of the hold arc above, 8.9 + 10.4 ps of the first setup arc
  and about 20 ps of the second.
- The view is characterised with an ideal clock at ``clk`` and a
  ``BUFx2``-driven data input (about 17 ps of slew). The top delivers 71 to
  105 ps of clock slew at the partitions' ``clk`` and 178 to 284 ps at the
  far ends of ``hin_*`` and ``scan_in*``, so the first cells inside are
  slower in flat timing (``clkbuf_0`` 27.7 ps against 17.1 ps, the first
  hold buffer of ``hin_data[219]`` 66.2 ps against 29.5 ps).
- The clock-to-output arc is the latest arrival, and the top also uses it
  for hold (2.4 ps).

In a scratch run, each setup and hold value of the view was set again from
the derated timer after ``write_timing_model`` (the data's delay from the
pin to the register, less or plus the clock's delay to it, plus the library
check). Without derates this reproduces all 1,160 values of the written
view to 0.01 ps. With them the largest differences fall from 24.1 to
13.6 ps (hold FF), 50.3 to 30.7 ps and 54.4 to 34.4 ps (setup SS), and
76.6 to 64.0 ps (setup FF). Characterising the inputs over the slews that
the routed top delivers closed the setup terms but made other instances up
to 51 ps pessimistic, and it needs the data inputs' driving cell dropped
from the constraints. The first change is now the views stage's own
(``rewrite_checks`` in ``views.tcl``), and it gave the same views at SS and
FF as the scratch run. The views of runs release to hop_tracks were written
before it. Run clean_head was the first build with it, and the tops of runs
release_1_0 and flat_reference were built on its views. Against flat timing
in run flat_reference these views still read up to 16.0 ps optimistic in
hold at FF (``hin_*``, ``u_proc0``). The second change was not made, and
that hold optimism needs a fast clock-to-output arc in the views or a
margin at the top.

Views over slew
~~~~~~~~~~~~~~~

Since commit 3135e59 the views stage characterises the partition over the
slews that the routed top delivers. Each setup and hold check is a table
over the data slew at the pin (5 to 350 ps) and the clock slew at ``clk``
(0 to 160 ps), from the derated timer. Each clock-to-output arc is a pair
of tables over the clock slew and ``write_timing_model``'s load axis, one
with the latest arrival and one with the earliest, timed without derates
since the top derates the view's arcs as it derates any cell. The pair
carries the conditions ``clk`` and ``!clk``, because OpenSTA keeps only
one of two identical arcs. The output pins carry no capacitance, since the
wire inside is part of the arcs. The stage takes about 6.5 minutes a
corner on 2 threads.

We measured each term on the routed processor of run repeat_build (build
A, whose layout is release 1.0's) with ``make block-view``, which times the
processor from its netlist and SPEF and as its view at eight points off
the view's grid, with the top's derates:

====================================  ==================  ==================
term                                  SS                  FF
====================================  ==================  ==================
scalar views, worst each way          +47.5 / -56.4 ps    +52.6 / -40.8 ps
views over slew, eight points         +1.0 / -0.9 ps      +0.9 / -0.8 ps
input wire lumped at the pin,         +3.1 ps hold,       +2.5 ps hold
``BUFx6f`` at the pin                 -2.9 ps setup
output wire given as pin load         up to 25.7 fF       (``hout_ctrl``)
latest against earliest clock to      17.4 ps             9.6 ps
output (``scan_out[7]``)
====================================  ==================  ==================

A positive difference is optimism of the view. The input pin term cannot be
carried by Liberty, which gives a pin one capacitance, and min and max
capacitances made hold up to 36 ps pessimistic at SS. It is to be taken as a
margin of 3.1 ps of hold on the partitions' inputs, which the top's
constraints do not carry yet. The comparison against
flat timing of the whole design, per port group and instance (``make
view-vs-flat``), was not run with these views, since no routed top built on
them exists yet. The terms that only that comparison measures are the
clock latency at ``clk`` against the budgets' mean-arrival reference,
common-path pessimism removal, the clock pin's capacitance and the
``shift`` mode, for which the views are not characterised apart. The
table of run flat_reference above stays until then.
