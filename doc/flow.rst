Implementation flow notes
=========================

Tenino-LDPC is built at two levels. The partition ``ldpc_processor`` is
synthesized, floorplanned and placed on its own, and its abstract and timing
view stand for it eight times in the top ``ldpc_decoder``. Both levels go
through the same small Tcl library, driven by make, on the ASAP7 kit at the SS
corner (0.63 V, 100 C). This note covers synthesis to global placement.

Stages
------

Each stage reads the previous stage's result and writes its own under
``build/<block>/``. Make redoes a stage only when the content of its inputs
changes: beside each result lies a stamp holding a hash of the input files and
settings, and the stamp is rewritten only when that hash moves. Every tool runs
under a time-out, and its log keeps both output streams.

==================  ==========  ===================================================  ====================
stage               tool        result                                               target
==================  ==========  ===================================================  ====================
kit copies          make        ``build/kit/lib/*.lib``                              (on demand)
synthesis           Yosys       ``1_synth.v``                                        ``synth-proc``
floorplan           OpenROAD    ``2_floorplan.odb``                                  ``floorplan-proc``
global placement    OpenROAD    ``3_place.odb``, ``3_place.def``                     ``place-proc``
processor views     OpenROAD    ``ldpc_processor.lef``, ``ldpc_processor_SS.lib``    (for the top)
layout picture      KLayout     ``runs/<block>_place.png``                           ``flow-images``
==================  ==========  ===================================================  ====================

The top's targets end in ``-top``. ``make ci-flow`` runs synthesis, floorplan
and placement of the processor, then the flow's self-test (see Checks).
``PROC_RTL``, ``TOP_RTL``, ``PROC_SDC`` and ``TOP_SDC`` can be set on the
command line to run the flow on other sources.

The library ``flow/lib`` holds the kit settings, the common procedures and one
script per stage. Each block has four files of its own under
``flow/<block>/``: ``setup.tcl`` (names, targets and routing settings),
``floorplan.tcl``, ``clock.tcl`` (clock wire model, later the tree settings)
and ``eco.tcl`` (netlist edits, now the scan flop swap). Nothing of the kit is
kept in the repository. The flow reads the kit in place and copies at run time
only what it must change or decompress.

Thread counts
~~~~~~~~~~~~~

Every stage runs at a thread count that make sets, because the machine is
shared and several tools default to every core:

==========================================  ==================  =========================================
tool and stage                              threads             set by
==========================================  ==================  =========================================
synthesis (slang and Yosys passes)          ``THREADS`` (8)     ``read_slang --threads``,
                                                                ``YOSYS_MAX_THREADS``
OpenROAD stages, views and self-tests       ``THREADS`` (8)     ``set_thread_count`` in ``common.tcl``
detailed route, ECO route                   ``ROUTE_THREADS``   ``set_thread_count`` around the router
                                            (8)
GDS and pictures (KLayout)                  1                   (measured on the processor's GDS)
check scripts (OpenROAD, OpenSTA)           1                   the tools' default, which is 1
decoder views (OpenSTA)                     ``THREADS`` (8)     ``sta::set_thread_count``
``signoff run``                             ``SIGNOFF_CORES``   ``-j`` on every run in the Makefile
                                            (6)
Verilator builds of the tests               ``THREADS`` or 4    ``-j``
==========================================  ==================  =========================================

slang and Yosys are the ones that took every core. A synthesis of the
processor ran up to 16 threads at once on the 15-core machine without the
two settings and 5 with ``THREADS=4`` (run synth_threads), and the netlist
of both levels was the same byte for byte. The test benches' own Yosys
scripts (``tests/top/*.ys``) give slang 4 threads.

Repeatability
~~~~~~~~~~~~~

Two builds of one commit at the same thread counts must give the same
layout, so that a hand-off can be traced to its commit. ``make
repeat-check REPEAT_SECOND=other/build`` compares two build folders stage
by stage: the netlists and GDS as bytes, and each database as its DEF and
its global routes. The databases' own bytes may differ where the layout is
the same. From the global route on, the router's pin access on 8 threads
numbers its access points in the order in which its threads finish.

Builds of commit 34fc637 side by side (run repeat_build) gave the same
processor netlist, DEF, GDS and views byte for byte, also with a longer
build path and other environment variables, and with the C library held to
code without AVX, AVX2 and FMA. Two sources of variation were found:

- ``optimize_mirroring`` flipped other cells in another session (2 in the
  processor's clock-tree stage, 1 in the top's). Its ties of equal wire
  length follow the session's memory layout. The flow no longer runs it,
  which costs about 1% of the processor's placed wire length (310,176
  against 307,042 um in that run).
- The final SPEF carried the time of its writing. The final stage now
  writes it without a date.

One source is still open. New cells take the numbers that earlier repairs
freed, in an order that is not fixed. Two builds of c29d28a numbered the
clock-gate clones of the clock-tree stage differently, and the global
router, which repeats itself on one database, then routed two gated clock
nets differently (run repeat_build). Until that is removed, two builds of
one commit are not shown to give the same GDS.

Synthesis
---------

Yosys reads the RTL with its built-in slang front end, maps at SS and writes a
hierarchical netlist. The settings follow what the kit needs at this size:

- Mapping uses the LVT libraries only. LVT is the first Vt, so flops and clock
  buffers are LVT. SLVT and RVT are loaded in OpenROAD, where timing repair may
  swap a cell to SLVT. RVT has the same area as LVT in this kit, so it cannot
  help area and is used only for the clock gate cell.
- No full-adder map. ``synth`` runs without its own ABC pass, and ABC then maps
  the whole netlist once at a target of 889 ps. The Kogge-Stone carry map of
  ORFS is used for adders.
- The processor is mapped with the ORFS area script (which maps for delay).
  The top sets ``abc_script`` empty in its setup and is mapped with ABC's own
  script, whose mapper recovers area. With the area script the top kept an
  inverter behind most flop outputs and came to 39,908 cells, buffers and ties
  aside, against 27,494 with ABC's own script and a bound of 30,000.
- ``DFFHQx4`` and ``DFFLQx4`` are in the don't-use list with the platform's
  ``*xp*`` cells, ``SDF*`` and ``ICG*``, so flops map to ``DFFHQN``, which has
  a scan twin.
- Every module keeps its boundary. Slang gives each instance a module of its
  own, named after the instance path, and ``-hieropt`` carries constants across
  the boundaries. Cell names therefore keep the RTL hierarchy.
- Flop names are fixed before mapping: nets are split to bits and each flop is
  named after the net it drives with the suffix ``_reg``
  (``u_control/arrive_slot_q[1]_reg``), which keeps equivalence checks simple.
- The RTL clock gate ``ldpc_clock_gate`` is a latch model. It is read as a black
  box and replaced by ``flow/cells/ldpc_clock_gate.v``, an
  ``ICGx1_ASAP7_75t_R`` with ``ENA = enable | ~reset_n`` and ``SE =
  test_enable``. Synthesis stops if any latch is left.
- At the top, ``ldpc_processor`` is a black box. Slang leaves the block's
  parameter and its loop variables on the instances, which OpenROAD cannot read,
  so they are removed.

The run writes the cell count of every module, submodules included, to
``reports/cells_by_module.txt``.

Scan flops
----------

The floorplan stage swaps every ``DFFHQN`` for ``SDFH`` of the same drive by an
odb script, because ``scan_replace`` crashes on this kit. ``SDFH`` keeps the
``QN`` output, so ``D``, ``CLK`` and ``QN`` move over unchanged and no logic
inverts. ``SE`` joins ``scan_en``. Until the chains are stitched, each ``SI``
is tied to the flop's own ``QN``, which loads ``QN`` about as much as the
stitched chain will. The swap runs before the outline is sized, so the outline
counts the larger scan flops. The chains are stitched by location in a later
stage. The top's reset synchronizers (``DFFASRHQN``) have no scan twin and
stay as they are.

Processor floorplan
-------------------

The processor is a 2:1 block whose north edge faces the spine of the top. Its
data enters on the west half of that edge and leaves on the east half, and the
eight banks stand along the south edge.

Outline
~~~~~~~

The floorplan script measures the netlist after the scan swap and sizes the
core for 50% utilization (standard cells, taps and banks over the core). Taps
are estimated at one cell every 25 um of row plus two endcaps a row. The die
width is rounded up to a multiple of 0.864 um, so that half the die width is a
whole number of M5 tracks and the core a whole number of sites. The core keeps
1.08 um (four rows) to the die on every side.

On the RTL as committed at ``a6ab0f0`` (52,223 cells, 8,733 flops after
synthesis):

==================================  ==============
item                                value
==================================  ==============
cells after scan swap               7,366 um2
banks (8 x 8.36 x 33.6 um)          2,247 um2
taps, estimated                     104 um2
core for 50%                        19,436 um2
die                                 199.584 x 100.710 um
core                                197.424 x 98.550 um
utilization, measured with taps     49.9%
==================================  ==============

The specification's estimate was 164 x 82 um for 24,000 cells. The netlist
is twice that size, so the block grew to 200 x 101 um at the same utilization.

Banks
~~~~~

The banks form four facing pairs, flush with the south core edge. The west
bank of a pair is mirrored (MY) and the east bank is in R0, so both show their
M4 pins to a channel of 11.88 um between them. The channel holds the capture,
hold and write-mux cells of both banks, and its rows get an endcap tap at
each end. The outer pairs are flush with the west and east core edges, and the
middle pairs share the rest evenly (27.7 um between pairs on this outline).

The pairs follow the data flow, west to east:

============  =============  ==================  ============================
pair          banks          orientations        origin x (um)
============  =============  ==================  ============================
1             ``ch_a ch_b``  MY, R0              1.080, 21.320
2             ``e_a0 e_b0``  MY, R0              57.355, 77.595
3             ``e_a1 e_b1``  MY, R0              113.629, 133.869
4             ``e_a2 e_b2``  MY, R0              169.904, 190.144
============  =============  ==================  ============================

All banks stand at y = 1.104 um, where the placer puts their pins on M4
tracks. The channel banks are written only by the input staging from ``hin``
and read only by the variable pass, so they take the west end under the ``hin``
pins. The six edge banks carry the check loop (forward realigner, check unit,
inverse realigner and back), which is most of the bank traffic, so they take
the middle and east, each pair holding the A and B bank of one delay. The
variable unit, which reads four banks of a type and drives ``hout``, then
sits towards the east half.

Pins
~~~~

Every signal pin is on M5 along the north edge, five tracks (0.24 um) apart.
A ``hout`` pin lies exactly half the die width east of its ``hin`` pin, so
that every hop between neighbours at the top is equally long. From west to
east the edge carries:

- ``hin_ctrl[7:0]``, then ``hin_data`` in lane order (for each lane the
  channel, ``q0``, ``q1`` and ``q2`` nibbles), then ``scan_in[7:0]``;
- the middle group across the centre line: ``cfg_word[11:0]``, ``rst_n``,
  ``clk``, ``scan_en``, ``cfg_word[23:12]``;
- ``hout_ctrl``, ``hout_data`` and ``scan_out`` in the same order as their
  inputs.

Power
~~~~~

The grid is M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) and M6 straps
(0.288 um, 5.4 um pitch). The M6 straps are the block's supply pins. Over the
banks, a macro grid adds M5 straps every 2.7 um, which join the banks' M4
supply rails and the M6 straps above. Signals route on M2 to M6.

Top floorplan
-------------

The top is a full-height column of top logic on the west side, then two rows
of four partitions facing a horizontal spine. The lower row holds ``u_proc0``
to ``u_proc3`` west to east in R0, the upper row ``u_proc4`` to ``u_proc7``
east to west in R180, so every hop runs half a partition plus a gap along the
spine, and the turn from ``u_proc3`` to ``u_proc4`` crosses it at the east
end.

The outline and origins below are those of run flow_place, the first
placement of both levels. The spine has since grown to 11.88 um (see
Routing), and the die of run flat_reference is 897.048 x 216.540 um.

==================================  ==============================================
item (run flow_place)               value
==================================  ==============================================
partition                           199.584 x 100.710 um (placed processor)
spine height                        10.8 um
column gap                          10.8 um
core height                         2 x 100.710 + 10.8 = 212.220 um
top cells after scan swap           6,783 um2
top-logic column                    58.536 um (the cells at 55% of its area)
core                                900.504 x 212.220 um
die                                 902.664 x 214.380 um
utilization with partitions         87.8%
==================================  ==============================================

In run flow_place the partitions stood at these origins (um):

=============  ========  =================  =============  ========  =================
lower row      orient    origin             upper row      orient    origin
=============  ========  =================  =============  ========  =================
``u_proc0``    R0        70.416, 1.080      ``u_proc7``    R180      70.440, 112.590
``u_proc1``    R0        280.800, 1.080     ``u_proc6``    R180      280.824, 112.590
``u_proc2``    R0        491.184, 1.080     ``u_proc5``    R180      491.208, 112.590
``u_proc3``    R0        701.568, 1.080     ``u_proc4``    R180      701.592, 112.590
=============  ========  =================  =============  ========  =================

The gaps are 10.8 um, below the specification's 12 um, which leaves the
top's own rows in each gap wide enough for the column stations and their
endcaps. In run flow_place the spine was 10.8 um too.

Partition origins fall on a 0.432 um grid (sites and M5 tracks). A processor
is a whole number of M5 tracks wide, so its pins cannot sit on tracks in both
R0 and R180 at the same origin grid: the placer moves the R180 row by half a
track (0.024 um), and the core keeps 0.432 um of slack on the east side for it.

The spine has no rows (the rows across it are cut back to the column) and a
placement blockage, so it holds no cells. No top pin lies on it, and no strap
below M7 crosses it. Its global-route adjustment is 0.1 on M2 to M7, against
0.25 elsewhere.

The broadcast and reset stations of column c (``u_cfg_station<c>``,
``u_rst_station<c>``) are packed into the rows of the gap west of the column,
just below the lower row's top edge, and fixed before placement. Their
inverters drive the hop to the next gap and are raised to ``INVx3`` first, since
repair would otherwise upsize them in place over their abutting neighbours.

Stream, scan, clock and reset ports are on the west edge (M4), within the
lower row's height: LLR ports lowest, then ``scan_in``, clocks and resets,
``scan_out`` and the payload ports. The APB ports are on the north edge above
the column (M5).

Power comes from an M8 and M9 mesh (1.6 um straps, 21.6 um pitch) with the
supply pins on M9. Pairs of M7 straps (VSS and VDD, 0.544 um wide, 0.448 um
apart) run down from M8 over the whole die at 10.562 um, a twentieth of the
column pitch of 211.248 um, so that one pair stands at the centre of every
gap. Over the partitions they land on the partitions' M6 pins, and in the
column and gaps they reach the rails through via stacks. Signals route on M2
to M7, and only M7 is free over the partitions, since their abstract blocks
M1 to M6 over the whole outline. The via stacks and the vias onto the
partitions' pins are cut at a pitch of 0.34 um across the M7 strap and 0.08
um along it. At the stock pitch the V6 cuts of the stacks stood 34 nm apart,
against the kit's 45 nm, which gave 36,076 DRC faults in the first routed
top. Both passes that cut the stacks at 0.08 um instead stopped in detailed
routing at 54 and 71 markers.

The third pass had its straps every 10.8 um, which put gap 1's pair at the
gap's west edge. The clock trunk's buffers at the gap's centre and the cells
at its east edge were then 5 to 9 um from the pair along the M1 and M2 rails,
and dropped 18.4 mV on VDD and 19.7 mV on VSS, against 7 mV or less
elsewhere in the top. The cells there draw only 0.2 mW, so the drop lay in the
rails, not in the stacks. Centring the pairs keeps every gap cell within
5.4 um of a strap.

The partitions are read through an abstract (``write_abstract_lef``) and a
timing model (``write_timing_model``), without the clock port's driving
cell. Once the processor's routed views exist, the top is floorplanned,
placed and routed against them, so that its database keeps the abstract that
sign-off reads. Until then the views written from the placed processor, with
ideal clocks, stand in. The first routed top kept the placed abstract, whose
obstructions differ, and four of its nets ran into the partitions.

The routed abstract gives each of the partition's M6 supply straps as
eighteen overlapping pieces of about 11 um. The IR check attaches a hardened
block's whole current to one point of each of its supply pin shapes, so
straps given whole put all 54 mA of a partition on its centre line. An
analysis of the second pass's routed top (OpenROAD's ``analyze_power_grid``
with the partitions' power alone and the bump points as sources) dropped
29.8 mV (4.3%) with whole straps and 4.5 mV (0.6%) with the pieces, and the
sign-off run of the third pass read 4.5 mV at the partitions' terminals. The
pieces overlap by 1 um, so every via of a top M7 strap lies inside one of
them.

Placement
---------

The placement stage runs the same steps at both levels:

1. Remove the synthesis buffers, give every constant load its own tie cell and
   every port its own buffer (``BUFx4``).
2. Timing-driven and routability-driven global placement at a target density
   of 0.60.
3. The buffer tree of ``scan_en`` (see below), then ``repair_design`` for
   slew, capacitance, fanout and long wires.
4. One bounded round of ``repair_timing``, no last gasp: in the processor
   20% of the failing endpoints and five passes, which keeps the CI run
   short, at the top all of them and 20 passes.
5. Every cell that repair left outside the rows (over a macro or a partition,
   or in the spine) is moved to the nearest row, then detailed placement.
6. ``repair_design`` once more for the nets that legalization lengthened, the
   same move into rows and detailed placement, then the checks and the
   timing report.

Step 5 matters at the top. Repair puts a buffer where its net needs one,
often over a partition, and the legalizer's own search then sent it hundreds
of microns away: a ``BUFx16f`` of the configuration broadcast landed 420 um
from its net and added 1.6 ns to the path.

The SDC holds ``scan_en`` at 0, as in ``func``, so its net is a constant that
repair never buffers: unbuffered, the processor's 8,733 ``SE`` pins showed
slews of 86 ns against the library's 320 ps. Left free, the net has no
arrival and repair skips it as well. The flow therefore builds its own tree
after global placement. The loads are cut in halves across their longer side
until each group has at most 24, and each group gets a ``BUFx4`` at its
centre. The levels above use ``BUFx12f`` with a fanout of 8, up to one
buffer at the port.

Clocks are ideal, wires are estimated from placement and clock wires on M5.
Signal wires take the platform's estimate at both levels. The first routed
top had estimated them on M6 and M7, since its long nets run there, and its
entry then came out 150 ps slower than the estimate, with 545 pins over the
slew limit. The top's ``repair_design`` therefore keeps 20% of slew and
capacitance in hand, and its repair after the clock tree 20 ps of setup.
With these, the routed top of the third pass came out better than the
tree's estimate (-1.6 ps against -47.4 ps), with 50 pins over the slew
limit. A pass with 35% in hand added so many repeaters to the column that
its detailed route stood at 71 markers, and it was stopped.
Long-wire repair is left out at the top (``-max_wire_length 1000``), since no
top net is longer than the partition pitch and no repeater can stand between
the gaps.

The report (``reports/place_timing.txt``) gives WNS, TNS, the number of slew,
capacitance and fanout violators, the Vt mix, the 30 worst endpoints of each
path group, the five worst paths in full and the hold summary.

Checks
------

Every check stops its stage with an error, so make fails on it.

====================  ========================================================
check                 fails when
====================  ========================================================
sdc                   the SDC cannot be read, or reading it prints any STA
                      warning or error, such as a name that matches nothing
constrained           ``check_setup`` lists any item (an unconstrained
                      endpoint, an unclocked register, a loop, a
                      generated-clock fault), or a port that reaches a
                      register has no constrained path
macros                a macro is not fixed, has another orientation than
                      allowed (R0, MY in the processor, R0, R180 at the top),
                      lies outside the core, is off the manufacturing grid or
                      overlaps another
supplies              a supply pin of any instance is unconnected or on a net
                      of the wrong kind, or ``check_power_grid`` finds an open
                      on VDD or VSS
====================  ========================================================

The port test is needed because ``check_setup`` does not list a port that
lost its delay: such a port is no endpoint at all. A block can waive named
items in its setup. The processor waives none. The top waives ``scan_in``
and ``scan_out`` of chains 0 to 7, which have no arcs in the processor's view
until the chains are stitched, since the processor leaves ``scan_in`` unused
and ties ``scan_out`` low.

``make flow-selftest`` loads the placed processor, shows that the checks pass
on it, then damages it once for each fault below. Each check must fail on
its fault, or the self-test fails. ``ci-flow`` runs it after placement.

==============  ============================================================
check           fault
==============  ============================================================
sdc             reads ``tests/cases/flow_checks/unmatched_name.sdc``, a
                false path from a port that does not exist
constrained     drops the output delay of ``hout_data[0]``
constrained     disconnects the clock pin of one scan flop
macros          moves ``g_bank[1]`` onto ``g_bank[0]``
supplies        disconnects the VDD pin of one standard cell
==============  ============================================================

Limits of the placed results
----------------------------

- The chains are not stitched and no clock tree exists, so hold and skew are
  ideal and the top's scan ports of chains 0 to 7 are waived.
- Only SS is timed, and placement repairs SS only.
- The processor views come from the placed database with ideal clocks. Their
  clock-to-output will change once the tree exists.
- The flow times ``func`` only, with ``scan_en`` at 0. The shift paths get
  their hold repair once a later stage reads the SDC with
  ``SDC_FREE_SCAN_ENABLE=1``.
- Nothing is routed, so the spine's capacity and the M6 and M7 wire estimate
  at the top are not confirmed.

Top back end
------------

The top's back end takes the placed ``ldpc_decoder`` through scan, clock,
routing, fill and GDS, and derives the bump feed points that sign-off's IR
analysis needs. It follows the processor's back end stage by stage, shares
its procedures and its detailed-route stage, and keeps what only the top
needs in ``flow/lib/partitions.tcl`` and, for the spine, in
``flow/lib/spine_top.tcl``. The settings are in
``flow/ldpc_decoder/clock.tcl``.

==================  ========================  ==========================================  ===============
stage               script                    result                                      target
==================  ========================  ==========================================  ===============
scan                ``stitch_top.tcl``        ``4_1_scan.odb``, ``scan_chains.txt``       ``scan-top``
clock               ``cts_top.tcl``           ``4_cts.odb``                               ``cts-top``
global route        ``route_top.tcl``         ``5_1_grt.odb``, ``grt_congestion.txt``     ``grt-top``
detailed route      ``detail_top.tcl``        ``5_2_route.odb``                           ``route-top``
ECO                 ``extract_top.tcl``,      ``5_3_eco.odb``, ``eco_summary.txt``         ``eco-top``
                    ``eco_top.tcl``
fill and reports    ``finish_top.tcl``        ``6_final.odb``, ``.def``, ``.spef``        ``final-top``
GDS                 ``gds.py``                ``6_final.gds``                             ``gds-top``
bump feed points    ``bumps_top.tcl``         ``flow/ldpc_decoder/bumps.toml``            ``bumps-top``
pictures            ``image.py``,             ``runs/ldpc_decoder_route.png``,            ``backend-top``
                    ``congestion_image.py``   ``runs/ldpc_decoder_grt_congestion.png``
==================  ========================  ==========================================  ===============

``make backend-top`` builds all of them and ``make backend-top-selftest``
shows each check failing on a damaged input. The stamps work as in the
implementation flow.

Partition views
~~~~~~~~~~~~~~~

The stages read the processor's routed views from ``build/views`` once its
LEF and all three Liberty corners are there, and otherwise the placed views
of the implementation flow. The placed view is a stand-in only: it has a slow
corner alone, which then serves the fast corner too, and it was written with
ideal clocks, so its clock pin carries the whole unbuffered clock net
(606 fF) and no insertion delay. ``TOP_PROC_VIEWS`` overrides the choice,
for example with a copy of the views that stays fixed while the processor
is rebuilt, and ``PROC_CHAINS`` does the same for its chain file.

The routed views are timing models from ``write_timing_model``, which the
views stage then characterises over the slews that the routed top delivers.
Each setup and hold check becomes a table over the data slew (5 to 350 ps)
and the clock slew (0 to 160 ps), taken from the derated timer. Each clock
to output arc becomes a pair of tables over the clock slew and the model's
load axis, one with the latest arrival and one with the earliest, taken at
each load without derates, since the top derates the view's arcs itself.
The pair is told apart by complementary conditions on ``clk``, because
OpenSTA keeps only one of two identical arcs. The output pins lose the
capacitance of their wire inside, which these arcs already hold. The stage
takes about 6.5 min a corner on 2 threads, most of it in reading the SPEF
again at each of the seven loads.

The database keeps the abstract the top was floorplanned with. Every stage
therefore checks that the LEF it reads has the same outline and signal pins.
``make signoff`` builds the top in a make of its own once the processor is
done, so that the top's floorplan reads the routed abstract. The processor's
sign-off run (4 jobs, ``SIGNOFF_PROC_CORES``) goes on beside the top's back
end. Once the top is built, its sign-off run, the scan shift, floorplan and
utilization checks and ``make handoff`` run side by side, and flat timing
and the clock check, which read the parasitics of both sign-off runs, come
last.

The processor's own insertion is read from the clock tree arcs of its view
(``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``), midway
between the two. The placed view has none.

Scan
~~~~

The chains are stitched by location after placement:

=====  ==========================================================  =======
chain  path                                                        clock
=====  ==========================================================  =======
0-7    ``scan_in[c]``, a band of the column below the spine,       ``clk``
       ``u_proc0`` to ``u_proc7`` on their own chain ``c`` with
       the station flip-flops of the gaps between them, a band of
       the column above the spine, ``scan_out[c]``
8      ``scan_in[8]``, every ``pclk`` flip-flop, ``scan_out[8]``   ``pclk``
=====  ==========================================================  =======

- The 12 stages of the ``ldpc_sync`` instances go back to plain ``DFFHQN``
  flip-flops, so that no chain can hold them. The reset synchronizers have
  no scan twin anyway.
- Every chain starts and ends on the top's own flip-flops, so the ports and
  the partitions only meet flip-flop to flip-flop hops. When ``scan_in``
  drove ``u_proc0`` directly, the port's 400 ps budget and a 160 um hop to
  the partition's scan pins missed setup in ``func`` in flat timing.
- The column's ``clk`` flip-flops are sorted by height. The lower half is cut
  into eight horizontal bands, one for each chain's way from its port to
  ``u_proc0``, and each is walked west to east in columns of 2.16 um. The
  upper half is cut the same way for the way back from ``u_proc7``, walked
  east to west. A band starts at the end nearest the pin that feeds it, and
  the ``scan_in`` port buffers are moved back beside their ports.
- The station flip-flops in gaps 1 to 3 join the hops that cross their gap
  anyway: those below the spine the hop between the lower row's partitions,
  those above it the upper row's. Each chain takes an even part of every
  gap, in the order of its partition pins. A chain therefore never crosses a
  partition column to reach a station, and the return buffers of the first
  stitch are gone.
- The column's share of each chain is set so that the whole chains, the
  partitions' segments included, differ by at most one flip-flop.
- Chain 8 had no port buffers and a tie cell on ``scan_out[8]``. The tie cell
  goes and both ports get a ``BUFx4``.
- After the clock tree both bands of a chain are ordered again, as in the
  processor: within windows of 20 um each runs from the latest clock leaf to
  the earliest, and the flop next to a scan port is the one of its window
  nearest the mean arrival. The station flip-flops keep their order. On
  the stitch of the table below, with the band before ``u_proc0`` left in
  place, the clock stage found 7962 hold misses and stopped at the resizer's buffer
  limit. With both bands ordered it found 6758 and repaired them with 7633
  buffers.

The stage report gives each chain's length and its first, longest and last
hop, measured pin to pin with buffers left out. The figures below come from
the placed top of the latest full top run: that run's own ``4_1_scan.odb``
for the first stitch, and the scan stage rerun on the same ``3_place.odb``
for the stitch by location.

=========================================  ===================  ============
hop                                        first stitch         by location
=========================================  ===================  ============
``scan_in[c]`` to the first element        160 to 163 um        3 to 53 um
longest hop between two top flip-flops     650 um               18 um
top flip-flop into ``u_proc0``             (none)               85 to 155 um
``u_proc7`` to the first top flip-flop     up to 183 um         up to 114 um
last flip-flop to ``scan_out[c]``          up to 120 um         up to 110 um
chain length, chains 0 to 7                9879 to 9888         9884 to 9885
=========================================  ===================  ============

The hop into ``u_proc0`` is the long one that remains, because the
partition's scan pins sit 67 um inside its west edge and the lowest band
ends 85 um below the spine.

No lockup latch is needed. Every hop between partitions runs between clock
pins that the trunk reaches within 2 ps of each other after the tree (14 ps
on CUGR's routes), and the top's
flip-flops are balanced to the partitions' own flip-flops (see Clock), so
the chain's crossings see no more skew than a hop inside a block.

``scan_chains.txt`` has the processor's format: a header line for each chain
(ports, length and whether a bit arrives inverted), then its flip-flops from
``scan_in`` to ``scan_out``. The partitions' flip-flops are listed under their
instance (``u_proc3/...``) from the processor's own chain file, so every
chain is complete from port to port.

Clock
~~~~~

``clk`` reaches the partitions through a trunk of ``BUFx16f`` built by the
flow, and the top's own registers through delay lines that put them one
partition insertion behind the partition pins.

The trunk is an H-tree along the spine. The root buffer stands at the port,
and the root line runs through the gaps of columns 0 and 1 to the centre gap
(gap 2). From there one branch goes to gap 1 and one to gap 3, each 210 um
long. The buffer in each of those gaps drives four leaf buffers beside it,
one for each partition pin of its two columns, and each leaf buffer drives
its pin 105 um east or west alone. Every stage after the root is in a gap
row next to the spine. With the four pins on one net, the routed last stage
had 339 ps of slew at the pins, since each pin carries 10.9 fF, the
partition's 50 um lead to its own root buffer. The trunk's wires keep the
default width and spacing: at double width they left rectangle-only markers
on M4 and M5 at their vias that the detailed router did not clear.

The top logic and the stations in gaps 1 to 3 tap the trunk near where the
partitions do, so that most of the trunk is common to both ends of every
crossing and its variation cancels. The top logic's line starts with a
return buffer in gap 1 and one in gap 0 and continues in the column, and its
tap in gap 1 is the latest trunk net that is still early enough. The
stations hang on the branch net in their gap. Delay buffers (``BUFx2``) are
added in front of each group until its mean arrival at SS is within half a
buffer of

    partition pin arrival + partition insertion

so that a hop from the entry into ``u_proc0``, from ``u_proc7`` into the
exit, or from a station into its partitions sees about as much skew as a
hop between partitions. Only SS is balanced. The lines are mostly cells and
the trunk has long wires, so the fast corner comes out 15 to 60 ps apart,
with the top logic early (routed top, run top_backend, second pass).

Inside the column the flow first clones every clock gate as the processor
does (one ``ICGx5`` for each 20 um tile of its flops, at most 16 flops a
clone), and ``clock_tree_synthesis`` then builds the column's tree below the
top logic's line and the tree of ``pclk``, and nothing else. It builds one
tree for the clock gates and one for the other registers, so the earlier of
the two gets delay buffers up to the other's mean arrival. The builder hung the
``pclk`` reset synchronizer, at the west edge by ``presetn``, on a leaf
buffer 120 um away, and its clock slew was 106 ps against the 60 ps limit.
Every sink more than 50 um from its leaf buffer now gets a ``BUFx12`` of its
own at the centre of such sinks, before the lines are balanced. That left
the synchronizer at 72.0 ps at TT in the third pass: it stood 40 um from its
leaf, whose net ran on 120 um to the far buffer. Every register clock pin
whose slew, estimated at SS on placement parasitics, is over 54 ps (the
60 ps limit less a tenth) therefore also gets a ``BUFx12`` beside it, in up
to three rounds. On the third pass's tree this estimate read 75.9 ps at
that pin and nothing else over 53 ps.

Once the trees stand, ``::clock_tree_built`` is set, the SDC is read again so
that the port budgets count from the registers' mean arrival, and setup and
hold are repaired before detailed placement, as ``signoff help closing``
asks. Hold is repaired 20 ps past zero, since the global routes moved the
trunk and the top's tree by 20 to 60 ps against the estimate that the lines
were balanced on.

The steps that the two levels share are written once.
``flow/lib/clock_tree.tcl`` holds the clock gate clones, the builder's call,
the clock buffers, the detached macro clock pins, the reorder of one scan
band and the legalization, and ``flow/lib/cts_common.tcl``, which
``cts.tcl`` and ``cts_top.tcl`` source after their own steps, reads the SDC
again, repairs, checks and reports, as ``finish_common.tcl`` does for the
final stage.

Run from the same scan databases, the shared scripts gave the same reports
and scan chains as the two separate ones, and the same databases up to
``optimize_mirroring``, which the flow no longer runs (see Repeatability).

Routing
~~~~~~~

Signals route on M2 to M7 and reach the cells' pins on M1, clocks on M4 to
M7. Over the partitions only M7 is free, since their abstract blocks M1 to
M6, and M8 and M9 carry the supply mesh.

The spine is where the top is tight. Gap 1 is crossed by the hops
``u_proc0`` to ``u_proc1`` and ``u_proc6`` to ``u_proc7``, each 264 handoff
nets and 8 scan nets, and by the station chain, the trunk and the scan
enable, about 580 nets. Gap 3 carries as many. Since the upper row is turned
round, both hops of a gap run side by side over the 45 um around it. The
spine is therefore 11.88 um high, the most whole rows (44) within the
specification's channel limit of 12 um, and holds these tracks:

=========  ============  ==========
layer      pitch (um)    tracks
=========  ============  ==========
M2         0.039         307
M4         0.048         248
M6         0.064         186
total                    741
=========  ============  ==========

The spine keeps all its tracks (an adjustment of 0, within the
floorplan's limit of 0.1). The column's rows are derated by 0.25 as in the
processor, through a region that stops 1 um short of the partitions and of
the die edge and leaves out M7: in a gcell without tracks (at a partition's
edge, at the die edge or under an M7 strap) the router's reduction wraps
round to a capacity of 65,000 tracks, with only a warning (GRT-0113,
GRT-0114), so the stage fails on that warning.

Neither global router puts a hop on M2. FastRoute left M2 empty in the
spine and overflowed M6 by 190,000 tracks, also with M4 and M6 derated in
the spine. CUGR used M4 and M6 alone, also with half of both blocked, and M4
and M6 hold 434 tracks, fewer than the nets. The top is therefore routed
with CUGR, whose hops run straight, and the horizontal guides in the spine's
gcell rows are then dealt out again over M2, M4 and M6
(``spread_spine_guides``):

- A guide on M2 needs a via stack through M3 and M4 at each end, which a
  full M4 blocks. M2 therefore takes only what M4 and M6 cannot carry in each
  gcell column, and from the guides whose ends lie where the spine is least
  crowded.
- Guides that reach out of the spine into the column or a gap stay on M4 or
  M6, since M2 there carries the rails and the cells' pins.
- Guides of nets whose pins span more than 150 um, the broadcast and reset
  nets from one gap to the next, take M6 first and never M2, as clock
  guides do. On M4 and M2 the third pass's broadcast nets read 5.7 kohm over
  203 um (28 ohm/um) and up to 469 ps of slew behind a ``BUFx16f``.
- Clock guides go first, then those of the long nets, then the guides that
  reach out, then the longest. Each keeps its row
  and layer if a track is free over its whole length, and otherwise takes
  the nearest row with a free track on its layers. A guide that moves gets a
  one-gcell via stack at each end, over both rows and through M5 where it
  changes row.

The stage then checks that the guides in the spine need no more tracks than
it has. A guide on M2 that ends under a full M4 does not route clean: dealt
out without regard to that, the spine alone still had about 29,000 markers
in the detailed router's second pass, against 1,700 after it with these
rules (on the earlier 10.8 um spine).

CUGR sends a few nets round the crowded spine: station nets into the
partitions' ``cfg_word`` pins ran 2.5 times their bounding box and missed
setup by 435 ps. Before the spine's guides are spread, every net of two to
four pins with a bounding box over 50 um and guides more than 1.6 times as
long is therefore routed again by FastRoute alone, which sees no other net
and takes it straight, and the spreading then finds it tracks. The clock
trunk, the delay lines and every other clock net of at most eight pins over
50 um are routed again the same way: on CUGR's routes the trunk reached the
partitions at about 930 ps at SS instead of the 480 ps of the clock-tree
estimate.

FastRoute runs the trunk along the gcell rows at the spine's edges, where
its buffers and the partitions' pins lie, and there it put the centre
branch on M2 although clock nets are held to M4 to M7. At the branch's far
ends that gave 507 ps of slew. The spreading therefore also takes the
horizontal clock guides from three rows either side of the spine, deals
them out first, on M6 where it has a track and never on M2, and moves them
into the spine's rows. The trunk's branches then lie on M6, whose
resistance is 60% of M4's. A route of the trunk alone on M6 and M7 did not
serve: the signal nets' route that followed in the same session wrote back
the trunk's earlier guides.

The nets from one gap to the next are taken from the same three rows
either side, since the routers laid some of them on M2 in the row across
the spine's lower edge. In run flat_reference one such hop (``net4525``)
reached 319.994 ps of slew there, and at the global route of run
clean_release that row held it and a 317 um net on M2 again. With the edge
rows included, the global route of the same database left no such guide on
M2 within three rows of the spine (run spine_edge). This has been judged
at global route only.

The timing that the stage reports after the second route is from before
the spreading, so for the trunk it is the M2 route's. OpenROAD builds no
connected route from guides that have been moved (EST-0026), so timing on
the spread guides cannot be read, and the trunk's figures come from the
routed database.

Timing is repaired after the clock tree only, on placement parasitics. The
global-route stage reports it twice: on CUGR's routes, and again once the
detoured and clock nets are routed again. The second route replaces the
router's own routes with those of the few nets. CUGR supports no incremental route (the resizer
stops with GRT-0703) and no second full route in a session before its
guides are cleared, and the resizer cannot build a tree from some of its
routes (RSZ-0074).

The congestion picture shows each gcell in the colour of its fullest layer,
from blue (empty) over green and yellow to red (full) and magenta
(overflow), with the partitions and the spine framed. In the spine it shows
the guides as spread. Elsewhere it shows the grid as FastRoute leaves it
after routing the detoured nets, which counts blocked tracks as used, so
the partitions read full. CUGR's own map, with the spine as it routed it, is
kept beside it (``grt_congestion_routed.txt``).

Detailed routing is the processor's stage. Its marker report is also
written after every tenth pass (``reports/route_drc.rpt-10.rpt`` and so on),
which places the markers of a run that does not end. The top's route ends
after 30 passes (``TOP_ROUTE_END_PASS``), since the first one had stalled at
83 markers from its 14th pass on, and the router writes a database only
when it ends. A route that ends with markers hands its database on
(``detail_top.tcl``), and sign-off's routing and DRC checks judge them. Any
other error still stops the stage, and the final stage repeats the
placement and supply checks.

The top's route peaked at 47 GB on 8 threads, from its 8th pass (the first
on stubborn tiles) on, against 15 GB before, and again reached 41 GB there
in the first try of run top_closure. This machine has 48 GB, so the top's
detailed route runs on 6 threads (``TOP_ROUTE_THREADS``), and a swap file is
still needed. It took 67 min there at a peak of 33.6 GB in run
clean_release. The ECO rounds route on 12 threads
(``TOP_ECO_ROUTE_THREADS``, see ECO on the routed top), since on 8 they
peaked at only 21.3 GB and took 75 min in that run.

``make signoff`` took about 6 h in run clean_release with ``THREADS=4``,
which left too little of a working day for the records. The default is now
8 threads for the stages outside the router, as in runs clean_head and
release_1_0, whose processor came out the same as with 4, and the two flat
timing modes and the clock check run side by side at the end. With these
settings run clean_release_2 took 4 h 51 min: the processor 1 h 24 min to
GDS (with the same figures as before), the top's route 62 min on 6 threads
(peak 35.6 GB), its ECO 56 min on 12 threads (peak 26.0 GB), its sign-off
run 50 min and the flat timing and clock check 13 min.

ECO on the routed top
~~~~~~~~~~~~~~~~~~~~~

The routed top is repaired on its own extraction in three rounds, and in up
to two more where the third leaves a miss, since slew, setup and hold read
differently there than on the global routes that the earlier repairs saw.
Each round is two sessions and writes a database of its own,
``5_3_eco_N.odb``, so that a stopped run goes on from the round that it
stopped in:

#. ``extract_top.tcl`` reads the round's input database, extracts it, writes
   the SPEF, and reports the figures before the round. It never writes the
   database, because ``extract_parasitics`` rewrites the routed wires without
   the router's patches. The release run's ECO extracted in the same session
   that wrote ``5_3_eco.odb``, and its top then failed sign-off's routing
   check with 17,279 faults (9,582 of them Min Area on M2) and the DRC deck
   with 49,233 V1 enclosure faults, where the router had reported one
   marker.
#. ``eco_top.tcl`` reads the input database and that SPEF into both corners
   (SS and FF), repairs, legalizes the new and resized cells, takes the
   wires off the touched nets and routes again.

Placement estimates are switched on before the SPEF is read, so that a net
that the repair creates or changes is estimated from placement while every
other net keeps its extraction. Without them the resizer falls back to
wire-load models (EST-0027).

A round's hold buffers, its legalization and its route come after its own
slew repair, so no check of that round reads what they did; the next
round's extraction does. The extraction after the third round is therefore
judged by ``flow/lib/eco_verdict.py``: a slew or capacitance violator, a
negative setup or hold slack (SS setup, FF and SS hold) or a router marker
brings a fourth round, and the same judgement after it a fifth
(``TOP_ECO_MORE_ROUNDS``). The last extraction gives the figures after the
ECO (``reports/eco_after.txt``), ``5_3_eco.odb`` is a copy of the last
round's database, and ``reports/eco_summary.txt`` puts the rounds side by
side. A miss that the last extraction still shows is printed and left to
sign-off. The verdict's figures are the ECO's own extraction and the
library's 320 ps limit, not sign-off's extraction. ``make
eco-verdict-selftest`` (part of ``make ci``) runs the verdict on the cases
in ``tests/cases/eco_verdict``: clean figures pass, a slew violator, a hold
miss and a marker each ask for a round, and an empty, short, non-numeric or
missing file or a slack that is not a number stops it with status 2.
In run eco_verdict the verdict found nothing after round 3. Run again from
that run's round-2 database with ``TOP_ECO_ROUNDS="1 2"``, it read the one
slew violator that round 2 had left, ran round 3 as its extra round and
gave the same database byte for byte.

The repair, between ``global_route -start_incremental`` and
``-end_incremental``, has these steps:

- **Hops near the limit.** A hop from one gap to the next runs about
  200 um on M6 (15 ohm/um) with no row to buffer in, and the release run's
  far ends read up to 361 ps. Three quarters of a hop's capacitance is
  coupling, most of it to the wires on the M6 tracks either side (48.8 of
  57.9 fF on the hop into ``wire4508``). A net whose pins span more than
  150 um and whose worst load reads within 40 ps of the 320 ps limit is a
  hop near the limit, and its neighbours lose their wires before the route
  (see below). Nets driven by tie cells (constant partition inputs) are
  neither hops nor kept from the clearing. The clock trunk's gap-to-gap
  nets count as hops too (commit 57c0aa0), since in run release_1_0 the one
  into ``clk_trunk_gap1`` read 343 ps with 48.4 of its 57.5 fF coupling.
- **Hop branches.** Most hops feed the two partitions between their gaps on
  the way, at pins in the middle of the partitions' spine edges (7.8 fF
  each). Where two hops run on neighbouring tracks, neither is cleared: in
  run clean_release the ``scan_en`` hop ``net4516`` read 365.8 ps at
  sign-off with 21 of its 50 fF coupled to two configuration hops beside
  it, and from sign-off's extraction its Elmore delay to the far repeater
  falls from 145.8 to 115.9 ps without the partition pins. A hop whose
  worst load is over the 320 ps limit (not only near it) therefore hands
  its partition pins to a branch buffer of its driver's type placed beside
  the driver, and carries only its far repeater. The branch nets are kept
  ``dont_touch`` like the other spanning nets, and both nets are routed
  again. In run hop_branch six hops branched in the first round and
  ``net4516`` fell from 440.8 to 223.0 ps.
- **Crowded loads.** Select nets of the entry fan out to 30 or more loads
  over 40 x 70 um of the column, where the routed far loads read up to
  373 ps. The resizer's estimate of such a net, rebuffered, did not foresee
  it. A net within 40 ps of the limit with more than nine loads has its loads
  split into groups of at most eight, by halving the longer side, each group
  behind a ``BUFx4f`` at its centre. Before commit 1cc718d
  the loads were passed to ``get_pins`` as one list, in which bracketed
  names matched nothing (STA-0363), so the groups of such pins (scan
  enables in ``u_exit/u_payload`` and the column stations) stayed
  unbuffered in runs eco_rounds and hop_tracks.
- ``repair_design`` with 10% margins on slew and load. Nets whose pins span
  more than half a partition (100 um) are kept ``dont_touch``, because the
  repair can only add a repeater beside the one in the gap, which the
  placement estimate credits and the routed top does not.
- ``repair_timing`` for setup with a 50 ps margin and for hold with 5 ps.
  Before it, the clk outputs (``pay_*``, ``scan_out[7:0]``) get a second
  hold requirement 50 ps past the top's port reference, because flat timing
  takes the reference from the mean clock arrival over the partitions'
  registers too, which lay 49.6 ps later at FF in run release_1_0 (run
  flat_reference). The SDC is not changed.
  Flat timing read up to 52 ps less setup slack at SS than the partition's
  views (``rst_n`` into ``u_proc2``), and fewer than 20 endpoints of the
  routed top lie within 50 ps. The reset and configuration stations' scan
  flops may be sized up (``SDFHx*`` is otherwise kept from repair), and a
  resized cell that an earlier stage had fixed in place may move. Buffer
  removal is left out, since it stopped on the loaded global routes
  (GRT-0703).
- **Markers of the round before** (from the second round). The cell
  nearest to the marker on the marker's signal nets, within 3 um, is
  mirrored (N to FN, S to FS), so that its pins meet the supply vias and
  wires around it differently.

The cells that the repair left alone are locked around
``detailed_placement``, so that only new and resized cells move. A net is
touched when its pins changed or one of its cells was added, moved,
mirrored or resized. After ``-end_incremental`` the spine's guides are
dealt out again (``spread_spine_guides``, ``check_spine_guides``), since
FastRoute put new hops on M2 along the spine.

The hops' tracks are then cleared and held. The script reads every M6 wire
and via in the spine from the database. Each net with a wire on a track
beside a hop near the limit, along the hop's runs of 10 um or more, is
touched, unless it is another hop. Obstructions of the M6 width then cover
both tracks beside every hop (not only those near the limit) wherever no
remaining wire or via lies within 0.1 um, so that no net that the round
routes again can take them. The router works with them in place, and they
are removed before the database is written. The hops themselves keep their
wires. A five-track wide rule, the ECO of run eco_rounds, had sent the hops
onto M2 and M4, since the spine's M6 has no five free tracks.

Only the touched nets lose their wires. The untouched nets keep theirs, with
the router's patches, but the router works over the whole top from the
guides of every net: in run hop_tracks its three rounds routed for 26, 24
and 18 min on 8 threads (``TOP_ECO_ROUTE_THREADS``, peak 20.6 GB). A round
that changes nothing keeps the wires and routes nothing. Each round ends after ``TOP_ROUTE_END_PASS`` passes and
hands on a database with markers, as the route stage does.

The router can stop a round with DRT-1231, a pin without an access point,
on a net that the round did not touch (``u_exit/work_shift[247]_reg/SE`` in
the first round of run release_1_0). The script then writes the pin's net to
``eco_access_N.txt`` and exits with status 3, and make runs the round again
in a new session, up to four attempts, in which those nets lose their wires
too. The round's edits are the same in every attempt. A second
``detailed_route`` in the same session is no cure: it reported the failed
route's 1,674 markers unchanged for 30 passes, since the router keeps its
state between calls.

Final database, GDS and bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fill, the final database, extraction and the reports are the processor's
steps (see Final stage and GDS of both levels). After them the top reports
its clock figures: insertion and skew of both clocks at the top's registers,
the arrival at every partition pin with and without the partition's
insertion, the largest offset of a port register from its clock's mean
arrival, and for each crossing into or out of a partition (the entry into
``u_proc0``, ``u_proc7`` into the exit, each station into its two
partitions) the offset of the top's registers from the partition's own.
The stage fails if a signal or clock wire lies above M7.

The GDS is streamed by the processor's script, which is given the
partition's name and its eight instances. It reads a copy of the DEF that
``def_tails.py`` writes without the router's short path tails: a last
segment of 3 nm with an extension of 0, inside the half-width extension of
the segment before. KLayout's DEF reader joins such a tail into that segment
and drops the extension, so the release run's stream lacked 9 M2 wires of
the database. A tail that begins a path is kept, since dropping it left a
lone point, which KLayout drops too. The partition comes from
``build/ldpc_processor/6_final.gds``: that stream is first read on its own
to compare every cell it shares with the top, then merged so that the top's
copy of a shared cell is kept and the partition's own cells are added, and
the eight instances are moved onto it. Until the processor's stream exists
the partitions stay LEF abstracts (outline, pins and labels), in a file
named ``6_final_abstract.gds``. The partition's LEF names a ``FOREIGN``
cell, for which KLayout makes an empty cell by default, so this case reads
the LEF's own shapes.

KLayout places that empty cell with the DEF location as its origin in every
orientation, while DEF puts the lower left corner of the placed outline
there. The release run's stream therefore held the four R180 partitions a
whole partition down and to the left, over the top's west column and past
the die, which sign-off's LVS and DRC found. The script now moves each
partition so that its outline starts at its DEF location, and stops if an
instance matches no location or the DEF places another number of them. On
the release run's database it moved exactly the four R180 instances.

The bump array is derived from the M9 straps, which are vertical, 1.6 um
wide and repeat every 21.6 um with each VSS strap 3.2 um west of its VDD
strap:

- each rail has a bump every 40 um along its straps and one on every second
  of its straps across them (43.2 um, the nearest the strap pitch allows to
  40 um);
- the rails alternate in both directions, so a VSS bump stands midway
  between four VDD bumps;
- the rows are centred on the straps' length, and every 16 um pad feeds
  its rail at five points on the strap under it, 4 um apart.

``flow/ldpc_decoder/bumps.toml`` holds the points as ``[power]`` sources, for
the sign-off configuration to include. It is generated and committed.

Checks of the top's back end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the implementation flow's checks, which every stage repeats, these
stop a stage:

==============  ==============================================================
check           fails when
==============  ==============================================================
views           the partition's LEF has another outline or other signal pins
                than the database, or a view cannot be read, or a routed view
                has no clock tree arcs
scan            a chain forks, stops or ends at another port, a flop is on no
                chain or on two, a chain mixes clocks or passes the partitions
                out of order, a synchronizer stage is on a chain, or the
                processor's chain file is missing, unparsed or miscounted
adjustment      the global router reports a wrapped capacity
congestion      the database has no gcell grid or no spine
spine           the guides in the spine need more tracks than it has
layers          the final wire-length report has no layer, or a wire above M7
bumps           a feed point reaches past its strap or lies off its own rail's
                M9 straps or on the other rail's
gds             the partition's stream lacks the partition or a shared cell
                differs, a cell has no layout, or not eight partitions stand;
                the DEF places another number of partitions, or one matches
                no DEF location
routing         the detailed router's report has a marker (shared)
==============  ==============================================================

``make backend-top-selftest`` damages the routed top for each fault below
and fails unless the check does:

======================  ======================================================
check                   fault
======================  ======================================================
views                   a partition pin moved by 10 um in a copy of the LEF
views                   a folder without views
views                   views without ``max_clock_tree_path``
scan                    the processor's chain file missing, with a stray line
                        at the top, or with a header one count too long
scan                    an ``SI`` pin disconnected, or tied to another chain
scan                    a ``pclk`` flop clocked by ``clk``
scan                    a chain flop named as a synchronizer stage
spine                   40 copies of a long guide in one spine row on M6
adjustment              a router log with a GRT-0114 warning
layers                  a wire-length report with an M8 line, and one without
                        layers
bumps                   a strap shortened under its bumps, a point moved onto
                        the other rail
congestion              the spine's blockage removed
congestion image        a data file without its units
gds                     a kit cell library given as the partition's stream
======================  ======================================================

Hand-off views
--------------

``make handoff`` (``flow/handoff.mk``) gathers the views that chip
integration reads into ``build/handoff``, from the final databases of both
levels. The integration notes list the files. Most are copies: the GDS of
both levels, the processor's LEF and Liberty views from ``build/views``,
and the netlists and SPEF files that the final stages write beside their
databases. The top's GDS is refused if it was streamed while the processor
had no GDS, since its partitions would then be abstracts. The top's own
LEF and Liberty views are written by the hand-off (see Decoder views).

The SDC files are written by ``flow/lib/handoff.tcl``, one OpenROAD session
for each level and mode. The session reads the final database with the
SS, TT and FF libraries (for the top, the partition's views from
``build/views``, as its sign-off reads them) and the level's SPEF for every
corner, then the committed constraint file with ``SIGNOFF_MODE`` set to the
mode and ``::clock_tree_built`` set, and writes the set with
``write_sdc``. The SPEF is read before the constraints, so that each port
budget's reference register is chosen on the routed clock. The stage fails
if the written set has no clock, input delay or output delay.

Decoder views
~~~~~~~~~~~~~

The top's abstract and timing views are written by
``flow/lib/decoder_views.tcl`` from the routed top, its netlist and SPEF,
and the processor's netlist and SPEF. ``DECODER_VIEWS_TOP`` and
``DECODER_VIEWS_PROC`` (by default ``build/ldpc_decoder`` and
``build/ldpc_processor``) name the folders that hold these final files, so
that the views can be written from another build's files without making
them.

The LEF comes from an OpenROAD session on ``6_final.odb``. It starts from
``write_abstract_lef -bloat_occupied_layers``, whose outline and signal
pins are kept. On the top that writer leaves every metal open for 1.05 um
along the south edge and 1.49 um along the east edge, lays its
obstructions over the signal pins, gives the supply pins as the whole M9
straps and marks the clocks as signal pins. The session therefore writes
the rest again:

- each signal pin is checked against the database's pin shape and layer and
  must touch the outline, and the pins are counted by edge;
- the ``VDD`` and ``VSS`` pins are the 16 um pieces of M9 strap under the
  bumps of the flow's bump plan (``m9_straps`` and ``bump_feed_points``, as
  ``bumps_top.tcl`` places them), where the top's IR sign-off feeds the
  grid, and every feed point must lie on its own rail's strap;
- M1 to M9 are obstructed over the whole outline, less each signal pin
  grown by its layer's spacing and less the bump pads. The bump layer
  ``Pad`` stays open;
- ``clk`` and ``pclk`` take ``USE CLOCK``.

The written LEF is read back in the same session: it must have the die's
outline and every port, no obstruction may touch a pin, and on each metal
the obstructions and holes must add up to the outline exactly.

The Liberty views come from OpenSTA, one session a corner, one after the
other. Each reads the design as flat timing does (``read_flat_design`` of
``scripts/flat_timing.tcl``, the processor's SPEF read for each instance
with ``-path``) and the top's ``func`` constraints with
``SDC_NO_CLOCK_DRIVER=1``, then:

- takes the SDC's exceptions off ``rst_n`` and ``presetn``, which reach
  only the ``RESETN`` pins of their synchronizers, so that their recovery
  and removal checks are timed;
- writes the model with ``write_timing_model``;
- sets every setup, hold, recovery and removal value again from the derated
  timer, as the processor's views stage does, keyed by port, related clock,
  kind of check and edge, and gives a setup or hold group whose checks are
  recovery or removal that kind. A value without a derated check, or a
  derated check without a place in the model, stops the session;
- adds the specification's 320 ps as ``max_transition`` on every port,
  ``max_capacitance`` on every output (its driver's limit less the load
  inside the block), the outline's area from the LEF and the leakage of
  every cell of both levels from ``report_power``. Outputs that tie cells
  hold constant get no load limit;
- times each port group of the flat design in a plain context (the SDC's
  clocks, uncertainty, derates, drivers and loads, and the budgets counted
  from the clock ports' edges, without exceptions). A second, small session
  reads the written view under a wrapper in the same context, and the
  difference of each group's worst slack is written to
  ``build/decoder_views/view_vs_flat_<corner>.txt``.

The clock-to-output arcs are not derated, as ``write_timing_model`` writes
them, since the next level's derates apply to a cell's delay arcs but not
to its checks.

The target then checks every file: it must exist, must not be empty, and
must hold the line that marks its kind (the level's ``MACRO`` in each LEF,
the level's cell in each Liberty file, the level's module in each netlist,
a ``*D_NET`` in each SPEF and a ``create_clock`` in each SDC). A GDS is
checked for its size only. Then ``flow/lib/view_ports.py`` compares the
ports of each level: its LEF, its three Liberty views and its netlist must
name the same port bits with the same directions. Buses are expanded bit
by bit, from the Liberty bus types and the netlist's ranges, and the LEF
must have a ``VDD`` power pin and a ``VSS`` ground pin. A file it cannot
read stops the check with status 2. ``SHA256SUMS`` is written after the
checks. ``make signoff`` runs the target beside the top's sign-off run and
the scripts that read only the layouts, and fails if it fails.

``make handoff-selftest`` builds a folder of small stand-in views in which
one Liberty view is missing, one SDC file is empty, one SPEF has no net and
the top's LEF holds another macro, and passes only if the check fails and
names exactly those four::

    CHECK handoff: build/handoff_selftest/ldpc_decoder.lef has no line matching '^MACRO ldpc_decoder$'
    CHECK handoff: build/handoff_selftest/ldpc_processor_TT.lib is missing or empty
    CHECK handoff: build/handoff_selftest/ldpc_decoder.spef has no line matching '^\*D_NET '
    CHECK handoff: build/handoff_selftest/ldpc_decoder_shift.sdc is missing or empty
    CHECK handoff: 4 of 18 views unusable

It first runs ``make view-ports-selftest``, which gives the port comparison
the small files of ``tests/cases/handoff``: a clean set of 11 port bits,
which must pass, and damaged copies, each of which must end with its status
and line (``cases.txt``):

==============  ======  ==========================================================
case            status  line
==============  ======  ==========================================================
clean           0       ``PASS view ports: 11 port bits of ldpc_decoder agree ...``
pin_removed     1       ``FAIL view ports: llr_data[2] missing in .../pin_removed.lef``
flipped         1       ``FAIL view ports: pay_valid is output in .../ports.v but
                        .../direction_flipped.lib input``
bus_short       1       ``FAIL view ports: apb_prdata[2] missing in .../bus_short.lib``
unreadable      2       ``ERROR view ports: .../broken.lib: unexpected 'direction' ...``
no_netlist      2       ``ERROR view ports: ... absent.v``
hold_missing    1       ``FAIL view ports: llr_data[1] has no hold_fall in .../hold_missing.lib``
==============  ======  ==========================================================

Each Liberty view must also time every port: setup and hold at both edges
on every input, recovery and removal at the release of ``rst_n`` and
``presetn``, an arc from a clock edge on every output and the clock flag on
``clk`` and ``pclk``. ``scan_en``, held by case analysis in ``func``, is
left out, and so are the port bits that the netlist leaves unconnected or
drives from a tie cell, which the check lists. At the processor these are
``cfg_word[15:9]``, and its views list ``VDD`` and ``VSS`` as input pins,
which the check leaves out as the LEF's supply pins.

``make decoder-views-selftest`` runs the decoder LEF stage on the top's
floorplan (``DECODER_SELFTEST_ODB``), where it must pass, and on a copy in
which ``pay_valid`` stands 10 um inside the outline
(``tests/cases/handoff/pin_inward.tcl``), where it must stop with
``CHECK decoder LEF: 1 pins wrong, first: pay_valid does not touch the
outline``.

Final stage and GDS of both levels
----------------------------------

The final stage and the GDS are the same steps at both levels. Each level's
final script (``finish.tcl`` for the processor, ``finish_top.tcl`` for the
top) reads its corner views and its routed database, names its router report
and the title of its summary, and then sources ``flow/lib/finish_common.tcl``:

- utilization before fill, so that it counts cells and taps only;
- filler of every Vt (no decap after routing), then the placement and
  supply checks;
- the final database, DEF, LEF list and netlist without physical cells,
  written before extraction, since extraction drops the router's patches;
- extraction with the kit's rules, SPEF, and the SS and FF timing report;
- the wire length by layer, and the summary.

The processor reads ``5_3_eco.odb`` and ``eco_drc.rpt``, and the top reads
``5_2_route.odb`` and ``route_drc.rpt``. ``flow/lib/gds.py`` streams both
levels. At the top it is also given the partition and its count. The
stream carries no dates, so that a rebuild writes the same bytes: the top's
levels check compares the processor's GDS with the file that the
processor's own sign-off judged, and a restream with new dates (780 bytes)
failed it in run trunk_hops.

The summary (``reports/final_summary.txt``) holds these figures:

======================================  ====================================================
line                                    content
======================================  ====================================================
setup and hold slack, SS and FF         worst path over every path group
setup TNS, hold TNS                     SS and FF together
slew, capacitance and fanout            violators, as ``report_check_types`` counts them
router violations                       markers in the router's last report
area                                    the utilization report, before fill
wire length                             detailed-route length by layer
======================================  ====================================================

``find_timing_paths -group_path_count 1`` returns the worst path of each
group in the order of the groups, so the paths are sorted by slack and the
first one is taken. The processor has the one group ``clk``, so its figures
did not change with the sort.

OpenROAD's ``report_wire_length`` prints to the log even when its output is
redirected with ``>``, and its ``-file`` option writes one line a net for
the nets named with ``-net``, not the summary. The global-route stage and
the final stage of both levels therefore capture the log output into
``grt_wire_length.txt`` and ``final_wire_length.txt``. The stage fails when
the report has no line for a layer. At the top the layer check
(``check_wire_layers``) also fails on a wire above M7. The top's global-route
report is taken after the first route, because the second route of the
detoured and trunk nets leaves the router holding those nets alone, and a
report after it read 4.4 mm in all (run grt_wire_length).

We checked the merged scripts against the build they replace (run
finish_check). The processor's final stage and GDS, run with ``THREADS=4``
on a copy of its ``5_3_eco.odb``, gave a database identical byte for byte,
the same DEF apart from its header, netlist, SPEF, summary and reports, and
a GDS with the same 130 cells and 592,982 shapes. The top's final stage, run
on a copy of its ``5_2_route.odb`` with the partition views it was routed
with, gave the same database, DEF, netlist, SPEF, timing, clock and wire-length
reports and GDS (157 cells, 1,096,731 shapes). Its summary differs in
two ways, both intended. It has the slew, capacitance and fanout line, which
reads 50 violators, and its area is taken before fill, so cells and taps
read 7,260.3 um2 and utilization 88.4%, where the old report counted the
filler (18,698.0 um2, 94.4%). This run used a copy of the view check without
the obstruction comparison, because the existing routed top was made before
the partition abstract blocked M1 to M6 over its whole outline.

Macro power
-----------

The specification's IR target assumes 2 mW per SRAM macro, and the locked
sign-off limits add exactly that to every register file instance
(``power.macro_mw``). The view must therefore add no power of its own. The
kit's register file view carries clock energy on ``rclk`` and ``wclk`` and a
cell leakage of 128.9 uW. The flow's copy (``build/kit/lib``, written by
``flow/lib/strip_power.py``) drops the internal power groups and the
leakage, and keeps every timing group. The script fails when it finds no
internal power group, not exactly one ``cell_leakage_power`` line, or a
library default leakage other than 0.

With the leakage still in the copy, the processor's sign-off read 17.39 mW
for its eight macros (signoff_proc_revised). Sign-off's instance report
splits it as follows:

========================================  ===============  ==============
part                                      per macro (mW)   8 macros (mW)
========================================  ===============  ==============
added by the limits                       2.000            16.000
Liberty leakage                           0.129            1.031
switching of the ``rdata_out`` nets       0.018 to 0.062   0.360
total                                                      17.391
========================================  ===============  ==============

Without the leakage, ``signoff run --only power,ir`` on the same database
reads 16.36 mW for the macros and 36.65 mW for the processor, against
37.68 mW (signoff_power_view). The 0.36 mW left above 16 mW is the
switching power of the read-data nets, which OpenSTA books to the instance
that drives them. It depends on the wires and the loads' pins, not on the
macro's view, and the grid feeds it through the macro's output drivers, so
it stays in the figure. The static drop is the same at the reported
precision, 0.355% on VSS and 0.271% on VDD, since its worst points lie at
clock buffers. The top takes each partition's power from the processor's
own sign-off run, so the top's figures move only once that whole run is
repeated.

