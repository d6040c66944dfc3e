# Tenino-LDPC

Tenino-LDPC is the LDPC convolutional decoder of an E-band backhaul modem. It
decodes a rate-1/2, (3,6) code lifted by 512 with a constraint length of
three units, at 9 Gb/s of payload. Eight identical iteration processors
(`ldpc_processor`, each with eight 128x64 register-file macros) form a
pipeline chain inside the top `ldpc_decoder`, which also holds the LLR entry,
the exit with hard decisions and unsatisfied-check count, and an APB register
file. The target is ASAP7 at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Routed top with its eight partitions, run pready_repair](runs/ldpc_decoder_route.png)

**The signed-off design is commit de6201f** (run pready_repair). Its top
RTL (92234fd) mends three faults of the APB register file and the crossings
that release 1.0 has (1a0a387), and the APB wait states that this first
repair brought (section RTL freeze). The top was rebuilt to GDS from
synthesis. The processor's RTL and scripts are unchanged since run
rtl_repair, whose routed processor the same build folder held, so its
stages were not run again and only its GDS and views were written again.
Both levels were judged with `signoff run --release` against the locked
limits:

- **`ldpc_processor` is signed off**: SIGNOFF PASS, 29 passed, the record's
  16 figures within 2%.
- **`ldpc_decoder` is signed off**: SIGNOFF PASS, 30 passed, the record's
  19 figures within 2%.
- The project's own checks on the same build passed: flat timing of both
  routed levels in `func` and `shift` at SS and FF (every port group of
  every instance, the whole design and each clock met), the clock check,
  scan shift at both levels, and the floorplan and utilization checks.
- `make handoff` wrote the 18 views of both levels into `build/handoff`,
  the decoder's SS, TT and FF Liberty views included, and their port check
  passed.

The steps of `make signoff` were run as separate makes, not as one
`make signoff` (run pready_repair). Each repair was laid out by a new run, not by
an ECO, so no ECO script or patch belongs to either. The commits after
de6201f change documents, run records, pictures and one printed line of the
bench, which no stage reads. The top's ECO means to keep its branch nets
out of timing repair but looks them up by a name that the tool changes, so
they are not protected (run pready_repair, section Weakness found); in this
run they kept their pins.

**`make signoff` of the present flow passes here; the outside builds' miss
is not reproduced.** Two builds of 1a36551 outside this project, each one
`make signoff` from a clean checkout, failed the top's slew limit at
`wire4361/A` (368.5 ps at SS, 356.4 at TT, 351.5 at FF, against 320 ps),
with everything else passing. Our build of that commit (run clean_head_2)
routed the top differently and stopped in the first ECO round, where the
incremental global route ended with congestion (GRT-0116); 2860462 lets
that route finish. A round's hold buffers, legalization and route come
after its own slew repair, so no check read what the last round did before
sign-off. 24ff2a6 judges the extraction after the third round
(`flow/lib/eco_verdict.py`): a slew or capacitance violator, a negative
slack or a router marker brings a fourth round, and a fifth if needed.
`make signoff` at 24ff2a6 (run eco_verdict), in the build folder of run
clean_head_2, whose stamps kept the processor, the top to its detailed
route and the first ECO round, ended with status 0: SIGNOFF PASS with
`--release` at both levels (top 30 passed, setup +51.8 ps, hold +12.0 ps,
worst slew 314.2 ps), and flat timing, the clock check, scan shift and the
hand-off passed. In it round 2 left a hop at 324.7 ps, which round 3
mended, and the verdict found nothing after round 3, so rounds 4 and 5 did
not run; run again from its round-2 database with two fixed rounds, the
verdict brought round 3 as an extra round and gave the same database. Whether the outside builds' miss came from their last round is
not known, since their databases were not available, so no fix of that
miss is shown. No CI output can show a layout's slew: `make ci` must end
within 180 minutes, and the routed top takes about five hours. The check
that shows it is sign-off's electrical check on the routed top, which
`make signoff` runs; CI runs the verdict's self-test. Neither miss is on
the pending list, since the signed-off database passes, and the
integration notes list them (section Misses).

Nothing stands on the pending list. What stays open is listed in the
integration notes (sections Misses and Not checked): the gap-to-gap hops
lie near the slew limit (worst 315.4 ps in run pready_repair, on a clock
trunk hop); the partition's views read up to 36.3 ps optimistic in setup at
SS, 62.4 ps at FF and 16.0 ps in hold at FF against flat timing (run
flat_reference; `make view-vs-flat` was not run since), and the decoder's
own Liberty views up to 30.9 ps in hold on the payload outputs at SS (run
pready_repair), so the next level should time flat.

**Release 1.0 is commit fcc8edb** (run clean_release_2, one `make signoff`
from a clean checkout, 4 h 51 min, SIGNOFF PASS with `--release` at both
levels). It stays buildable at its commit, with the faults named above.

## Since release 1.0

Release 1.1 (repeatable builds and bounded views) is not built yet. Besides
the RTL repair above, the later commits change the flow, the checks and the
views:

- The flow leaves out `optimize_mirroring` and writes the final SPEF
  without a date, since both made two builds of one commit differ (run
  repeat_build). Two builds still differ in the numbering of the clock
  tree's clock-gate clones, which changes two clock nets' global routes,
  so a repeated build is not yet shown to give the same GDS.
- The partition's timing views are characterised over data and clock slew
  and read within +1.0 and -0.9 ps of the processor's own netlist (run
  repeat_build, build A). They are not yet compared with flat timing of a
  top built on them.
- `make handoff-read` reads the hand-off with OpenSTA, OpenROAD and the kit
  alone, against flat timing of the same files. It has run on the processor
  alone, where the block's Liberty with its own SDC misses every port group
  by about the reference register's clock insertion, and shift setup reads
  8.4 ps below flat timing because the written set counts from another
  reference register.
- `make handoff` also writes the decoder's own LEF and SS, TT and FF
  Liberty views, and checks that the LEF, Liberty and netlist of each level
  name the same ports with the same directions. The decoder's views were
  written at SS only, from the top's global-route database of run
  repeat_build (build A). The TT and FF views and their comparison with
  flat timing have not run, and the hand-off read test is not yet part of
  `make handoff`.
- `make repeat-check` compares two build folders stage by stage.
- Flat timing also fails on a negative slack in its whole-design and
  per-clock rows. Release 1.0's flat timing was judged on the port groups:
  its whole design read +10.7 ps of setup at SS and +3.5 ps of hold at FF
  in `func`, and its `shift` rows were not recorded. In run pready_repair the
  whole design read +10.9 and +3.3 ps in `func` and +396.9 and +3.3 ps in
  `shift`.

## RTL freeze

The RTL was frozen at 9a96f45. Any later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Two changes
followed, both in the top's APB register file and crossings, for faults
that bench runs show at the ports (Tenino-LDPC verification, section
Runs):

- 1a0a387 (runs `commit_presetn`, `status_presetn` and `ready_enable`): a
  `presetn` during a commit broadcast left the entry and the exit framing
  with different lengths, the status copies read after `presetn` could be
  about 800 ns old, and `STATUS.READY` could read 1 right after `ENABLE`
  was cleared and set again.
- 92234fd (runs `presetn_busy` and `presetn_core_reset`): the first change
  held `apb_pready` at 0 after a `presetn` that fell during a commit until
  the commit was broadcast, up to a whole frame with the source running,
  and for two cycles when `rst_n` fell just after a `presetn` release. The
  port now has no wait states, and the configuration registers read their
  reset values while a pending commit completes.

The processor's RTL has not changed since the freeze. Synthesis settings are not RTL: the top moved to ABC's own
script after the freeze, with the same RTL, because the size check failed
(bd3923c).

The outline at 50% utilization was measured on the placed processor of the
frozen RTL (`make utilization`, run backend_proc_frozen, commit 66f33d9):
standard cells, taps and ties 7,567.7 um2 and macros 2,247.2 um2 over a core
of 19,648.4 um2 is 49.95%.

| outline | width x height |
|---|---|
| processor core | 198.288 x 99.090 um |
| processor die | 200.448 x 101.250 um |
| top die, spine 11.88 um, column gaps 10.8 um | 897.048 x 216.540 um |

The top's die follows from the processor's, the two channels and the top
logic's column (run top_backend, commit d10eaca).

## Targets and results

