Integration notes
=================

``ldpc_decoder`` is a hard macro of 897.048 x 216.540 um in ASAP7, placed
once in the modem die. It holds eight copies of the
partition ``ldpc_processor`` (200.448 x 101.250 um, each with eight
``fakeregfile_128x64`` register files) in two rows facing a horizontal
spine, and a column of top logic along its west edge. It runs on ``clk`` at
1.125 GHz and on ``pclk`` at 100 MHz, and takes its supply from a bump
array over its M9 straps. The ports, registers and reset behaviour are given
in the Tenino-LDPC interface specification (sections Top-level ports,
Registers and Resets), and the budgets in the constraint notes (section Port
budgets).

Release 1.0 is commit fcc8edb. One ``make signoff`` at that commit, from a
clean checkout with an empty build folder (run clean_release_2), gave
SIGNOFF PASS with ``--release`` at both levels, and flat timing of both
routed levels met every port group of every instance in both modes. Every
figure below names the run it comes from, and tables that name an older
run keep its figures. The runs are described in the run table.

Hand-off views
--------------

``make handoff`` copies or writes both levels' views from their final
databases into ``build/handoff``, checks that each of them is there, not
empty and of its kind, and writes ``SHA256SUMS`` beside them. ``make
signoff`` runs it once both levels are built, beside the top's sign-off run
and the scan-shift and layout checks.

=======================================  ====================  ==============================================
file                                     corner or mode        written by
=======================================  ====================  ==============================================
``ldpc_processor.gds``                   all                   processor GDS stage (``gds.py``)
``ldpc_decoder.gds``                     all                   top GDS stage (``gds.py``), with the
                                                               partition's stream merged into each instance
``ldpc_processor.lef``                   all                   processor views stage (``views.tcl``)
``ldpc_processor_SS.lib``                SS, 0.63 V, 100 C     processor views stage, one session a corner
``ldpc_processor_TT.lib``                TT, 0.70 V, 25 C      processor views stage
``ldpc_processor_FF.lib``                FF, 0.77 V, 0 C       processor views stage
``ldpc_decoder.lef``                     all                   hand-off (``decoder_views.tcl``) from the
                                                               top's final database
``ldpc_decoder_SS.lib``                  SS, 0.63 V, 100 C     hand-off (``decoder_views.tcl``) from flat
                                                               timing of both levels, one session a corner
``ldpc_decoder_TT.lib``                  TT, 0.70 V, 25 C      hand-off, as the slow view
``ldpc_decoder_FF.lib``                  FF, 0.77 V, 0 C       hand-off, as the slow view
``ldpc_processor.v``                     all                   processor final stage (``finish.tcl``)
``ldpc_decoder.v``                       all                   top final stage (``finish_top.tcl``)
``ldpc_processor.spef``                  SS, TT and FF alike   processor final stage
``ldpc_decoder.spef``                    SS, TT and FF alike   top final stage
``ldpc_processor_func.sdc``, ``_shift``  ``func``, ``shift``   hand-off (``handoff.tcl``) from
                                                               ``ldpc_processor.sdc``
``ldpc_decoder_func.sdc``, ``_shift``    ``func``, ``shift``   hand-off from ``ldpc_decoder_func.sdc`` and
                                                               ``ldpc_decoder_shift.sdc``
=======================================  ====================  ==============================================

- The kit has a single set of extraction rules (``rcx_patterns.rules``),
  so there are no RC corners. Each level has one SPEF, which serves SS, TT
  and FF, as it does in sign-off. The top's SPEF holds the top's own nets
  only. For flat analysis the partition's SPEF is read for each instance.
- The netlists are flat at each level and leave out taps and fill. The top's
  netlist instantiates ``ldpc_processor`` as a cell.
- Each SDC is written from the committed constraint file of its mode on the
  final database, with the clocks propagated. A port budget counts from a
  named register near the mean clock arrival (``-reference_pin``), chosen
  over SS, TT and FF together. Sign-off chooses that register per corner,
  so its budgets may start a few picoseconds away. The reasons for the
  exceptions are given as comments in the committed files only.
- The partition set gives the register file's 10% derate three times, once
  for each corner's copy of its typical library. The lines are identical.
- The register file has no layout in the kit. Its cell stays empty in both
  GDS files, so chip DRC and LVS must treat it as a black box.

