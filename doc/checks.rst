Physical checks
===============

The partition ``ldpc_processor`` and the top ``ldpc_decoder`` are held to
the floorplan targets of the Tenino-LDPC specification by two OpenROAD
scripts of our own. Both read one database with ``read_db`` (the LEFs come
with it) and the block's flow settings, print one line per result and exit
with a status that make can act on:

======  ===========================================================
status  meaning
======  ===========================================================
0       every check passed
1       at least one ``FAIL`` line, a violation of a target
2       an ``ERROR`` line, the check could not run
======  ===========================================================

A check never passes on a database or a setting that it cannot read. A
missing or unreadable database, a missing flow setting, a
``routing_settings`` whose signal layers cannot be parsed and any Tcl error
stop the run with status 2. Every run has a time-out (``CHECK_TIMEOUT``, 900 s
by default), so a hung tool fails as well.

Targets
-------

============================  ==================================================================
target                        what it does
============================  ==================================================================
``floorplan-check``           all checks on ``build/ldpc_processor/3_place.odb``, which is
                              brought up to date first, and on
                              ``build/ldpc_decoder/3_place.odb`` once it exists (or always
                              with ``CHECK_TOP=1``)
``utilization``               area, SLVT and channel report of both levels, written to
                              ``build/checks/<design>_utilization.txt``
``utilization-proc-final``    the routed processor's area and SLVT share, with its utilization
                              reported but not judged, since the target holds at placement
``checks-selftest``           every bad input of ``tests/cases/checks`` on both levels
``checks-selftest-proc``      the processor's bad inputs only, which need only the placed
                              processor
============================  ==================================================================

The top is read but never built by these targets, since its layout is still
under way. Until the top is placed, its figures and its self-test come from
``build/ldpc_decoder/2_floorplan.odb``. ``PROC_CHECK_DB``, ``TOP_CHECK_DB``
and ``TOP_FIGURES_DB`` select other databases, for example a later stage.

Checks
------

``utilization.tcl`` reports the area, SLVT and channel figures and fails
on the SLVT share, the processor's utilization and the top's channels.
``floorplan_check.tcl`` runs every check of the table on the level it finds
in the database.

==============  =======  =======================================================================
check           level    held to
==============  =======  =======================================================================
settings        both     ``utilization`` 0.50, ``aspect_ratio`` 2.0 and orientations R0 and
                         MY in the processor. ``spine_height`` and ``column_gap`` at most
                         the channel limit and orientations R0 and R180 at the top
utilization     proc     (cells + taps + ties + banks) / core within 50 % +/- 2 points
aspect          proc     die width / height within 5 % of 2:1
slvt            both     SLVT logic cells at most 35 % of the logic cells
banks           proc     eight ``fakeregfile_128x64``, fixed, R0 or MY, less than 0.048 um
                         above the south core edge, pins of each pair facing each other
keepout         proc     no standard cell within 0.54 um of a bank
pins            proc     571 signal pins, all on M5 at the north edge. ``hin_*`` and
                         ``scan_in`` in the west half, ``hout_*`` and ``scan_out`` in the
                         east half, ``hin_data`` lanes ascending west to east, every
                         ``hout`` pin W/2 +/- 0.048 um east of its ``hin`` pin,
                         ``scan_in`` beside ``hin`` and ``scan_out`` beside ``hout``
                         (no pin between, at most 1 um apart), ``clk``, ``rst_n``,
                         ``scan_en`` and ``cfg_word`` in one run across the centre line
partitions      top      ``u_proc0`` to ``u_proc3`` in R0 west to east in one lower row,
                         ``u_proc4`` to ``u_proc7`` in R180 east to west in one upper row
channels        top      spine height and the six column gaps at most 12 um
column          top      a top-logic column west of the partitions whose rows cover the
                         core height
spine           top      no rows, cells, pins or special wires on M1 to M6 in the spine
stations        top      the registers of ``u_cfg_station<c>`` and ``u_rst_station<c>``
                         placed in the gap west of ``u_proc<c>``
pins            top      219 signal pins. Stream, payload, scan, clock and reset ports on
                         the west edge, APB ports on the north edge west of the partitions
scan            both     every cell with a clock pin is an ``SDFH*`` flop or an ICG,
                         except the stages of the top's three reset synchronizers and
                         the stages that the top's flow keeps off the chains
                         (``::scan_excluded`` in its clock settings: every
                         ``*_sync`` stage, 18 on the routed top)
chains          both     once stitched, 8 chains (9 at the top) from ``scan_in[k]`` to
                         ``scan_out[k]``, every scan flop on one chain, one clock per chain
layers          both     highest signal layer M6 (top M7) in ``routing_settings`` and in
                         the database, no pin or routed wire above it, no power above M6
                         in the partition
==============  =======  =======================================================================

The channel limit, the SLVT limit and the 50 % utilization are the
specification's. The other numbers are ours and are explained below.

Decisions
---------

