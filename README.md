# Tenino-LDPC

Tenino-LDPC is the LDPC convolutional decoder of an E-band backhaul modem. It
decodes a rate-1/2, (3,6) code lifted by 512 with a constraint length of
three units, at 9 Gb/s of payload. Eight identical iteration processors
(`ldpc_processor`, each with eight 128x64 register-file macros) form a
pipeline chain inside the top `ldpc_decoder`, which also holds the LLR entry,
the exit with hard decisions and unsatisfied-check count, and an APB register
file. The target is ASAP7 at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Routed top with its eight partitions, run top_backend (third pass)](runs/ldpc_decoder_route.png)

The design is **not signed off**. The processor `ldpc_processor` was
rebuilt from a clean build folder to GDS and views (run
backend_proc_rebuild), and its whole sign-off run on that database is
recorded as run signoff_proc_rebuild. The top `ldpc_decoder` was last
routed to GDS in run top_backend (third pass), whose sign-off run
(signoff_top_third: SIGNOFF OPEN) passes 23 checks and misses setup by
1.6 ps on one scan hop, the slew limit at 50 pins, the 60 ps clock slew at
one `pclk` pin, static IR drop (2.62% and 2.82% against 2.4%), and one short
at a partition's rim. Flat timing of both levels misses setup by 14.4 ps on
the scan inputs of `u_proc0`. The flow now carries a fix for each of these
(run top_closure), shown at placement, clock tree and global route; no top
has yet been routed and signed off with them. Every open item is listed with
its figure in `signoff/pending`.

## RTL freeze

The RTL is frozen at 9a96f45, the last commit that changed `rtl/`. Any later
RTL change needs a reason from a report, a review or a failing test, named
in its commit. Synthesis settings are not RTL: the top moved to ABC's own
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

| target (the specification's) | measured | run | commit |
|---|---|---|---|
| core clock 889 ps at SS | processor +10.7 ps in every mode (sign-off, signoff_proc_rebuild, 17b712d); top -1.6 ps in func on a scan hop, shift met (sign-off); flat timing -14.4 ps on `u_proc0`'s scan inputs, every functional group met | signoff_proc_revised, signoff_top_third, top_backend third pass | f16f24e |
| hold at FF, 8 ps uncertainty | processor +6.7 ps (signoff_proc_rebuild, 17b712d); top +0.67 ps (sign-off); flat timing of both levels +2.6 ps worst (signoff_top_third, top_backend third pass, f16f24e) | see measured | see measured |
| payload 9 Gb/s | 8.000 bits per cycle, 9.0 Gb/s | bench workload | 249ed43 |
| lanes 8 to 16, 0.56 Gb/s each | 16 lanes, 0.5625 Gb/s each | bench workload | 249ed43 |
| partition utilization 50% at RTL freeze | 49.95% placed, 53.8% routed | backend_proc_frozen, backend_proc_rebuild | 66f33d9, 17b712d |
| top channels at most 12 um | spine 11.88 um, column gaps 10.8 um | top_backend | d10eaca |
| SLVT at most 35% of cells | processor 0.2% routed; top 0.3% routed | backend_proc_revised, top_backend third pass | f16f24e |
| LLR 400 ps, payload 355 ps, APB 4.5 ns | constrained; early sign-off of the constraints passes; flat slack +98.4, +302.7 and +4,799.3 ps | CI run of make ci, top_backend third pass | f16f24e |
| static IR drop 3% per rail (0.6% in the partition) | processor 0.354% (signoff_proc_rebuild, 17b712d); top 2.62% (VDD), 2.82% (VSS) against its 2.4%, so 3.17% in sum (signoff_top_third, f16f24e) | see measured | see measured |
| 2 mW per SRAM macro | macro power 16.36 mW for 8 macros (16 mW stated, 0.36 mW switching on their read-data nets), 36.65 mW a processor; 317.7 mW for the top, still counted at 37.68 mW a processor | signoff_proc_rebuild, signoff_top_third | 17b712d, f16f24e |
| DRC and LVS | processor: 0 DRC, LVS clean (signoff_proc_rebuild, 17b712d); top: 2 DRC faults and 1 LVS short, both at one routing short (signoff_top_third, f16f24e) | see measured | see measured |
| cells: processor 24,000, top 10,000 | 53,432 and 30,154 after synthesis (size check passes at both levels) | signoff_proc_revised, signoff_top_third | f16f24e |
| coverage 90% of lines and branches | 100% of lines, 98.9% of branches (processor run) | signoff_proc_rebuild | 17b712d |
| mutants caught: 85% and 70% | 100% (processor run) | signoff_proc_rebuild | 17b712d |
| scan chains flush | processor: 8 chains, 8,741 flops; top: 9 chains, 79,628 flops; each shifts its pattern through on the final netlist | backend_proc_rebuild, top_backend third pass | f16f24e |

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
flow's self-test and the floorplan check, and `signoff run --early` on both
levels. A run from a clean checkout took 9.5 minutes on this 15-core machine.

`make signoff` rebuilds both levels to GDS and runs `signoff run` on each
(the processor's beside the top's back end), then the project's own scripts (scan shift at both levels, flat timing in
both modes, the clock check, the floorplan check and utilization), and
last `make handoff`, which gathers the views for chip integration (GDS,
LEF, Liberty, netlists, SPEF and SDC by mode) into `build/handoff`. It takes
several hours and runs outside CI (the processor alone took 2 h 50 min on
8 threads, run backend_proc_rebuild). The top's detailed route reached
41 GB on 8 threads (run top_closure, first try), so the top routes on 6
threads (`TOP_ROUTE_THREADS`), and a 48 GB machine still needs a swap file.

Other targets: `make model`, `make bench`, `make bench-rtl`, `make fourstate`,
`make place-proc`, `make place-top`, `make backend-proc`, `make backend-top`,
`make utilization`, `make floorplan-check`, `make handoff`,
`make handoff-selftest`.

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
- Tenino-LDPC reference model, Verification plan and results
- Constraint notes, Implementation flow notes, Project checks notes
- Integration notes
- Run table and run records
