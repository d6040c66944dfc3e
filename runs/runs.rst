Run table
=========

One row per run that reached a stage. Timing is at SS (0.63 V, 100 C) against
889 ps with 25 ps of setup uncertainty and 5% derates. Hold is at ideal
clocks until a clock tree exists. Each run's record gives its causes and
fixes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - flow_place, first top
     - a6ab0f0
     - ldpc_decoder
     - placement
     - -1,594
     - -43,077
     - +19.7
     - not routed
     - not routed
     - 902.7 x 214.4 um
   * - flow_place, top with wires on M6/M7
     - a6ab0f0
     - ldpc_decoder
     - placement
     - -356
     - -9,384
     - +19.7
     - not routed
     - not routed
     - 902.7 x 214.4 um
   * - flow_place
     - a6ab0f0
     - ldpc_processor
     - placement
     - +5.8
     - 0
     - +19.6
     - not routed
     - not routed
     - 199.6 x 100.7 um, 49.9%
   * - flow_place
     - a6ab0f0
     - ldpc_decoder
     - placement
     - +43.7
     - 0
     - +19.7
     - not routed
     - not routed
     - 902.7 x 214.4 um
   * - backend_proc, first pass
     - ac3044c (scripts), processor RTL before 9a96f45
     - ldpc_processor
     - routed, GDS
     - -5.5
     - -25.5
     - -0.0 (FF)
     - 0
     - 0 router
     - 199.6 x 100.7 um, 52.9%
   * - backend_proc
     - ac3044c (scripts), processor RTL before 9a96f45
     - ldpc_processor
     - routed, GDS, views
     - +16.5
     - 0
     - +6.1 (FF)
     - 0
     - 0 router
     - 199.6 x 100.7 um, 53.5%
   * - backend_proc_frozen
     - 66f33d9
     - ldpc_processor
     - routed, GDS, views
     - +8.9
     - 0
     - +0.8 (FF)
     - 0
     - 0 router, 12 slew misses
     - 200.4 x 101.3 um, 53.5%
   * - backend_proc_frozen, ECO
     - 10ddf63
     - ldpc_processor
     - ECO routed, GDS, views; SIGNOFF PASS
     - +8.0
     - 0
     - +9.3 (FF, sign-off)
     - 0
     - 0 (sign-off)
     - 200.4 x 101.3 um, 53.6%
   * - top_backend, first route
     - d10eaca (scripts before the trunk rule was removed)
     - ldpc_decoder
     - detailed route stopped at 83 markers
     - -435 (global route, before the detour fix)
     - -2,345
     - +0.4 (FF)
     - 0 in the spine after spreading
     - 83 router markers
     - 897.0 x 216.5 um
   * - top_backend, trunk trials (views of the processor's clock tree)
     - 348ec1a
     - ldpc_decoder
     - global route
     - +104.6 to +110.9 (before spreading)
     - 0
     - -164.8 to -190.1 (FF, before spreading)
     - 0 in the spine after spreading
     - not routed
     - 897.0 x 216.5 um
   * - backend_proc_frozen, rebuilt on a new machine
     - 348ec1a
     - ldpc_processor
     - ECO routed, GDS, views; SIGNOFF PASS
     - +8.0
     - 0
     - +7.8 (FF, flow), +9.3 (FF, sign-off)
     - 0
     - 0 (sign-off)
     - 200.4 x 101.3 um, 53.6%
   * - top_backend, second route
     - e7f19a6
     - ldpc_decoder
     - routed with 7 router markers, GDS
     - -105.8
     - -1,522
     - +11.0 (FF)
     - 0 in the spine after spreading
     - 7 router markers, 11 in sign-off's routing check
     - 897.0 x 216.5 um
   * - signoff_top_first
     - e7f19a6
     - ldpc_decoder
     - whole sign-off run; with the pending list brought up to date and
       ``--record``, SIGNOFF OPEN (20 passed, 9 open)
     - -105.8 (func, SS)
     - -1,522
     - met in every mode and corner
     - 0
     - see the record
     - 897.0 x 216.5 um
   * - gatesim_bench_fix
     - 5dc7a1f
     - ldpc_decoder
     - gate-level check alone, on both netlists of the second route: pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - backend_proc_revised
     - f16f24e
     - ldpc_processor
     - ECO routed, GDS, views; SIGNOFF PASS (signoff_proc_revised)
     - +7.9
     - 0
     - +8.1 (FF)
     - 0
     - 0 (sign-off)
     - 200.4 x 101.3 um, 53.7%
   * - top_backend, third pass
     - f16f24e
     - ldpc_decoder
     - routed with 2 router markers, GDS; sign-off signoff_top_third,
       repeated with the pending list up to date: SIGNOFF OPEN (23 passed,
       7 open)
     - -1.6
     - -2.0
     - +0.67 (sign-off)
     - 0
     - 2 router markers, 2 DRC faults
     - 897.0 x 216.5 um
   * - top_backend, fourth pass
     - (not kept)
     - ldpc_decoder
     - stopped in detailed routing at 71 markers after 10 passes
     - -121.5 (tree estimate)
     - -287.3
     - +18.7 (tree estimate)
     - 0
     - not finished
     - 897.0 x 216.5 um
   * - top_backend, fifth pass
     - (not kept)
     - ldpc_decoder
     - stopped in detailed routing at 54 markers after 14 passes
     - -39.8 (tree estimate)
     - -39.8
     - +18.2 (tree estimate)
     - 0
     - not finished
     - 897.0 x 216.5 um
   * - handoff_readback
     - b730b64
     - both
     - hand-off views of backend_proc_revised and top_backend (third pass)
       read back alone in OpenROAD
     - processor +7.9, top -1.6 (func, SS)
     - n/a
     - processor +8.1, top +0.67
     - n/a
     - n/a
     - n/a
   * - finish_check
     - ac44590
     - ldpc_processor
     - final and GDS again from the ECO database of backend_proc_revised
     - +7.9
     - 0
     - +8.1 (FF)
     - 0
     - 0 router
     - 200.4 x 101.3 um, 53.7%
   * - finish_check
     - ac44590
     - ldpc_decoder
     - final and GDS again from the routed database of the third pass
     - -1.6
     - -1.6
     - +1.2 (flow's extraction)
     - 0
     - 2 router markers
     - 897.0 x 216.5 um, 88.4% before fill
   * - backend_proc_rebuild
     - 17b712d
     - ldpc_processor
     - rebuilt from a clean build folder to GDS and views
     - +10.7
     - 0
     - +6.7 (FF)
     - 0
     - 0 router
     - 200.4 x 101.3 um, 53.8%
   * - top_closure, first try
     - c3a4ad4
     - ldpc_decoder
     - stopped in detailed routing at 34 markers after 7 passes, when the
       machine was replaced
     - +22.9 (tree estimate)
     - 0
     - +13.4 (tree estimate)
     - 0
     - not finished
     - 897.0 x 216.5 um
   * - top_closure
     - 17b712d
     - ldpc_decoder
     - global route with no overflow; stopped in its detailed route at
       3,029 markers after 3 passes
     - +22.9 (tree estimate)
     - 0
     - +18.2 (tree estimate)
     - 0
     - not finished
     - 897.0 x 216.5 um
   * - release, processor
     - 6bf5b0c
     - ldpc_processor
     - GDS, views, SIGNOFF PASS (also with ``--release``)
     - +10.7
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 200.4 x 101.3 um, 53.8%
   * - release, top
     - 6bf5b0c
     - ldpc_decoder
     - GDS, SIGNOFF FAIL: routing, lvs, drc, electrical, equiv, rtl, record
     - +7.1
     - 0
     - +12.3 (FF)
     - 0
     - 1 router marker; 17,279 sign-off routing faults; DRC on a stream
       with the R180 partitions misplaced
     - 897.0 x 216.5 um
   * - eco_rounds, top
     - 097b34a
     - ldpc_decoder
     - GDS, SIGNOFF FAIL: electrical, routing, and the first stream's lvs and
       drc (both pass on the corrected stream)
     - +63.7
     - 0
     - +10.3 (FF)
     - 0
     - 0 router markers; 1 sign-off routing fault; 0 DRC faults
     - 897.0 x 216.5 um
   * - hop_tracks, top
     - 31d40f2
     - ldpc_decoder
     - GDS, SIGNOFF PASS (also with ``--release``)
     - +63.7
     - 0
     - +10.3 (FF)
     - 0
     - 0 router markers; 0 sign-off routing faults; 0 DRC faults
     - 897.0 x 216.5 um
   * - clean_head, processor
     - 6b77df7
     - ldpc_processor
     - GDS, views, SIGNOFF PASS
     - +10.7
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 200.4 x 101.3 um, 53.8%
   * - clean_head, top
     - 6b77df7
     - ldpc_decoder
     - detailed route, ended with the session
     - -342.7 (global route)
     - -652.2
     - -52.5
     - 0
     - not routed when recorded
     - 897.0 x 216.5 um
   * - release_1_0, processor
     - b19e43a (stages of clean_head)
     - ldpc_processor
     - GDS, views, SIGNOFF PASS (also with ``--release``)
     - +10.7
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 200.4 x 101.3 um, 53.8%
   * - release_1_0, top, first ECO
     - b19e43a
     - ldpc_decoder
     - detailed route (60 min, 0 violations), then stopped in ECO round 1
       on DRT-1231
     - -11.6 (routed)
     - -20.9
     - +6.1 (FF)
     - 0
     - 0 router markers
     - 897.0 x 216.5 um
   * - release_1_0, top, route again in the session
     - 1cc718d
     - ldpc_decoder
     - ECO round 1, stopped at 1,674 markers repeated for 30 passes
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 1,674 router markers
     - 897.0 x 216.5 um
   * - release_1_0, top
     - c3c79f6
     - ldpc_decoder
     - GDS; sign-off failed on electrical alone (also with ``--release``,
       29 passed, record 19 of 19)
     - +52.8
     - 0
     - +5.8 (FF)
     - 0
     - 0 router markers; 0 DRC faults; 2 pins over the slew limit
     - 897.0 x 216.5 um
   * - trunk_hops, top
     - 57c0aa0 (stages of release_1_0 to the route)
     - ldpc_decoder
     - GDS; sign-off failed on levels and record alone (the processor's
       GDS streamed again with new dates); slew met; flat timing and clock
       check passed
     - +52.8
     - 0
     - +5.8 (FF)
     - 0
     - 0 router markers; 0 DRC faults; worst slew 319.994 ps
     - 897.0 x 216.5 um
   * - flat_reference, top
     - caf6632 (stages of release_1_0 to the route)
     - ldpc_decoder
     - GDS; SIGNOFF PASS with ``--release`` (30 passed, record 19 of 19);
       flat timing, clock check and scripts passed
     - +52.8
     - 0
     - +5.8 (FF)
     - 0
     - 0 router markers; 0 DRC faults; worst slew 319.994 ps
     - 897.0 x 216.5 um
   * - clean_release, top
     - 88368f9
     - ldpc_decoder
     - GDS; SIGNOFF FAIL with ``--release`` on slew only (28 passed);
       processor SIGNOFF PASS (28 passed); flat timing not finished
     - +55.6
     - 0
     - +6.2 (FF)
     - 0
     - 0 router markers; 0 DRC faults; 2 slew pins (365.8, 327.2 ps)
     - 897.0 x 216.5 um
   * - spine_edge, top
     - e2fee28 (clean_release's ``4_cts.odb``)
     - ldpc_decoder
     - global route
     - +101.5
     - 0
     - -112.8 (before the ECO's repair)
     - 0
     - not routed
     - 897.0 x 216.5 um
   * - clean_release_2, both levels
     - fcc8edb
     - ldpc_decoder
     - GDS; SIGNOFF PASS with ``--release`` at both levels (top 30
       passed, record 19 of 19; processor 29 passed); flat timing, clock
       check and scripts passed; release 1.0
     - +51.7
     - 0
     - +6.0 (FF)
     - 0
     - 0 router markers; 0 DRC faults; worst slew 313.6 ps
     - 897.0 x 216.5 um
   * - repeat_build, builds A and B
     - 34fc637
     - ldpc_processor
     - GDS twice; same netlist, DEF, GDS and views; final report
     - +10.7
     - 0
     - +6.7 (FF)
     - 0
     - not judged
     - 200.4 x 101.3 um
   * - repeat_build, build E
     - c29d28a
     - ldpc_processor
     - global route (stopped in detailed route)
     - -1.2
     - 0
     - +11.3
     - 0
     - not routed
     - 200.4 x 101.3 um
   * - hop_branch, top
     - fcc8edb (spine_edge's ``5_2_route.odb``)
     - ldpc_decoder
     - ECO rounds 1 and 2
     - +52.4
     - 0
     - +6.0 (FF)
     - 0
     - 0 router markers; 0 slew violators (ECO extraction)
     - 897.0 x 216.5 um
   * - rtl_repair, both levels
     - 47e073f (top RTL of 1a0a387)
     - ldpc_decoder
     - GDS; SIGNOFF PASS with ``--release`` at both levels (top 30
       passed, record 19 of 19; processor 29 passed); flat timing with the
       whole-design and per-clock verdict, clock check and scripts passed
     - +50.4
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers; 0 DRC faults; worst slew 310.3 ps
     - 897.0 x 216.5 um
   * - pready_repair, top rebuilt
     - de6201f (top RTL of 92234fd)
     - ldpc_decoder
     - GDS; SIGNOFF PASS with ``--release`` at both levels (top 30
       passed, record 19 of 19; processor 29 passed, its database of run
       rtl_repair); flat timing, clock check and scripts passed
     - +51.5
     - 0
     - +10.4 (FF)
     - 0
     - 0 router markers; 0 DRC faults; worst slew 315.4 ps
     - 897.0 x 216.5 um
   * - clean_head_2, ``make signoff`` from a clean checkout
     - 1a36551
     - ldpc_decoder
     - detailed route; ECO round 1 stopped (GRT-0116); processor SIGNOFF
       PASS with ``--release``
     - -22.0 (routed, ECO extraction)
     - -47.8
     - -18.9 (SS)
     - 0
     - 0 router markers
     - 897.0 x 216.5 um
   * - eco_verdict, ``make signoff`` on the build of clean_head_2
     - 24ff2a6
     - ldpc_decoder
     - GDS; SIGNOFF PASS with ``--release`` at both levels (top 30
       passed, record 19 of 19; processor 29 passed); flat timing, clock
       check, scan shift and hand-off passed
     - +51.8
     - 0
     - +12.0 (FF)
     - 0
     - 0 router markers; 0 DRC faults; worst slew 314.2 ps
     - 897.0 x 216.5 um

Records
-------

- Placement run of both levels (flow_place): the scan enable left unbuffered,
  repair buffers legalized far from their nets at the top, and the fixes.
- Noise sweep without and with termination units (model_termination): the
  frame format gained two termination units.
- Bench run at 1.5 dB (bench_noisy): zero units ahead of a frame changed its
  decoding, and the processor now ignores rows before a frame.
- Processor from the frozen RTL (backend_proc_frozen): the rebuild, the
  ECO stage that split a long select net and repaired hold, and the whole
  sign-off run that passed.
- Top back end (top_backend): the spine's guides, the detoured station
  nets, the clock trunk's rule that stopped detailed routing at 83 markers,
  and in the second pass the trunk's leaf buffers and M6 guides, the route
  that ended at 7 markers, the ECO attempts that did not land, and the
  first whole sign-off run of the top (signoff_top_first).
- Revised port budgets (budget_revision): the processor rebuilt with the
  revised set, the top's third pass on its routed views with the supply
  straps in pieces, its sign-off run (signoff_top_third), the stopped fourth
  and fifth passes, and the gate-level bench fix (gatesim_bench_fix).
- Hand-off read-back (handoff_readback): ``make handoff`` on the databases
  of backend_proc_revised and top_backend (third pass) took 1.5 min on four
  jobs of one thread each. Each level's netlist, Liberty (the partition's
  views for the top), SPEF and written SDC were then read alone in a fresh
  OpenROAD session with the kit's LEFs and SS and FF libraries, one session
  a level and mode. That session script is not in the repository. Setup at
  SS and the worst hold over SS and FF came out at +7.90 and +8.12 ps for
  the partition in ``func`` and +3,657.8 and +8.61 ps in ``shift``, and at
  -1.59 and +0.67 ps for the top in ``func`` and +393.5 and +0.67 ps in
  ``shift``. All are sign-off's figures except the partition's setup in
  ``shift`` (sign-off +3,666.0 ps), whose worst path starts at an input
  port: the written set counts every budget from one register chosen over
  all three corners, and sign-off from one chosen per corner. The LEF was
  still the one with the open rim.
- Shared final stage and GDS (finish_check): both levels' final stage and
  GDS from the merged scripts, identical to the build they replace apart
  from two intended summary lines, and the abstract-only top stream that
  had failed.
- Wire-length reports of the global-route stage (grt_wire_length): the top's
  report was never written, and once written it covered only the nets of
  the second route until it was moved after the first.
- Thread counts of synthesis (synth_threads): slang and Yosys took every
  core until given ``THREADS``.
- Macro power without the view's leakage (signoff_power_view): the 1.39 mW
  above 16 mW split into the view's leakage and read-data switching, and the
  power and IR checks repeated without the leakage.
- Processor back end (backend_proc): two passes from the placed processor of
  the RTL before the frame-start rule (synthesized at a6ab0f0's processor
  RTL). Scan 81 s, clock tree 381 s, global route 1,070 s, detailed route
  1,784 s (8 threads), finish 247 s. Eight chains of 1,091 and 1,092 flops.
  Timing with the flow's own extraction at SS and FF.
- Processor sign-off (signoff_proc): the whole ``signoff run`` on that routed
  database. Passed: lock, design, bench, coverage, mutants, size, equiv,
  crossings, placement, macros, grid, routing, antenna, power, drc, lvs,
  corners, parasitics, slack (setup +16.5 ps at SS, hold +6.1 ps at FF),
  clocks (skew 44 ps, latency 263 ps), electrical, sdc, constrained and
  exceptions. Failed: gatesim and rtl, because the database predates the
  frame-start rule; ir, 1.06% against the partition's 0.6%; structure, on
  seven unread broadcast bits, since listed with their reason. Power
  37.4 mW, of which 17.5 mW in the eight macros.
- Processor rebuild (backend_proc_rebuild): the processor from a clean
  build folder with the shared final stage and the full-outline abstract.
  The ECO routed every signal net again for 313 hold buffers, and the make
  took 2 h 50 min at a peak of 23.2 GB.
- Top closure (top_closure): the fixes for the third pass's open items,
  judged at placement, the clock tree and global route. The first try was
  stopped in its detailed route.
- Release run (release): both levels from an empty build folder at
  6bf5b0c on a fresh machine, shared during the back end only with a CI run
  of 11 min and the scripts' self-test (processor 1 h 25 min, top 2 h 18 min
  to GDS), both sign-off runs, the scripts and the hand-off views. The
  processor is signed off; the top meets slack, clocks and IR and fails on
  its stream, routing faults, slew, equivalence of the lower row's scan
  inputs and the RTL comparison of ``u_unsat``. Flat timing misses
  ``rst_n`` by 21.6 ps, and the views read up to 52.3 ps optimistic in
  setup at SS and 75.5 ps at FF.
- Top ECO in rounds (eco_rounds): the release run's routed top repaired
  again in three ECO rounds that extract in a session of their own, which
  keeps the router's patches. Routing faults fell from 17,279 to 1, DRC
  faults to 0, slew misses from 22 to 5 in the ECO's own count, all five on
  hops (sign-off had read 25 on the release top), and flat timing is met
  in both modes. The stream's path tails, the equivalence of the lower
  row's scan inputs and the RTL comparison of ``u_unsat`` were corrected.
- Held hop tracks (hop_tracks): the release run's routed top repaired again
  in three ECO rounds that route the nets beside the hops near the slew
  limit again and hold both M6 tracks beside every hop free while the
  router works, in place of the wide rule. Slew misses fell from 22 to 0
  (the worst hop from 360.7 to 287.7 ps), the spacing fault beside the wide
  hop went with the rule, and the top passed its whole sign-off run, again
  with ``--release``, and flat timing in both modes.
- Clean rebuild (clean_head): ``make signoff`` at 6b77df7 from an empty
  build folder, to put the shared clock-tree scripts and the views' derated
  checks through a whole build. The processor reproduced run release's
  synthesis, placement, clock-tree, routing and final reports exactly and
  passed sign-off; the top read the new views and was in its detailed route
  when the session ended.
- Release run 1.0 (release_1_0): the make of run clean_head started again
  in the same clone. The top's ECO stopped on a pin without an access point
  (DRT-1231), and now runs such a round again in a new session with the
  pin's net routed again too. The processor passed with ``--release``. The
  top failed only the slew limit, on the clock trunk's input in gap 1
  (343.3 ps) and on a hop that the route stage laid on M2 (322.9 ps).
- Clock trunk as a hop (trunk_hops): the ECO cleared and held the M6 tracks
  beside the clock trunk's gap-to-gap nets too, and the top met the slew
  limit (worst 319.994 ps, on the hop laid on M2). Its sign-off failed only
  because the processor's GDS had been streamed again with new dates, which
  the GDS stage no longer writes.
- Payload hold in flat timing (flat_reference): flat timing read the
  payload outputs 47 ps worse than the top's sign-off because the port
  reference, the register nearest the mean clock arrival, lies inside a
  partition when the partitions' flops count. The ECO now repairs the clk
  outputs' hold to 50 ps past the top's reference. Both levels passed
  ``signoff run --release`` on this build, and flat timing met every group
  in both modes, but the top was not built in one make from a clean
  checkout.
- Release run from a clean checkout (clean_release): one ``make signoff``
  at 88368f9 with an empty build folder. The processor passed with
  ``--release``; the top failed only the slew limit, on ``net4525`` (laid
  on M2 at the spine's edge) and the ``scan_en`` hop ``net4516`` (on M6).
  Flat timing and the clock check were stopped with the session.
- Long nets in the spine's edge rows (spine_edge): the spine's guide step
  now takes the guides of nets from one gap to the next from three rows
  either side of the spine, as for clock nets. On run clean_release's
  clock-tree database the global route left no such guide on M2 near the
  spine, against two (``net17`` and ``net4525``) without the change, with
  no overflow. Detail-routed, both lie on M6, and after the first ECO
  round one slew pin is left (``net4516``, 371.2 ps).
- Hop branches (hop_branch): the ``scan_en`` hop ``net4516`` ran beside two
  configuration hops, which the ECO never clears, and fed two partitions on
  its way. A hop over the slew limit now hands its partition pins to a
  branch buffer beside its driver. On run spine_edge's routed database the
  first ECO round branched six hops, ``net4516`` fell from 440.8 to 223.0 ps,
  and no slew violator was left after it; after round 2 setup was +52.4 ps
  and hold +6.0 ps.
- Release run at fcc8edb (clean_release_2): one ``make signoff`` from a
  clean checkout with an empty build folder, 4 h 51 min. Both levels gave
  SIGNOFF PASS with ``--release`` (lock compared), and flat timing in both
  modes, the clock check, scan shift, the floorplan and utilization checks
  and ``make handoff`` passed. The ECO branched five hops in its first
  round and left no slew violator after the second. This is release 1.0.
- Repeated builds (repeat_build): builds of 34fc637 side by side gave the
  same processor GDS, netlist, DEF and views, also with another path and
  environment, but ``optimize_mirroring`` flipped 2 processor cells and 1
  top cell at the clock tree in another session. Commit c29d28a leaves it
  out and writes the SPEF without a date. Two builds of c29d28a then still
  routed two gated clock nets differently at global route, because the
  clock-gate clones took other freed instance numbers.
- Layout of the repaired top RTL (rtl_repair): the top RTL of 1a0a387
  mends a ``presetn`` during a commit broadcast, stale status copies after
  ``presetn`` and ``READY`` after ``ENABLE`` is set again. Both levels were
  rebuilt from an empty build folder by a new run; both gave SIGNOFF PASS
  with ``--release``, and flat timing passed in both modes with the verdict
  that also judges the whole design and each clock (+10.9 ps setup at SS
  and +3.5 ps hold at FF over the whole design in ``func``).
- Layout of the APB ready repair (pready_repair): the top RTL of 92234fd
  takes ``apb_pready`` from the APB reset synchronizer alone, so the port
  no longer waits after a ``presetn`` during a commit or a ``rst_n`` just
  after a ``presetn`` release, and the configuration registers read their
  reset values while a pending commit completes. The top was rebuilt from
  synthesis, the processor's routed database of run rtl_repair was reused,
  both gave SIGNOFF PASS with ``--release``, and flat timing passed in both
  modes (+10.9 ps setup at SS and +3.3 ps hold at FF over the whole design
  in ``func``).
- Clean rebuild of 1a36551 (clean_head_2): two outside builds of this
  commit failed the top's slew limit at ``wire4361/A`` (368.5 ps). Here the
  same ``make signoff`` routed the top differently (hold -18.9 ps at SS
  before the ECO) and stopped in the first ECO round, whose incremental
  global route ended with congestion after 108 hold buffers. 2860462 lets
  that route finish and leaves the overflow to the detailed route.
- ECO verdict (eco_verdict): the top's ECO judges the extraction after its
  third round and runs up to two more rounds while a miss remains. ``make
  signoff`` at 24ff2a6, on the build of run clean_head_2 from its second
  ECO round on, passed at both levels with ``--release``; round 2 left a
  hop at 324.7 ps that round 3 mended, and no extra round was needed.