- The 50 % target is a partition target. The top's outline follows from the
  partitions and the channels, so its utilization is reported (with the
  density of the top's own area) and not held to a number.
- We allow 2 points around 50 %. The flow sets the outline from the
  synthesized area, and placement removes synthesis buffers, adds port
  buffers and ties and resizes cells, which moved the processor from 49.9 %
  at floorplan to 49.6 % after placement. A larger drift means the netlist
  has changed enough that the outline should be derived again.
- Cells, taps and ties count as used area, fill and decap do not. The SLVT
  share is counted over logic cells (master class ``CORE``), so taps and
  ties, which are all LVT, do not dilute it.
- A bank counts as flush when it starts less than one M4 pitch (0.048 um)
  above the core edge. The placed banks stand 0.024 um above it, which puts
  their M4 pins on tracks, and no row fits in that sliver.
- The keep-out of 0.54 um is the halo that the flow gives the taps and the
  power grid around each bank. A cell inside it would have no rails. In the
  placed processor the M1 rails stop 0.56 um east of ``g_bank[1]``, for
  example.
- ``hout`` pins sit on M5 tracks, so W/2 can be met only to within a track.
  We allow one M5 pitch (0.048 um).
- "In lane order" is read as ascending lane from west to east in R0, which
  is what the flow does. The control pins are not in a lane and may stand
  anywhere in the group.
- "In the middle" is read as one unbroken run of ``clk``, ``rst_n``,
  ``scan_en`` and ``cfg_word`` pins that spans the block's centre line.
- "Next to" is read as no other pin between the groups and at most 1 um
  between their nearest pins, about four pin pitches.
- At the top, the spine runs from the west edge of the westmost partition to
  the east edge of the eastmost one, between the top of the lower row and
  the bottom of the upper row. We include M1, since rails there come only
  with rows. The rails of the rows beside the spine are centred on its
  edges, and so are the via pads on them, so a shape centred on an edge may
  reach 0.054 um into the spine. The top's power pins on M9 cross the spine
  by design and are not counted.
- The exceptions to full scan are the two-flop stages of
  ``u_core_reset_sync``, ``u_apb_reset_sync`` and
  ``u_cdc/u_core_reset_pclk_sync``, and only if the cell has an
  asynchronous set or reset pin. The processor has no exception.
- Chains are followed through buffers and inverters, and at the top through
  each partition from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 must
  pass ``u_proc0`` to ``u_proc7`` in order and hold ``clk`` flops only,
  chain 8 holds ``pclk`` flops only. A flop's clock is traced back to its
  port through buffers, inverters and ICGs. While every scan flop still has
  ``SI`` tied to its own output or to a tie cell, the check prints
  ``NOTE chains: not stitched`` and passes. ``CHAINS=required`` in the
  environment turns the note into a failure, for the stages after the
  stitch. A partly stitched database always fails.
- Routed signal wires are read with the wire decoder, so the layer check
  covers routed databases too. On placed databases it sees only pins and
  power.

Self-test
---------

Every check was seen failing on a bad input. Each case in
``tests/cases/checks`` is a short script that damages a copy of the clean
database (the copy is built under ``build/checks/selftest``, never
committed), or a bad settings file, or an environment setting. The case
table in the same folder gives the line each case must produce.
``checks-selftest`` passes only if every case exits with the status of its
line (1 for ``FAIL``, 2 for ``ERROR``), prints that line, and the clean
database does not print it. Two cases stitch the chains correctly and must
print ``PASS chains``, which shows that the chain tracer accepts a good
stitch.

====================================  ===========================================================================
damage                                rejected with
====================================  ===========================================================================
die and core 25 % larger              ``FAIL utilization: 31.65 % is outside 50 % +/- 2 points``
40 % of logic cells to SLVT           ``FAIL slvt: 20623 of 51558 logic cells are SLVT (40.00 %)``
core stretched to 3:1                 ``FAIL aspect: die is 244.439 x 82.229 um, 2.97:1``
one bank in R90                       ``FAIL banks: g_bank[3]... has orientation R90``
one bank raised 2 um                  ``FAIL banks: g_bank[5]... starts 2.024 um above the south core edge``
one bank of a pair turned to R0       ``FAIL banks: g_bank[2]... (pins west) and g_bank[5]... do not face``
a cell 0.1 um from a bank             ``FAIL keepout: 1 cells within 0.54 um of g_bank[1]...``
``hin_data[5]`` on the south edge     ``FAIL pins: pins not on the north edge (1): hin_data[5]``
``hin_data[6]`` on M4                 ``FAIL pins: pins not on M5 (1): hin_data[6] on M4``
``hout_data[100]`` 0.96 um east       ``FAIL pins: hout pins not W/2 = 99.792 um east of their hin pin``
lanes 0 and 15 swapped                ``FAIL pins: hin pins out of lane order``
``scan_in`` 10 um east                ``FAIL pins: the scan_in pins are 10.464 um from the hin pins``
middle pins 10 um west                ``FAIL pins: the middle pins span 86.700 to 92.940 um and miss the centre``
a plain DFFHQN added                  ``FAIL scan: 1 sequential cells are not scan flops``
chains 3 and 4 swap outputs           ``FAIL chains: chain 3 ends at scan_out[4]``
one SI tied back after stitch         ``FAIL chains: partly stitched: 1 of 8733 scan flops``
unstitched, ``CHAINS=required``       ``FAIL chains: not stitched``
max routing layer 7 in the db         ``FAIL layers: the database routes signals up to level 7, not M6``
a signal wire on M7                   ``FAIL layers: 1 shapes of hin_data[0] on M7``
a VDD strap on M7                     ``FAIL layers: 1 shapes of VDD on M7``
settings routing to M7                ``FAIL layers: the flow routes signals up to M7, not M6``
settings at 60 %                      ``FAIL settings: the flow's utilization is 0.60, not 0.50``
settings without utilization          ``ERROR flow settings ... do not set utilization``
signal layers not parseable           ``ERROR cannot parse the signal layers from routing_settings``
settings file missing                 ``ERROR cannot read the flow settings``
database missing                      ``ERROR cannot read database``
no database given                     ``ERROR no database given``
database not an odb file              ``ERROR check stopped: database file is not an OpenDB Database``
``u_proc5`` in R0                     ``FAIL partitions: u_proc5 has orientation R0, not R180``
``u_proc1`` and ``u_proc2`` swapped   ``FAIL partitions: u_proc1 is not west of u_proc2``
upper row 2 um higher                 ``FAIL channels: spine is 13.880 um high, above 12.0 um``
``u_proc3`` 2 um east                 ``FAIL channels: gap between u_proc2 and u_proc3 is 12.800 um``
a cell in the spine                   ``FAIL spine: 1 cells in the spine``
a row in the spine                    ``FAIL spine: 1 rows reach into the spine``
an M4 VDD strap in the spine          ``FAIL spine: 1 shapes of VDD on M4 in the spine``
``llr_valid`` in the spine            ``FAIL spine: 1 pins in the spine: llr_valid on M5``
``llr_data[0]`` on the north edge     ``FAIL pins: pins not on the west edge (1): llr_data[0]``
``apb_pwdata[0]`` above ``u_proc6``   ``FAIL pins: APB pins east of the top-logic column``
a station register in the wrong gap   ``FAIL stations: station registers outside the gap of their column``
an async flop in ``u_entry``          ``FAIL scan: 1 sequential cells are not scan flops``
upper half of the column's rows gone  ``FAIL column: the column's rows stop at 107.190 um``
a ``pclk`` flop on chain 0            ``FAIL chains: chain 0 mixes the clocks pclk and clk``
settings with a 14 um gap             ``FAIL settings: the flow's column_gap is 14.0 um, above 12.0 um``
====================================  ===========================================================================

The utilization, SLVT and channel faults are also run through
``utilization.tcl``, with the same result. The processor's cases ran on
its placed database and the top's on its floorplan, since the top is not
yet placed.

Not covered
-----------

- The chain check has run only on our own stand-in stitch, which deals the
  flops to the chains in name order. It has not seen the real stitch.
- The layer check of routed wires has run only on a wire added by the
  self-test, since no database is routed yet.
- The top's checks have run on its floorplan only. Cell placement in the
  spine and the stations will mean more once the top is placed.
- Bank order within the pairs, pin spacing and the lengths of the chains are
  reported by the flow or not at all. They are not targets of the
  specification.

Sign-off scripts
----------------

Sign-off traces no scan chain, times the top only through the processor's
Liberty views and counts clock skew at each level alone. Three scripts of
ours cover that gap: a scan-shift simulation of each level's gate netlist,
flat timing of the top with the processor's netlist in all eight instances,
and a clock check across both levels. They follow the status convention
above (0 pass, 1 ``FAIL``, 2 ``ERROR``). Every tool run has a time-out
(``SCRIPTS_TIMEOUT``, 3600 s by default), and a run that reaches it ends
with status 124. Results go to ``build/scripts``.

=========================  ======================================================================
target                     what it does
=========================  ======================================================================
``scan-shift-proc``        scan shift of the newest stitched database of the processor
``scan-shift-top``         scan shift of the newest stitched database of the top, with the
                           processor's netlist in every instance
``flat-timing``            flat timing in ``func``, then in ``shift`` (``flat-timing-func`` and
                           ``flat-timing-shift`` run one mode)
``clock-check``            clock arrivals of ``clk`` and ``pclk`` and the skew on every hop
``view-vs-flat``           the top timed with the processor's Liberty views, as its own sign-off
                           times it, set against flat timing for every port group, in ``func``
                           and ``shift`` (``view-vs-flat-func`` and ``view-vs-flat-shift``)
``block-view``               the processor alone, timed from its netlist and SPEF and as its Liberty
                           view, at slews and loads off the view's grid, at SS and FF
``ir-map``                 the static drop of each rail of both levels, drawn from the node
                           voltages of their sign-off runs (``ir-map-top``, ``ir-map-proc``)
``scripts-selftest``       every case of ``tests/cases/scripts/cases.txt``
``flat-timing-selftest``   the flat timing cases of a two-level design written by hand, in CI
``handoff-read``           the hand-off views read with the kit alone, against flat timing of
                           the same netlists and SPEF files (``scripts/handoff_read.mk``)
``handoff-read-selftest``  the hand-off read test on two bad copies of the hand-off
=========================  ======================================================================

The targets read the layouts that exist and build none of them. The scan
targets take the newest of ``6_final.odb``, ``5_2_route.odb``,
``5_1_grt.odb``, ``4_cts.odb`` and ``4_1_scan.odb``, since a stage that is
being redone leaves the later ones older than the chain file.
``SCAN_PROC_DB``, ``SCAN_TOP_DB``, ``SCAN_PROC_CHAINS`` and
``SCAN_TOP_CHAINS`` name other files.

Scan shift
~~~~~~~~~~

``scripts/scan_shift/run.sh`` writes the level's netlist from its database
in OpenROAD (``write_verilog`` without supply pins, taps and fill removed)
and simulates it in Verilator:

- Cell functions come from the kit's SS Liberty through ``read_liberty`` in
  Yosys. That leaves out the clock gates, so ``chains.py`` writes a latch
  model for each ICG in use, transparent while ``CLK`` is low and open when
  ``ENA`` or ``SE`` is 1, as the Liberty state table gives it. The banks use
  ``models/fakeregfile_128x64.v``.
- ``chains.py`` traces each chain from ``scan_in[k]`` through buffers and
  inverters to the next ``SI`` pin, on from that flop's ``QN``, through the
  processor instances at the top, until it reaches ``scan_out[k]``. The
  traced flops must be those of the chain file, in its order, and each
  processor segment those of the processor's chain file.
- The expected length of a chain is the one its chain file gives. The
  parity is the number of ``SDFH`` stages and inverters on the traced path,
  modulo 2, and must equal the chain file's ``inverted`` flag where the
  file covers the whole chain.
- The testbench holds ``scan_en`` at 1 and runs ``clk`` and ``pclk`` at
  100 MHz, ``pclk`` a quarter period behind. ``scan_in`` changes at the
  falling edge. Each chain gets its own xorshift sequence, and after its
  length the next 128 bits of ``scan_out`` must equal the sequence,
  inverted when the parity is odd. A chain whose flops the trace finds on
  ``pclk`` is shifted and sampled on ``pclk``.

A trace that differs from its chain file fails the run, but the shift is
still simulated, with the chain file's length and the parity of the flops
alone, so that a broken chain shows in the simulation as well. At the top
the processor is compiled once as a Verilator hierarchical block.

==================================  ====================================================  ========
database                            result                                                run time
==================================  ====================================================  ========
processor ``6_final.odb``           ``PASS``: 8 chains, 8733 flops, lengths 1091          3 min
                                    (parity 1) and 1092 (parity 0)
processor ``4_cts.odb``, rerun      ``PASS``, the same lengths (the self-test's clean     3 min
                                    run, on the processor's next flow run)
top ``4_1_scan.odb``                ``PASS``: 9 chains, 79,560 flops. Chains 0 to 7 of    7 min
                                    9871 to 9880 flops (eight processor segments and
                                    1143 or 1144 top flops), chain 8 of 549 ``pclk``
                                    flops
top ``4_cts.odb``                   ``PASS``, the same chains, with the processor's       5 min
                                    ``4_cts.odb`` in the instances
top ``4_1_scan.odb``, stitched      ``PASS``: 9 chains, 79,628 flops. Chains 0 to 7 of    5 min
by location                         9884 or 9885 flops (1141 to 1149 top flops)
top ``4_cts.odb``, stitched by      ``PASS``, the same chains                             4 min
location
==================================  ====================================================  ========

The top runs used copies of the top's and the processor's databases and
chain files, taken between flow stages. The first top run and the two runs
stitched by location had the processor's ``6_final.odb`` in its instances.
Run times were measured on a loaded machine.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` runs in ``sta``, one session a mode with both
corners. It reads both levels' final netlists, links the top, and reads
each corner's SPEF, the top's for the top and the processor's into each
instance with ``-path``. It then reads the top's SDC of the mode with
``SIGNOFF_MODE`` set, as sign-off does, and propagates the clocks. The
processor's own SDC is not read flat.

- The libraries are those that sign-off reads: the kit's AO, INVBUF, OA,
  SIMPLE and SEQ files of each Vt at SS and FF, without the second
  ``SIMPLE_RVT_FF`` file. The SEQ files are read from copies in which the
  clock gates' ``CLK`` to ``GCLK`` arc has no ``when`` condition, as in
  sign-off's own copies, because OpenSTA passes no rising edge through a
  gate whose ``SE`` is held at 1 and ``shift`` would leave every gated
  register untimed.
- The register file's typical view serves both corners with the 10 %
  derate of the partition's SDC, applied by the script.
- Every loaded net must be annotated at every corner. Drivers without load
  (dummy loads of the clock tree, unused inputs) have no wire and are only
  counted.
- The worst setup and hold slack is found for the paths through each
  instance's pins of each group, and for the paths from or to the top's
  ports of each group.

=================  ==============================================================
group              pins
=================  ==============================================================
``hin_*``          ``hin_data``, ``hin_ctrl`` of each ``u_procN``
``hout_*``         ``hout_data``, ``hout_ctrl`` of each ``u_procN``
``cfg_word``       ``cfg_word`` of each ``u_procN``
``rst_n``          ``rst_n`` of each ``u_procN``
``scan_*``         ``scan_in``, ``scan_out`` of each ``u_procN``
``llr_*``          top inputs ``llr_*``
``pay_*``          top outputs ``pay_*``
``apb_*``          top inputs and outputs ``apb_*``
=================  ==============================================================

The table is written to ``build/scripts/flat_timing/flat_timing_MODE.txt``,
one row per group and instance, then the worst over the instances, the
whole design and each clock, where a clock's row counts the paths that it
captures. Its ``func`` figures at SS fill the "before" column of the
budget record in the constraint notes. The run fails on a negative slack
in any row, the whole design's and each clock's included, and on a group,
a clock or the whole design without a timed path. A slack it cannot read
stops it with status 2.

The inputs are given by variables, so that other layouts can be timed:

=====================  ================================================================
variable               meaning
=====================  ================================================================
``FLAT_SOURCE``        ``signoff`` (default): ``layout/final.v`` and
                       ``parasitics/CORNER.spef`` of the sign-off runs in
                       ``SIGNOFF_TOP_OUT`` and ``SIGNOFF_PROC_OUT``
                       (``build/signoff/ldpc_decoder`` and ``build/signoff/ldpc_processor``).
                       ``flow``: the flow's ``6_final.v`` and ``6_final.spef``
``FLAT_NETLISTS``      netlists, the top's first
``FLAT_SPEF``          the top's SPEF, ``CORNER`` in the path becomes ``SS`` or ``FF``
``FLAT_BLOCK_SPEF``    the processor's SPEF, likewise
``FLAT_TOP``           top module, ``ldpc_decoder``
``FLAT_INSTANCES``     processor instances, all of them by default
``FLAT_CORNERS``       ``SS FF``
``FLAT_PIN_GROUPS``    group names and pin patterns on each instance
``FLAT_PORT_GROUPS``   group names and port patterns on the top
=====================  ================================================================

The top is not routed yet, so the script has run on the processor alone,
with the processor's SDC and its port groups taken as top ports. The flow's
``6_final.v`` and ``6_final.spef`` gave the figures below, and the sign-off
run's netlist and SPEF of the same layout gave the same ones in ``func``
(``shift`` was not run on them):

============  =========  =========  =========  =========  =========  =========  =========  =========
group         ``func``   ``func``   ``func``   ``func``   ``shift``  ``shift``  ``shift``  ``shift``
              setup SS   hold SS    setup FF   hold FF    setup SS   hold SS    setup FF   hold FF
============  =========  =========  =========  =========  =========  =========  =========  =========
``hin_*``     29.4       18.7       135.8      8.8        3673.8     18.7       3780.2     8.8
``hout_*``    74.7       81.7       204.3      37.1       3719.1     81.7       3848.7     37.1
``cfg_word``  134.8      36.7       228.6      14.4       3779.2     36.7       3873.0     14.4
``rst_n``     112.6      79.5       221.5      32.8       3757.0     79.5       3865.9     32.8
``scan_*``    97.0       21.3       201.7      9.1        3741.4     21.3       3846.1     9.1
all paths     16.5       18.7       135.8      6.1        3673.8     18.7       3780.2     6.1
============  =========  =========  =========  =========  =========  =========  =========  =========

Slack in ps. Sign-off's own reports of the same layout give 16.5, 19.3,
135.7 and 6.1 ps in ``func`` and 3674.3 and 3780.1 ps of setup in
``shift``, so the figures agree to within 0.6 ps. These are the
processor's slacks against its own port budgets, not flat figures.

The reading of eight instances has run on stand-ins only, the top's
netlists after placement and after the clock tree with parasitics
estimated from placement, and the processor's final netlist and SPEF in
every instance. Every loaded net was annotated, and a session took about
15 minutes a mode (reading 2 min, the SDC 4 min, the first timing 2.5 min,
about 2.3 s a group and corner) and 10.5 GB. The run after the clock tree
(``func`` only) gives a first look at the hops, not the figures of the
budget record:

============  =========  =========  =========  =========
group         setup SS   hold SS    setup FF   hold FF
============  =========  =========  =========  =========
``hin_*``     322.8      68.0       491.5      -7.6
``hout_*``    322.8      63.7       491.5      51.3
``cfg_word``  263.1      131.9      451.1      41.6
``rst_n``     360.7      228.5      571.8      116.1
``scan_*``    50.6       108.6      210.7      70.1
``llr_*``     143.0      80.3       270.7      51.1
``pay_*``     331.4      76.8       452.4      8.0
``apb_*``     4785.0     26.7       5101.2     6.4
============  =========  =========  =========  =========

Worst over the eight instances, slack in ps. The only miss is hold at FF
on the ``hin_*`` pins of ``u_proc0``, where the entry's registers are
clocked 42 to 61 ps before the processor's (see Clock check). The whole
design missed setup at SS by 98.2 ps on a path outside the port groups, in
a top whose wires were not yet routed or repaired.

View against flat
~~~~~~~~~~~~~~~~~

The top's own sign-off reads each partition as the Liberty view that
``write_timing_model`` wrote, flat timing as its netlist and parasitics.
``view-vs-flat`` runs ``scripts/flat_timing.tcl`` once more with
``FLAT_VIEW_LIBS`` set, which reads the view of each corner in place of the
processor's netlist and SPEF and gives the same table per group and
instance. ``scripts/view_vs_flat.py`` then sets the two tables side by
side: for each group and slack column the worst slack of each reading with
its instance, and the largest difference of one instance between the
readings, positive where the view is optimistic. Every instance's two
slacks and their difference follow, and the largest difference each way. The comparison is a
report, not a target: it ends with status 0 whatever the differences, and
with 2 on a table it cannot read, or where the two tables do not hold the
same groups and instances. Flat timing of the same mode must have run
first. The result is ``build/scripts/view_vs_flat_MODE.txt``.

Block view against its netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``block-view`` checks the processor's Liberty views without the top.
``scripts/block_view.tcl`` times the processor twice at each corner, once
from its final netlist and SPEF and once as its view in a wrapper, with the
top's derates and no uncertainty. Both readings take the same points, each
a clock slew, a data input slew or driving cell, and an output load:

===========  =========================  ============
clock slew   data inputs                output load
===========  =========================  ============
20 ps        20 ps                      3 fF
60 ps        65 ps                      8 fF
100 ps       125 ps                     15 fF
75 ps        200 ps                     30 fF
140 ps       300 ps                     5 fF
90 ps        230 ps                     10 fF
90 ps        ``BUFx2_ASAP7_75t_R``      5 fF
30 ps        ``BUFx6f_ASAP7_75t_R``     20 fF
===========  =========================  ============

None of the slews or loads is on the view's grid, and the driving cells
bring in the view's pin capacitance. The view reading sets the worst setup
and hold slack of every data port against the netlist's and fails (status
1) where a port group reads more than 2 ps more slack with the view
(``BLOCK_VIEW_OPTIMISTIC``) or more than 15 ps less
(``BLOCK_VIEW_PESSIMISTIC``). The table goes to
``build/scripts/block_view/block_view_CORNER.txt``. OpenSTA drops the
parasitics of a port's net when its load changes after timing, so the
netlist reading reads its SPEF again at every point.

Hand-off read
~~~~~~~~~~~~~

``make handoff-read`` reads ``build/handoff`` as chip integration would:
OpenSTA and OpenROAD with the kit's NLDM libraries and LEFs, and nothing
else of ours. ``scripts/handoff_read.tcl`` is run, never sourced, sources
no project Tcl and calls no procedure of the sign-off tool.
``scripts/handoff_read.sh`` runs it once for each part and mode, prints one
line a check and ends with ``PASS handoff read`` or ``FAIL handoff read``
and status 1. A missing or empty file, a line of a table or SDC file that
it cannot read, and a session that stops or times out each count as a
failed check. The targets are in ``scripts/handoff_read.mk``.

=========  ===========================================  =============================================
part       what is read                                 passes when
=========  ===========================================  =============================================
file       every hand-off file that the parts read      the file is there and not empty
``sdc``    each level's SDC of each mode on the         every line is an SDC command, no ``source``
           level's netlist, with the kit at SS and,     names a file outside the hand-off, and the
           for the top, the partition's SS view         set reads without a message, with a clock,
                                                        input and output delays
``flat``   both netlists, the top's SPEF at the top     the worst setup and hold slack of each clock
           and the partition's under each               at SS and FF is within 1 ps of flat timing's
           ``u_procN`` with ``-path``, the top's SDC
           of the mode, and the register file's
           derate lines of the partition's SDC
``block``  the decoder's Liberty views at SS and FF     the view's pins are the netlist's ports, and
           under a wrapper with the ports of            the worst slack of each port group is at most
           ``ldpc_decoder.v``, with the decoder's SDC   2 ps above flat timing's
``lef``    the kit's technology and cell LEFs and       the signal pins are the netlist's ports by
           ``ldpc_decoder.lef``, in OpenROAD            name and direction, and there are supply pins
=========  ===========================================  =============================================

The kit is read as flat timing reads it (section Flat timing), since the
second ``SIMPLE_RVT_FF`` file and the clock gates' ``when`` condition
change the numbers. Each corner reads the SPEF files under a name of its
own. With one set shared by both scenes, this OpenSTA timed FF on
parasitics reduced for SS, and the processor's worst hold at FF read
+1.7 ps against flat timing's +6.7 ps.

The reference is flat timing of the hand-off itself: the make fragment runs
``scripts/flat_timing.tcl`` on the hand-off's netlists and SPEF files with
the committed SDC, into ``build/scripts/handoff_read/flat_timing``, with
two more port groups at the top, ``scan_*`` (``scan_in``, ``scan_out``) and
``resets`` (``rst_n``, ``presetn``). The tables of ``make flat-timing``
come from the sign-off runs' extraction and are not used. A reference run
that ends with status 1 (a negative slack, or the resets' hold, which is
not checked) still gives its table. The tables are made again when
``build/handoff/SHA256SUMS`` is newer. The hand-off files are not
prerequisites, since their rules would bring both layouts up to date
first. Each flat session of the top takes about 10 GB, and ``make
handoff-read`` runs four of them, one after the other.

In the wrapper the decoder's SDC is read with two changes. Its
``current_design`` line is left out, since the wrapper is the design. A
port budget that counts from a register inside the block
(``-reference_pin``) counts from the block's pin of the same clock
instead, which is right only for a view whose arcs count from that
register's clock arrival. The run prints how many budgets moved. Each
port's worst slack goes to ``block_MODE_ports.txt``.

``make handoff-read-selftest`` makes two bad copies of the hand-off at run
time, with links to the real files: one whose block view at SS has one arc
halved, on the port that lies furthest below the rest of its group in
setup at SS in a clean run, and one whose block LEF lacks that port. Its
reference is the clean run's own worst slack per group, so that the bad
view fails on the halved arc alone, whatever the view's distance from flat
timing. The clean run must pass against it, and each bad copy must fail in
``func`` and name the group or the port.

The decoder's views and the routed top did not exist when the test was
written, so it has run on stand-ins only. With the variables
``HANDOFF_READ_TOP``, ``HANDOFF_READ_HARD``, ``HANDOFF_READ_SDC`` and
``HANDOFF_READ_GROUPS`` it ran on the processor alone, as top and as hard
block, from the final database, netlist, SPEF and views of a reference
build and SDC files written by ``make`` from them (``make handoff-read``,
6 min 20 s in all):

=====================  ==============================================================
part                   result
=====================  ==============================================================
``sdc``                both sets pass: 1735 lines, no ``source``, read clean
``flat``, ``func``     setup and hold at SS and FF equal flat timing's to 0.05 ps
                       (+10.7, +28.2, +116.4, +6.7 ps)
``flat``, ``shift``    hold equal, setup 8.4 ps below at SS and 6.9 ps below at FF:
                       the written ``shift`` set counts its port budgets from
                       ``g_staging[1].u_staging/valid_q[4]_reg``, flat timing's
                       reading of the committed SDC from
                       ``u_output/g_entry[3].entry_data[233]_reg``, as in ``func``
``block``              571 pins match, and every group misses: the view with its own
                       set reads inputs 142 to 236 ps optimistic in setup and outputs
                       136 to 226 ps optimistic in hold, about the reference register's
                       clock insertion, which the view's arcs do not count
``lef``                571 signal pins match, supply pins ``VDD`` and ``VSS``
=====================  ==============================================================

The flat part also ran on a stand-in top, one processor instance under a
wrapper with a SPEF of one resistor a net, which read the partition's SPEF
with ``-path`` and took the six register file derates from the
partition's set. Its ``func`` figures equal flat timing's. The self-test
on the processor printed::

    # ldpc_processor_SS.lib: the setup_rising arc of rst_n halved, the only port of rst_n
    # ldpc_processor.lef: PIN rst_n removed
    SELFTEST handoff read arc: fails as expected
      FAIL block func rst_n setup SS: +315.6 ps at rst_n, flat timing +309.4 ps, 6.2 ps above
      FAIL handoff read: 1 of 28 checks failed, logs in build/scripts/handoff_read_selftest/arc.out
    SELFTEST handoff read port: fails as expected
      FAIL lef ldpc_processor.lef misses 1: rst_n; 570 signal pins for 571 ports of ldpc_processor.v
      FAIL handoff read: 1 of 4 checks failed, logs in build/scripts/handoff_read_selftest/port.out
    SELFTEST handoff read: the clean run passes, both bad copies fail

In the self-test, "flat timing" in a line is the clean run's reference. A
flat table with an unreadable value (``5l.5``) stopped the block part with
``ERROR handoff read block: ... unparsed line``, and a hand-off without the
decoder's files failed on each of them by name.

Repeat check
~~~~~~~~~~~~

``make repeat-check REPEAT_SECOND=other/build`` compares the build folder
with another build of the same commit, stage by stage at both levels
(``REPEAT_LEVELS`` narrows it). Netlists and GDS files must be the same
bytes. A database that differs in its bytes is written out as DEF with its
global routes in ``scripts/repeat_dump.tcl``, and those must be the same.
A stage present in one build only, or one whose DEF cannot be written,
fails the check, as does a comparison with no stage at all.
``make repeat-check-selftest`` gives it a second build whose clock-tree
database is the scan database. On build E of run repeat_build it printed:

::

    SELFTEST repeat: fails as expected:
      REPEAT ldpc_processor 4_1_scan.odb: same bytes
      REPEAT ldpc_processor 4_cts.odb: DIFFERENT, 23931 DEF lines and 0 guides differ
      REPEAT: 2 stages compared, 1 different, 0 missing or unreadable

IR maps
~~~~~~~

Sign-off judges the worst drop of each rail and writes every pin's voltage
to ``ir/NET.voltage.csv`` of its run. ``scripts/ir_map.py`` (in KLayout,
``klayout -zz -r``) cuts the die into square bins (5 um at the top, 2 um in
the partition), takes the worst pin of each, and draws it from blue (no
drop) to red at the level's share of the drop, 2.4% for the top and 0.6%
for the partition at the power corner's 0.7 V, with magenta above it. It
prints the worst pin of each rail with its place, and the number of bins in
each band. A drop of ground is its voltage above 0 V. The pictures are
``runs/LEVEL_ir_NET.png``. The top's map frames the die and the eight
partitions, taken from the final stages' summaries of both levels. It reads a sign-off run's output and judges
nothing: the limits stay sign-off's. On the processor's sign-off run it
gives the same worst VSS drop as sign-off (2.477 mV). A missing file, a
wrong header or a line it cannot read ends it with an ``ERROR`` line and
status 2.

Clock check
~~~~~~~~~~~

``scripts/clock_check.tcl`` reads the design as flat timing does, with the
``func`` SDC, and takes the rising arrival of the clock at every register
clock pin and at both clock pins of every bank, early and late at each
corner. It reports the least, the mean and the greatest arrival and their
spread, by clock, instance and kind of sink, and over the whole design.

For each hop between instances (entry to ``u_proc0``, ``u_procK`` to
``u_procK+1``, ``u_proc7`` to the exit) it takes, for every capturing
register, the launching register of its worst path through the hop's pins,
and reports the skew of each pair, the capture arrival less the launch
arrival, each taken midway between early and late. The check fails when a
clock pin sees no propagated clock. Skew itself is reported, not judged,
because the hop's budget is judged by flat timing.

On the routed processor alone, ``clk`` reaches its 8733 flops from 223.0 to
305.1 ps at SS (mean 262.6) and from 126.9 to 184.3 ps at FF, and its 16
bank clock pins from 228.5 to 327.0 ps at SS. The least flop arrival and
the greatest bank arrival equal those of the flow's
``report_clock_latency``.

On the stand-in top after its clock tree (parasitics of the top estimated
from placement, the processor's extracted), every one of the 79,706 clock
pins is clocked and each hop has 264 register pairs:

==========================  ===================  ===================
sinks or hop                SS                   FF
==========================  ===================  ===================
top flops                   521.9 to 652.0       328.1 to 410.7
processor flops             559.2 to 688.8       375.5 to 468.8
banks                       564.6 to 710.6       380.3 to 475.4
``pclk`` flops              269.8 to 344.7       148.1 to 201.1
entry to ``u_proc0``        +23.4 to +47.8       +42.0 to +60.5
processor to processor      -14.3 to +16.5       -9.4 to +12.0
``u_proc7`` to exit         -53.4 to -20.1       -61.9 to -39.8
==========================  ===================  ===================

Arrival range of the sinks and skew range of the hops in ps, capture less
launch. The processors' trees match one another to within 3 ps of mean
arrival, and the top's flops are clocked about 37 ps (SS) and 52 ps (FF)
before the processors' on average. That gap is what the entry and exit
hops show. These figures are not recorded as sign-off figures.

Decisions
~~~~~~~~~

- A level's chain file may list its own flops only, or whole chains with
  the flops inside an instance named by its instance path. The top's stitch
  writes whole chains. Either way each processor segment is also held to
  the processor's chain file. With a file of the level's own flops, the
  expected length adds the processor's chain of the same index for each
  instance.
- ``scan_*`` holds ``scan_in`` and ``scan_out``. ``scan_en`` is held by case
  analysis and carries no path. ``rst_n`` is a group of its own, since the
  budget record has a row for it.
- Every group and every clock of the table has a timed path in both
  modes, so one without is a fault.
- Each corner's parasitics are read under one name. In this ``sta`` a plain
  ``read_spef`` replaces what the corner held, so only the last file would
  count. The corners are then defined as scenes on those names.
- The path divider stays at ``/`` while a SPEF is read. Sign-off changes it
  to the file's divider because it reads the layout from a database, but
  with the netlists read from Verilog that loses every net whose name holds
  a ``/``.
- All three Vt flavours are read, while sign-off reads those in use. A
  library of an unused flavour changes no delay.

Self-test
~~~~~~~~~

Each case of ``tests/cases/scripts/cases.txt`` runs one script with one
setting changed and must end with its status and print its line, which the
clean run of the same script must not print. The scan cases damage a copy
of the processor's database in the session that writes the netlist. The
timing cases run on the processor alone with the flow's final netlist and
SPEF.

============================================  ======  ==============================================================
case                                          status  rejected with
============================================  ======  ==============================================================
``SI`` of flop 500 of chain 3 tied low        1       ``SHIFT chain 3: ... 128 bits compared, 44 wrong``, and the
                                                      trace stops after 500 flops
flops 300 of chains 2 and 5 trade ``SI``      1       ``SHIFT chain 2: ... 128 bits compared, 62 wrong``, and the
                                                      trace ends at ``scan_out[5]``
chain file with a wrong length                2       ``ERROR scan chains: ... chain 0 lists 2 flops, its header
                                                      says 3``
chain file missing                            2       ``ERROR scan shift: cannot read the chain file``
database missing                              2       ``ERROR scan shift: cannot read the database``
SPEF missing                                  2       ``ERROR flat timing: cannot read SPEF``
SPEF cut short                                2       ``ERROR flat timing: read_spef ... syntax error``
SPEF with the clock net only                  2       ``ERROR flat timing: 58954 drivers have no parasitics``
SDC naming a missing port                     2       ``ERROR flat timing: read_sdc ... port 'core_clk' not found``
netlist with an unknown cell                  2       ``ERROR flat timing: link_design ... NOSUCHCELL_ASAP7_75t_R
                                                      not found``
500 ps of setup uncertainty                   1       ``FAIL flat timing: func, negative slack: hin_* setup SS
                                                      -445.6 ps``
two-level design at 200 ps, its miss inside   1       ``FAIL flat timing: func, negative slack: whole design setup
the block                                             SS -96.2 ps; clock clk setup SS -96.2 ps``
time-out of 10 s                              124     none, the run is stopped
SPEF missing, clock check                     2       ``ERROR clock check: cannot read SPEF``
SDC without a clock                           1       ``FAIL clock check: 8749 clock pins see no propagated clock``
view table with an unreadable value           2       ``ERROR view vs flat: ...view_table_bad.txt:6: cannot read
                                                      '4O.0'``
view table without one group's row            2       ``ERROR view vs flat: rows in one table only``
flat table missing                            2       ``ERROR view vs flat: cannot read``
view without its early derate, block view     1       ``FAIL block view: SS, ... hout_* hold ...``
view missing, block view                      2       ``ERROR block view: cannot read view``
voltage file with an unreadable voltage       2       ``ERROR ir map: ...ir_bad_value.csv:3: cannot read``
voltage file with a wrong header              2       ``ERROR ir map: ... the first line is not the header``
voltage file missing                          2       ``ERROR ir map: cannot read``
frame file with an unreadable box             2       ``ERROR ir map: ...ir_frames_bad.txt:2: cannot read``
============================================  ======  ==============================================================

The two-level case is one of ``make flat-timing-selftest``, which CI runs
and which takes ``tests/cases/scripts/two_level_cases.txt`` the same way on
``two_level.v``: a top with one block instance, whose two registers are
joined by eight buffers, with a SPEF for each level. At 1000 ps
(``two_level.sdc``) its clean run passes. At 200 ps every pin and port
group meets, and the buffer chain, which crosses no pin and no port, misses
setup at SS. A case takes about 13 s.

The block view cases share one timing of the processor's netlist at SS.
Their clean case allows 4 ps of optimism, since a pin driven right at the
partition's edge by ``BUFx6f_ASAP7_75t_R`` reads 3.1 ps more hold slack
with the view: the view gives the pin the capacitance of its wire inside as
one lumped load.

The comparison's cases read two small tables written for them
(``tests/cases/scripts/view_table.txt`` and ``flat_table.txt``), whose
clean reading gives a largest difference of 17.5 ps on ``scan_*``. The
clean runs of the three scripts on the same inputs pass. Besides the
table, two faults were seen on the stand-in top by hand: a missing
processor SPEF (``ERROR flat timing: cannot read SPEF``), and a processor
SPEF extracted from an older netlist than the one read, which
``read_spef`` rejected with 2630 messages (``ERROR clock check: read_spef
... not connected to net u_proc0/_0005_``).

Not covered
~~~~~~~~~~~

- The top is not routed, so neither flat timing nor the clock check has run
  on its layout, and the "before" column of the budget record is still
  empty. Both scripts have run on the processor alone and, for their
  reading of eight instances, on the stand-in tops only. Flat timing in
  ``shift`` has not run on a top at all.
- The hop skew has no limit of its own. Flat timing judges the hops.
- The scan shift checks the chains in shift only. Capture, the reset
  synchronizers' test behaviour and the clock gates in functional mode are
  not simulated.
- A broken chain was shown failing on the processor only. At the top the
  shift has run on a good stitch.
- The top's scan shift took 5 to 7 minutes on a loaded machine, most of it
  in Verilator's build of the top.