The netlist, Liberty, SPEF and written SDC of each level were read back
alone in a fresh OpenROAD session (run handoff_readback, on the databases of
the third pass). They gave sign-off's slacks in both modes (setup -1.6 ps
and hold +0.67 ps for the top in ``func``), except the partition's setup in
``shift``, 8.2 ps below sign-off's on a path from an input port, where the
written set counts from another reference register.

Decoder views
-------------

``ldpc_decoder.lef`` and the three ``ldpc_decoder_*.lib`` files stand for
the whole macro at the next level. The flow notes (section Decoder views)
describe how they are written.

The abstract has the die's outline, 897.048 x 216.540 um, and every signal
pin as built: 138 on M4 at the west edge and 81 on M5 at the north edge
(see Top-level ports). ``clk`` and ``pclk`` are ``USE CLOCK``. ``VDD`` and
``VSS`` are given as 105 pads each, the 16 um pieces of M9 strap under
the bumps of the bump array (see Power), so the package must feed the
macro there. M1 to M9 are obstructed over the whole outline except around
each signal pin, by the layer's spacing, and over the pads. ``Pad`` is left
open for the bumps.

The Liberty views are written from flat timing of both levels with the
top's ``func`` constraints, one corner a session:

- ``clk`` and ``pclk`` are clock pins with their insertion as
  ``min_clock_tree_path`` and ``max_clock_tree_path``;
- every input has setup and hold at both edges, set from the derated timer
  as in the partition's views;
- ``rst_n`` and ``presetn`` reach only the ``RESETN`` pins of their reset
  synchronizers (``DFFASRHQNx1``), so each has recovery and removal on its
  rising edge against the clock of each synchronizer it reaches. The
  macro's own SDC bounds them by ``set_max_delay 889`` instead and does not
  check removal, which a Liberty view cannot express;
- every output has its clock-to-output arc, not derated, since the next
  level's derates apply to it;
- every port has a ``max_transition`` of 320 ps, every output a
  ``max_capacitance``, and the cell has the outline's area and the leakage
  of both levels.

The ports without arcs are ``scan_en``, held by case analysis in
``func``, ``apb_pwdata[31:12]``, which the netlist leaves unconnected, and
``apb_prdata[31:21]``, which tie cells hold at 0.

Figures of the SS view, written from the global-route database of
build A of run repeat_build (``5_1_grt.odb``, top parasitics estimated from
placement)
with the processor's final netlist and SPEF of the same build:

=================  =====================================
port group         worst value at SS (ps)
=================  =====================================
``llr_*``          setup -383.2, hold 566.6
``scan_*[7:0]``    setup -385.0, hold 572.0
``apb_*`` inputs   setup 459.3, hold 82.9
``scan_in[8]``     setup -4.7, hold 75.6
``rst_n``          recovery -133.7, removal 693.9
``presetn``        recovery -241.5, removal 293.6
``pay_*``          clock to output 930.8 at 5.76 fF
``scan_out[7:0]``  clock to output 981.9 at 5.76 fF
``apb_*`` outputs  clock to output 650.4 at 5.76 fF
=================  =====================================

The values count from the clock's edge at its port, so the clock insertion
of about 700 ps at SS makes the setup values negative and the hold values
large. Resetting the checks from the derated timer moved 538 values, by up
to 49.1 ps. The leakage reads 5,623.8 uW and the area 194,246.8 um2. The
session took 20 min at SS with 4 threads (10 min of it reading the design
on a loaded machine) and peaked near 7.5 GB. The TT and FF views and the
comparison with flat timing (``view_vs_flat_<corner>.txt``) were not
obtained from this database in time.

``make handoff-read`` loads ``build/handoff`` with OpenSTA, OpenROAD and the
kit alone and sets it against flat timing of the same netlists and SPEF
files (Physical checks, section Hand-off read). It is not yet part of
``make handoff``. On the processor alone it matched flat timing in
``func``, read ``shift`` setup 8.4 ps low because the written set counts
its budgets from another reference register than sign-off's choice per
corner, and found the block's Liberty with its own SDC optimistic by about
the reference register's clock insertion in every port group, since the
budgets count from registers that a Liberty view does not contain. The
hand-off has no SDC for timing a level as a block from its clock ports yet.

