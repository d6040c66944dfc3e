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
and placement of the processor, then the flow's self-test (see Checks). The
thread count is the make variable ``THREADS`` (default 4). ``PROC_RTL``,
``TOP_RTL``, ``PROC_SDC`` and ``TOP_SDC`` can be set on the command line to run
the flow on other sources.

The library ``flow/lib`` holds the kit settings, the common procedures and one
script per stage. Each block has four files of its own under
``flow/<block>/``: ``setup.tcl`` (names, targets and routing settings),
``floorplan.tcl``, ``clock.tcl`` (clock wire model, later the tree settings)
and ``eco.tcl`` (netlist edits, now the scan flop swap). Nothing of the kit is
kept in the repository. The flow reads the kit in place and copies at run time
only what it must change or decompress.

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

==================================  ==============================================
item                                value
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

The partitions stand at these origins (um):

=============  ========  =================  =============  ========  =================
lower row      orient    origin             upper row      orient    origin
=============  ========  =================  =============  ========  =================
``u_proc0``    R0        70.416, 1.080      ``u_proc7``    R180      70.440, 112.590
``u_proc1``    R0        280.800, 1.080     ``u_proc6``    R180      280.824, 112.590
``u_proc2``    R0        491.184, 1.080     ``u_proc5``    R180      491.208, 112.590
``u_proc3``    R0        701.568, 1.080     ``u_proc4``    R180      701.592, 112.590
=============  ========  =================  =============  ========  =================

Spine and gaps are 10.8 um, below the specification's 12 um, which leaves
the top's own rows in each gap wide enough for the column stations and
their endcaps.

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
supply pins on M9. M7 straps of 0.544 um every 10.8 um run down from M8 over
the whole die. Over the partitions they land on the partitions' M6 pins, and
in the column and gaps they reach the rails through via stacks. Signals route
on M2 to M7, and only M7 is free over the partitions, since their abstract
blocks M1 to M6.

The partitions are read through an abstract (``write_abstract_lef``) and a
timing model (``write_timing_model``) written from the processor's placed
database, with ideal clocks and without the clock port's driving cell.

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
   same move into rows and detailed placement, then mirroring, the checks and
   the timing report.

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
At the top, signal wires are estimated on M6 and M7, because the nets that
matter there run along the spine on M6 or over the partitions on M7, and
long-wire repair is left out (``-max_wire_length 1000``), since no top net is
longer than the partition pitch and no repeater can stand between the gaps.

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
