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

=========================  ==================================================================
target                     what it does
=========================  ==================================================================
``floorplan-check``        all checks on ``build/ldpc_processor/3_place.odb``, which is
                           brought up to date first, and on
                           ``build/ldpc_decoder/3_place.odb`` once it exists (or always
                           with ``CHECK_TOP=1``)
``utilization``            area, SLVT and channel report of both levels, written to
                           ``build/checks/<design>_utilization.txt``
``checks-selftest``        every bad input of ``tests/cases/checks`` on both levels
``checks-selftest-proc``   the processor's bad inputs only, which need only the placed
                           processor
=========================  ==================================================================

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
                         except the stages of the top's three reset synchronizers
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
upper row 2 um higher                 ``FAIL channels: spine is 12.800 um high, above 12.0 um``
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