The hand-off holds no power intent file, since each level has one supply,
no noise or electromigration views, and no antenna data, since the kit has
no antenna rules.

Partition
---------

Pins
~~~~

Every signal pin of ``ldpc_processor`` is on M5 at its north edge, the edge
that faces the spine. A pin is 0.024 um wide and reaches 0.24 um into the
block, and the pins stand 0.24 um apart. Each ``hout`` pin lies exactly
100.224 um (half the block's width) east of its ``hin`` pin, so that every
hop between neighbours at the top is equally long. Positions are the pins'
west edges, from the LEF of run backend_proc_revised.

=========================  ====  =====  =====  ====  ===================
pins                       pins  dir    layer  edge  x (um)
=========================  ====  =====  =====  ====  ===================
``hin_ctrl[7:0]``          8     in     M5     N     3.600 to 5.280
``hin_data[255:0]``        256   in     M5     N     5.520 to 66.720
``scan_in[7:0]``           8     in     M5     N     67.200 to 68.880
``cfg_word[11:0]``         12    in     M5     N     97.104 to 99.744
``rst_n``                  1     in     M5     N     99.984
``clk``                    1     in     M5     N     100.224
``scan_en``                1     in     M5     N     100.464
``cfg_word[23:12]``        12    in     M5     N     100.704 to 103.344
``hout_ctrl[7:0]``         8     out    M5     N     103.824 to 105.504
``hout_data[255:0]``       256   out    M5     N     105.744 to 166.944
``scan_out[7:0]``          8     out    M5     N     167.424 to 169.104
``VDD``, ``VSS``           2     inout  M6     none  19 straps each
=========================  ====  =====  =====  ====  ===================

Bits rise from west to east, except in ``hin_data`` and ``hout_data``,
which run in lane order: for each lane its channel, ``q0``, ``q1`` and
``q2`` nibbles in turn (``hin_data[3:0]``, ``[67:64]``, ``[131:128]``,
``[195:192]``, then lane 1).

The supply pins are the partition's M6 straps, 0.288 um wide on a 5.4 um
pitch, from x = 1.080 to 199.368 um, with VSS at y = 1.449 um and VDD at
y = 1.833 um and every 5.4 um above. The LEF gives each strap as 18
overlapping pieces of about 11.5 um, which together cover the strap
exactly. The pieces are for the IR analysis at the top, which attaches a
hardened block's current to one point of each supply pin shape. The top's
grid generator placed the same 5,510 vias onto the pieces as onto whole
straps.

The abstract obstructs M1 to M6 over the whole outline, as
``flow/lib/views.tcl`` writes it. Only M7 is free over a partition. The LEF
of run backend_proc_revised, against which the top's third pass was routed,
still left M1 to M6 open for 0.901 um at the west edge, 1.08 um at the east
edge and 0.211 um at the south edge, and that top routed one net into the
rim. Every top since run release has been routed on the full-outline
abstract.

Placement in the top
~~~~~~~~~~~~~~~~~~~~

The lower row runs west to east in R0, the upper row east to west in R180,
so that every partition turns its pin edge to the spine and the chain runs
east along the lower row and back along the upper one. Origins are the
lower-left corners of the placed outlines, from the top's final DEF of run
top_backend (third pass).

=============  ======  ===================  ====================
instance       orient  origin (um)          row
=============  ======  ===================  ====================
``u_proc0``    R0      61.344, 1.080        lower, column 0
``u_proc1``    R0      272.592, 1.080       lower, column 1
``u_proc2``    R0      483.840, 1.080       lower, column 2
``u_proc3``    R0      695.088, 1.080       lower, column 3
``u_proc4``    R180    695.112, 114.210     upper, column 3
``u_proc5``    R180    483.864, 114.210     upper, column 2
``u_proc6``    R180    272.616, 114.210     upper, column 1
``u_proc7``    R180    61.368, 114.210      upper, column 0
=============  ======  ===================  ====================

The spine between the rows is 11.88 um high and the gaps between columns are
10.8 um. The upper row sits 0.024 um further east, so that its pins also
fall on M5 tracks.

Top-level ports
---------------

The ports are on the west and north edges only, from the top's final DEF of
run top_backend (third pass). The east and south edges carry none. Signal
pins are 0.24 um long and 0.024 um wide, and positions are their centres.
Bits rise northwards on the west edge and eastwards on the north edge.

=====================  ====  =====  =====  ====  ===================
ports                  pins  dir    layer  edge  position (um)
=====================  ====  =====  =====  ====  ===================
``llr_data[95:0]``     96    in     M4     W     y 2.076 to 65.916
``llr_valid``          1     in     M4     W     y 66.588
``scan_in[8:0]``       9     in     M4     W     y 67.260 to 72.636
``clk``                1     in     M4     W     y 73.308
``pclk``               1     in     M4     W     y 73.980
``presetn``            1     in     M4     W     y 74.652
``rst_n``              1     in     M4     W     y 75.324
``scan_en``            1     in     M4     W     y 75.996
``scan_out[8:0]``      9     out    M4     W     y 76.668 to 82.044
``pay_data[15:0]``     16    out    M4     W     y 82.716 to 92.796
``pay_sof``            1     out    M4     W     y 93.468
``pay_valid``          1     out    M4     W     y 94.140
``apb_paddr[11:0]``    12    in     M5     N     x 1.596 to 7.932
``apb_penable``        1     in     M5     N     x 8.508
``apb_prdata[31:0]``   32    out    M5     N     x 9.084 to 26.940
``apb_pready``         1     out    M5     N     x 27.516
``apb_psel``           1     in     M5     N     x 28.092
``apb_pslverr``        1     out    M5     N     x 28.668
``apb_pwdata[31:0]``   32    in     M5     N     x 29.244 to 47.100
``apb_pwrite``         1     in     M5     N     x 47.676
``VDD``, ``VSS``       2     inout  M9     none  42 straps each
=====================  ====  =====  =====  ====  ===================

The west edge has a pin every 0.672 um, within the lower row's height, and
the north edge a pin every 0.576 um, above the top-logic column. The M9
supply straps are 1.6 um wide and run the full height of the die (see
Power).

Clock
-----

``clk`` enters at the west edge and reaches the partitions through a trunk
of ``BUFx16f`` buffers along the spine, and the top's own flip-flops through
delay lines that put them about one partition insertion behind the
partition pins. ``pclk`` has its own tree in the column. No clock leaves the
macro. The figures are in ps from the ``clk`` port, with the
specification's driver on the port.

At the partitions' clock pins, from the final stage's report of run
clean_release_2 (``reports/final_clocks.txt``, the flow's extraction), and
at the flip-flops of each instance, from the clock check
(``make clock-check``) on the sign-off netlists of the same run:

=============  ================  ================  ==========  ======  ======
instance       pin, SS           pin, FF           pin slew    flops   flops
               (early to late)   (early to late)   (worst)     SS      FF
=============  ================  ================  ==========  ======  ======
``u_proc0``    489.5 to 553.6    377.8 to 426.0    111.6       764.6   549.3
``u_proc1``    485.9 to 549.6    374.3 to 422.1    99.2        759.1   544.8
``u_proc2``    483.9 to 547.4    372.6 to 420.3    102.2       757.4   543.2
``u_proc3``    478.3 to 541.9    368.0 to 415.0    87.0        749.6   537.3
``u_proc4``    474.6 to 536.6    363.3 to 409.5    75.4        743.5   531.3
``u_proc5``    484.7 to 547.8    373.1 to 420.3    110.4       759.2   544.0
``u_proc6``    485.3 to 548.4    373.1 to 420.3    102.3       758.6   543.5
``u_proc7``    487.5 to 550.8    375.2 to 422.5    113.5       762.6   546.3
=============  ================  ================  ==========  ======  ======

The flop columns are mean arrivals. Inside each instance the flip-flops
spread over about 157 ps at SS and 104 ps at FF.

==========================================  ==============  ==============
figure (clock check, run clean_release_2)   SS              FF
==========================================  ==============  ==============
top ``clk`` flip-flops, mean                769.5           517.7
top ``clk`` flip-flops, earliest to latest  696.4 to 871.5  461.4 to 581.1
top ``pclk`` flip-flops, mean               235.5           133.3
all ``clk`` flip-flops of both levels       667.6 to 871.5  461.4 to 606.2
all ``clk`` flip-flops, mean                758.3           539.6
==========================================  ==============  ==============

The partition's own insertion, from its clock pin to its registers, is
given in its Liberty views as ``min_clock_tree_path`` and
``max_clock_tree_path`` on the rising edge of ``clk`` (run
backend_proc_revised):

======  =====================  ==========
corner  earliest to latest     midway
======  =====================  ==========
SS      185.7 to 252.4         219.1
TT      141.9 to 190.5         166.2
FF      117.4 to 156.4         136.9
======  =====================  ==========

The hops between neighbours run flop to flop, so the trunk's skew between
two instances lands directly on them. From the clock check (run
clean_release_2), capture less launch over the 264 flip-flop pairs of each
hop:

============================  ======================  ======================
hop                           SS min / mean / max     FF min / mean / max
============================  ======================  ======================
entry to ``u_proc0``          -31.0 / -9.5 / +6.6     +14.1 / +30.3 / +42.2
``u_proc0`` to ``u_proc1``    -15.8 / -3.6 / +4.9     -11.5 / -3.0 / +5.4
``u_proc1`` to ``u_proc2``    -12.0 / +0.2 / +8.7     -8.5 / -0.1 / +8.4
``u_proc2`` to ``u_proc3``    -18.1 / -5.9 / +2.6     -12.9 / -4.4 / +4.1
``u_proc3`` to ``u_proc4``    -16.4 / -4.2 / +4.2     -12.9 / -4.5 / +4.0
``u_proc4`` to ``u_proc5``    +5.4 / +17.6 / +26.1    +5.7 / +14.2 / +22.6
``u_proc5`` to ``u_proc6``    -10.9 / +1.3 / +9.8     -7.5 / +1.0 / +9.5
``u_proc6`` to ``u_proc7``    -6.4 / +5.9 / +14.3     -4.1 / +4.4 / +12.8
``u_proc7`` to exit           +6.1 / +18.1 / +29.3    -31.6 / -22.3 / -13.0
============================  ======================  ======================

A positive skew means that the capturing instance is clocked later, which
costs hold margin and adds to setup margin. Along the chain the widest is
``u_proc4`` to ``u_proc5``, up to +26.1 ps at SS, since ``u_proc4`` is the
instance that the trunk clocks earliest (pin table above). The hops into and
out of the top's own logic are balanced at SS only, so at FF the exit
captures up to 31.6 ps early and ``u_proc0`` up to 42.2 ps late. Flat
timing still holds the entry's hop into ``u_proc0`` by +42.7 ps at FF
(constraint notes, section Budget record).

Constraints
-----------

``clk`` is 889 ps in ``func`` and 10 ns in ``shift``, and ``pclk`` is 10 ns
in both, asynchronous to ``clk``. Every clock has 25 ps of setup and 8 ps
of hold uncertainty, and cells and nets are derated by 5% early and late.
Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with 5 fF.
Every crossing between the clocks is inside the macro.

At the top, external delays count from the mean clock arrival at the
registers. The LLR inputs may arrive up to 400 ps after the clock and the
payload outputs leave the deframer 355 ps, both on ``clk``, and the APB
inputs and outputs get 4.5 ns each way on ``pclk``. Every ``-min`` is 0.
Each scan port takes the budget of its chain's clock. ``rst_n`` and
``presetn`` are bounded by a ``set_max_delay`` of 889 ps to their
synchronizers, and ``scan_en`` is held by case analysis. The constraint
notes give the full table and every exception with its reason (sections
Port budgets and Exceptions).

Partition constraint set
~~~~~~~~~~~~~~~~~~~~~~~~

One constraint file, ``constraints/ldpc_processor.sdc``, serves all eight
instances in both modes and reads the mode from ``SIGNOFF_MODE``. Every port
is on ``clk``, and its delays count from the mean clock arrival inside the
partition:

=================================================  =======  ===================  ========
ports                                              kind     ``-max``             ``-min``
=================================================  =======  ===================  ========
``hin_*``, ``cfg_word``, ``rst_n``, ``scan_in``    input    0.60 T (533.4 ps)    -20 ps
``hout_*``, ``scan_out``                           output   0.60 T (533.4 ps)    0
``scan_en``                                        input    case analysis        none
=================================================  =======  ===================  ========

The budget comes from the hop between neighbours, which runs flop to flop
in one cycle. Each partition keeps 0.40 T (356 ps) for its own side of the
hop, and the top wire between neighbours gets about 0.20 T (178 ps), so
either partition sees the other's 0.40 T plus the wire, 0.60 T, as outside
delay. After its 25 ps of setup uncertainty a partition's internal path may
use 331 ps, which leaves 889 - 25 - 2 x 331 = 202 ps for the top wire and
the skew between the two instances. In ``shift`` the same share gives 6 ns.

The budgets were revised once from the first flat timing of both routed
levels. The setup share stayed at 0.60 and every input gained a ``-min`` of
-20 ps, so that each partition holds its inputs 20 ps past the mean clock
arrival on its own, against the instance-to-instance skew above. The
derivation and the flat slack of each port group before and after the
revision are in the constraint notes (sections Port budgets and Budget
record).

Power
-----

VDD and VSS supply the logic of both clocks. The specification allows 3% of
static IR drop on each rail. Since the drops of the two levels add, it is
shared out as 0.6% inside the partition and 2.4% at the top. Sign-off
analyses the drop at TT (0.70 V), with ideal supplies at the partition's M6
pins and at the top's bump points.

===================  ======  =================  ==================================  ====================
level and rail       share   measured           worst node                          run
===================  ======  =================  ==================================  ====================
partition, VDD       0.6%    0.270% (1.9 mV)    ``clkbuf_4_3_0_clk``                clean_release_2
partition, VSS       0.6%    0.354% (2.5 mV)    ``clkload2``                        clean_release_2
top, VDD             2.4%    1.303% (9.1 mV)    ``clkbuf_5_27_0_clk_top``, west     clean_release_2
top, VSS             2.4%    1.680% (11.8 mV)   ``clkbuf_leaf_316_clk_top``, west   clean_release_2
sum, worse rail      3%      2.03%              top VSS plus partition VSS          clean_release_2
===================  ======  =================  ==================================  ====================

The worst node of each rail is the one that sign-off's ``ir`` check names
in run clean_release_2. The pictures ``runs/ldpc_decoder_ir_VDD.png`` and
``_VSS.png``, and the processor's likewise, come from ``make ir-map`` on
run flat_reference's sign-off node voltages (top 1.297% VDD and 1.680% VSS there);
``make ir-map`` was not run on the release run.

The power comes from sign-off's workload run at TT:

==============  ==========  =================================  ====================
level           power       of which                           run
==============  ==========  =================================  ====================
partition       36.65 mW    16.36 mW in the eight register     clean_release_2
                            files
whole macro     309.62 mW   293.2 mW in the eight partitions   clean_release_2
==============  ==========  =================================  ====================

The register files' share is an estimate: their view has no power data,
and sign-off adds 2 mW for each, as the specification assumes.

The grid:

=========  ==========================================================================
level      layers
=========  ==========================================================================
partition  M1 and M2 rails; M5 straps of 0.12 um every 5.4 um, with extra M5 straps
           every 2.7 um over the register files; M6 straps of 0.288 um every 5.4 um,
           which are the supply pins
top        M1 and M2 rails in the column and gaps, reaching M7 through via stacks;
           pairs of M7 straps of 0.544 um every 10.562 um over the whole die, one
           pair centred in each gap, landing on the partitions' M6 pins; M8 and M9
           mesh of 1.6 um straps every 21.6 um, with the supply pins on M9
=========  ==========================================================================

The M9 straps run the full height of the die. VDD straps are centred at
x = 8.28 um and VSS straps at x = 5.08 um, each every 21.6 um. The bump array
that sign-off's IR analysis takes as its feed points (``bumps.toml``,
written by the flow from the M9 straps of run top_backend, third pass):

=========================  =========================================================
item                       value
=========================  =========================================================
bumps                      105 per rail, 16 um pads
pitch along the straps     40 um
pitch across the straps    43.2 um (every second strap, the nearest to 40 um)
arrangement                the rails alternate in both directions, so a VSS bump
                           stands midway between four VDD bumps
feed points                five a pad, 4 um apart along the strap under it
                           (525 per rail)
first VDD bump             x 8.28 um, y 18.27 um
first VSS bump             x 26.68 um, y 38.27 um
=========================  =========================================================

With 50 um bumps the top's 2.4% is not met at the decoder's power density.
The bump array is therefore part of the hand-off, and the package must
provide it.

Scan
----

``scan_en`` high shifts every chain, and both clocks then run at 100 MHz.
The ``shift`` constraint sets time the chains at that rate.

=====================  ======  ============================================  ==============
chain                  clock   path                                          length
=====================  ======  ============================================  ==============
partition 0 to 7       clk     partition ``scan_in[c]`` to ``scan_out[c]``   1,092 or 1,093
top 0 to 7             clk     ``scan_in[c]``, ``u_proc0`` to ``u_proc7``     9,879 to 9,888
                               on their chain ``c``, then the top's
                               ``clk`` flip-flops, ``scan_out[c]``
top 8                  pclk    ``scan_in[8]``, every ``pclk`` flip-flop,      549
                               ``scan_out[8]``
=====================  ======  ============================================  ==============

The lengths are from the scan stages of runs backend_proc_revised and
top_backend (third pass). Chains 0 to 7 of the top each hold 1,143 or 1,144
of the top's own flip-flops after those of the eight partitions, and chain 7
also visits the column stations in gaps 1 to 3. The nine chains of the top
hold 79,628 flip-flops in all, the partitions' included. A bit leaves chain
0 and chain 8 inverted. The scan-shift simulation passed a pattern through
every chain of both final netlists. No lockup latch is needed. The synchronizer stages are
on no chain.

Reset and configuration
-----------------------

Both resets are active low and may be asserted asynchronously and
independently. Each is released through a synchronizer in its own domain,
so its clock must run for the release to take effect. Software drives the
macro as follows:

=====  ===============================================  ==============================================
step   software                                         then waits for
=====  ===============================================  ==============================================
1      releases ``presetn`` and ``rst_n``               ``STATUS.CORE_RESET`` 0 and ``STATUS.BUSY`` 0
                                                        (the automatic commit after reset)
2      writes ``FRAME_LEN``, ``LLR_SCALE``, ``OFFSET``
       and ``SHIFT[n]`` as needed
3      writes ``COMMIT``                                ``STATUS.BUSY`` 0
4      sets ``CTRL.ENABLE``                             ``STATUS.READY`` 1 (at least 192 cycles)
5      lets the demodulator start a frame
=====  ===============================================  ==============================================

- Between frames ``llr_valid`` must stay low for at least 192 cycles.
- A configuration write in traffic is held in its register until the next
  commit. The new values apply from the first frame whose first beat comes
  after the broadcast has started. With continuous frames shorter than the
  chain (about 27 units), a commit waits for a pause in the stream.
- Clearing ``CTRL.ENABLE`` drops ``READY`` within three ``clk`` cycles, and
  ``STATUS.READY`` reads 0 from the write on. A frame in progress is
  completed with erasure units and reported.
- After ``rst_n`` alone, ``ENABLE`` is cleared and the registers are
  committed again automatically, so software repeats steps 4 and 5 once
  ``BUSY`` is 0. After ``presetn`` alone, every register returns to its
  reset value, so software waits for ``STATUS.BUSY`` 0 and repeats steps 2
  to 5. A ``presetn`` during a commit lets the commit finish with its own
  values first. The registers read their reset values from the release on,
  and ``BUSY`` stays 1 until the automatic commit after it. The port has no
  wait states.
- ``pclk`` must run while ``rst_n`` is low. It may be stopped while no APB
  transfer is in progress.
- Configuration writes while ``CORE_RESET`` or ``BUSY`` is 1, and ``CTRL``
  writes while ``CORE_RESET`` is 1, end with ``apb_pslverr`` and change
  nothing.

The interface specification gives the timing of each reset and the outcome
of every conflict (sections Resets, Commit and Conflicts).

Misses
------

The release's databases (run clean_release_2) miss no target, and the
pending list is empty. A rebuild from a clean checkout has not repeated
them everywhere:

- Two builds of 1a36551 outside this project, each one ``make signoff``
  from a clean checkout, missed the top's slew limit at ``wire4361/A``:
  368.5 ps at SS, 356.4 ps at TT and 351.5 ps at FF, against 320 ps. The
  pin is the input of a repeater in column gap 1 on ``cfg_out[9]`` of
  station 1. Its net is 6.2 um long and read 12.6 ps at the route in run
  clean_head_2, so the ECO of those builds changed it. The cause is not
  known, and the miss was not reproduced here.
- The same build here (run clean_head_2) routed the top differently (hold
  -18.9 ps at SS before the ECO, against +10.3 ps in run pready_repair),
  so the routed top is not repeatable from one machine to the next. It
  stopped in the first ECO round on an incremental global route with
  congestion (GRT-0116), which 2860462 lets finish.
- Since 24ff2a6 the ECO judges the extraction after its third round and
  runs up to two more rounds while a slew or capacitance violator, a
  negative slack or a router marker remains, because a round's hold
  buffers, legalization and route come after its own slew repair (run
  eco_verdict: round 2 left a hop at 324.7 ps, which round 3 mended).
  ``make signoff`` at 24ff2a6 on the build of run clean_head_2 passed at
  both levels with ``--release`` (run eco_verdict). A miss that the last
  round leaves is printed and goes to sign-off, and the verdict reads the
  ECO's own extraction, which in that run agreed with sign-off's worst
  slew (314.2 ps).

Two margins deserve the integrator's attention:

- The gap-to-gap hops are 200 um nets with no row to buffer in, and their
  far ends lie near the 320 ps slew limit. The worst in run clean_release_2
  is 313.6 ps at ``wire4377/A``, the far end of ``net5100``. The ECO clears
  and holds the M6 tracks beside hops near the limit, and a hop over the
  limit hands its partition pins to a branch buffer beside its driver
  (five hops in run clean_release_2). Run clean_release, before that step,
  missed the limit on the ``scan_en`` hop ``net4516`` (365.8 ps), which ran
  beside two other hops, and on a hop laid on M2 at the spine's edge
  (327.2 ps), which the global-route stage now prevents (run spine_edge).
- The output ports' budgets count from the mean clock arrival at the
  registers. Read flat, the partitions' registers move that mean later
  (34.0 ps at FF in run flat_reference, 49.6 ps in run release_1_0), so
  the top's ECO holds ``pay_*`` and ``scan_out[7:0]`` 50 ps past the
  reference that its own sign-off uses (constraint notes, section Budget
  record). The chip's receiving registers should be timed against the flat
  figures.

Not checked
-----------

- The partition's Liberty views of release 1.0 are scalar. Against flat
  timing in run flat_reference (``make view-vs-flat``) they read up to
  36.3 ps optimistic in setup at SS (``scan_*``, ``u_proc3``), 62.4 ps at
  FF (``hin_*``, ``u_proc6``) and 16.0 ps in hold at FF (``hin_*``,
  ``u_proc0``), so timing at the next level must allow for it or be flat.
  The views stage now writes them over data and clock slew. Against the
  processor's own netlist they read within +1.0 and -0.9 ps (run
  repeat_build, constraint notes section Views over slew), apart from
  3.1 ps of hold where a strong cell drives an input at the pin. They have
  not yet been compared with flat timing of a top built on them.