Every figure below is from run pready_repair at commit de6201f (sign-off
with `--release`, and the project's scripts on the same build), unless the
row names another run. The processor's figures are those of its routed
database of run rtl_repair, judged again in this run.

| target (the specification's) | measured |
|---|---|
| core clock 889 ps at SS | processor +10.9 ps, top +51.5 ps in `func` (sign-off); flat timing in `func` +10.9 ps over the whole design, every group of every instance met in both modes |
| hold at FF, 8 ps uncertainty | processor +6.1 ps, top +10.4 ps (sign-off); flat timing +3.3 ps over the whole design (inside a partition), +40.4 ps on the payload outputs, +10.1 ps worst on the partition pins (`u_proc7`'s `hout_*` at SS) |
| payload 9 Gb/s | 8.9989 Gb/s (sign-off goal, at least 8.99); 8 bits a cycle in the bench |
| lanes 8 to 16, 0.56 Gb/s each | 16 lanes, 0.56243 Gb/s each |
| partition utilization 50% at RTL freeze | 49.95% placed (also run backend_proc_frozen, 66f33d9), 53.8% routed |
| top channels at most 12 um | spine 11.88 um, column gaps 10.8 um |
| SLVT at most 35% of cells | processor 0.36%, top 0.48% routed |
| LLR 400 ps, payload 355 ps, APB 4.5 ns | constrained; flat setup slack +103.3, +319.9 and +4,761.0 ps |
| static IR drop 3% per rail (0.6% in the partition) | processor 0.393% (VDD) and 0.343% (VSS), top 1.092% and 1.880% against its 2.4%; 2.22% in sum (VSS) |
| 2 mW per SRAM macro | 16.36 mW for 8 macros (16 mW stated, 0.36 mW switching on their read-data nets; run clean_release_2); 36.47 mW a processor, 308.0 mW the top |
| DRC and LVS | processor and top: 0 DRC faults, LVS clean (metal traced to the cells' pins, as sign-off does on ASAP7) |
| max slew 320 ps | processor 304.6 ps, top 315.4 ps (`clk_top_return_gap0/A`, the far end of a clock trunk hop); 314.2 ps at the same pin in run eco_verdict (24ff2a6); **missed** by two outside clean builds of 1a36551, 368.5 ps at `wire4361/A` (not reproduced here) |
| cells: 1.5 times the planned 48,000 and 20,000 at most (estimates 24,000 and 10,000) | 53,432 and 30,301 after synthesis; 50,445 and 27,598 without buffers and ties (size check passes at both levels) |
| coverage 90% of lines and branches | processor 100% and 98.9%, top 100% and 99.5% |
| mutants caught: 85% and 70% | processor 93.3% (control 95%) by `ldpc_tb` alone, as a release counts, and 30 of 30 with `proc_tb` (run mut_proc); top 100% (control 100%). Release 1.0's draw left one survivor in `ldpc_unsat` (a syndrome-word data bit) that no functional input can reveal, as Tenino-LDPC verification argues (section Syndrome word argument); this run's draw did not take it |
| scan chains flush | processor 8 chains, 8,741 flops; top 9 chains, 79,631 flops; each shifts its pattern through on the final netlist |

The cell counts are about twice the plan's estimates. The reasons are given
by unit in the processor and top design notes.

## Test

The test command, which CI runs:

```
make ci
```

It runs the reference model's own test, the unit tests of both levels, the
four-state simulation, `signoff run` with lock, design, bench, coverage and
mutants, synthesis, floorplan and placement of `ldpc_processor` with the
flow's self-test and the floorplan check, the flat timing self-test on a
two-level design written by hand, the self-test of the top ECO's verdict
(`make eco-verdict-selftest`), and `signoff run --early` on both
levels. A run from a clean checkout with an empty home folder took 10.8 minutes
on this 15-core machine (commit 9cfd156, beside the hand-off views of run
pready_repair).

`make signoff` rebuilds both levels to GDS and runs `signoff run --release` on each
(the processor's beside the top's back end, the top's beside scan shift,
the floorplan and utilization checks and `make handoff`, which gathers the
views for chip integration into `build/handoff`), then flat timing in both
modes and the clock check. It runs outside CI. In the release run
(clean_release_2) on this 15-core, 48 GB machine with a 32 GB swap file,
the processor took 1 h 24 min to GDS, the top 2 h 24 min more (its detailed
route 62 min on 6 threads, peak 35.6 GB; its ECO 56 min in three rounds on
12 threads, peak 26.0 GB), the top's sign-off run 50 min and flat timing
and the clock check 13 min: 4 h 51 min in all. In run rtl_repair the
processor took 1 h 37 min to GDS. In run pready_repair the top took 2 h
48 min from synthesis to GDS (detailed route 65 min, peak 32.0 GB; ECO
75 min) and its sign-off run 53 min. Sampled every 30 s, memory in use
reached 47.6 GB, with 3.5 GB of swap, while the three flat timing sessions
(10.8 GB each) ran beside the decoder's Liberty views and the top's
sign-off run, so the views were stopped and written again afterwards. The
thread counts are
pinned in the Makefile (`THREADS`, `TOP_ROUTE_THREADS`,
`TOP_ECO_ROUTE_THREADS`). `make view-vs-flat` and `make ir-map` add the
views' error per port group and the IR pictures.

Other targets: `make model`, `make bench`, `make bench-rtl`, `make fourstate`,
`make place-proc`, `make place-top`, `make backend-proc`, `make backend-top`,
`make utilization`, `make floorplan-check`, `make handoff`,
`make handoff-selftest`, `make view-ports-selftest`, `make decoder-views-selftest`,
`make eco-verdict-selftest`,
`make view-vs-flat`, `make ir-map`.

## Required tools

- `signoff`, the machine's sign-off command, which judges every check of the
  sign-off configurations in `signoff/`. Only its SIGNOFF PASS signs off.
- OpenROAD and OpenSTA, Yosys with its built-in slang reader, Verilator 5,
  Icarus Verilog 13, KLayout, GNU make.
- Python 3 with numpy.
- The ASAP7 kit as installed with OpenROAD-flow-scripts (`$FLOW_HOME`). Nothing
  of the kit is kept in this repository.

## Documents

The documents are under `doc/`, and the run records under `runs/`:

- Tenino-LDPC specification
- Tenino-LDPC interface specification
- Design review record
- Processor design notes, Top design notes
- Tenino-LDPC reference model, Tenino-LDPC verification
- Constraint notes, Implementation flow notes, Physical checks
- Integration notes
- Run table and run records