- The register file has a typical timing view only, derated by 10%, no
  layout and no power data. Its timing, power and IR figures are
  estimates, and the GDS holds an empty cell for it.
- IR drop is static only. Current density and electromigration were not
  judged, and no dynamic drop was analysed.
- No noise or crosstalk analysis was run.
- ASAP7 has no antenna rules, so antennas were not checked at either level.
- There are no RC corners, since the kit has one set of extraction rules.
- The hand-off check tests that each view is there, not empty and holds the
  line that marks its kind, and that each level's LEF, Liberty views and
  netlist agree on every port bit and direction. It does not read a GDS
  beyond its size, and it compares no geometry or timing between the
  views. The written SDC is not read by sign-off, which reads the
  committed files.
- The top's own LEF and Liberty views were written only from the top's
  global-route database of one build, with the top's parasitics estimated
  from placement, and at SS only (see Decoder views). They have not been
  written from a routed top, and no tool of the next level has read them.
- The top's equivalence check compares the functional mode with the scan
  inputs of ``u_proc0`` to ``u_proc3`` held at 0, since the stitch by
  location feeds them from the top's own flops. The scan shift simulation
  covers those chains.
- Synthesis names the popcount registers of ``u_unsat`` by their flat
  index, so the RTL comparison matches them by function, and 8 of its
  31,648 compare points (``p4_count``) rest on 20,000 random cycles.
