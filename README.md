# Tenino-LDPC

Tenino-LDPC is the LDPC convolutional decoder of an E-band backhaul modem. It
decodes a rate-1/2, (3,6) code lifted by 512 with a constraint length of
three units, at 9 Gb/s of payload. Eight identical iteration processors
(`ldpc_processor`, each with eight 128x64 register-file macros) form a
pipeline chain inside the top `ldpc_decoder`, which also holds the LLR entry,
the exit with hard decisions and unsatisfied-check count, and an APB register
file. The target is ASAP7 at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Placed top level, run flow_place](runs/ldpc_decoder_place.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed on the designed floorplan. The processor is routed to GDS with its
scan chains, clock tree and timing views, from the processor RTL as it stood
before the frame-start rule of the specification was added, so its final
netlist does not match the current RTL yet. The top's clock tree and routing
are not finished. Every open item is listed with its figure in
`signoff/pending`.

![Routed processor, run backend_proc](runs/ldpc_processor_route.png)

## Targets and results

| target (the specification's) | measured | run | commit |
|---|---|---|---|
| core clock 889 ps at SS | processor +16.5 ps (sign-off, every mode and corner); top placed +43.7 ps, ideal clocks | signoff_proc, flow_place | ac3044c, a6ab0f0 |
| hold at FF, 8 ps uncertainty | processor +6.1 ps (sign-off); top not measured | signoff_proc | ac3044c |
| payload 9 Gb/s | 8.000 bits per cycle, 9.0 Gb/s | bench workload | 249ed43 |
| lanes 8 to 16, 0.56 Gb/s each | 16 lanes, 0.5625 Gb/s each | bench workload | 249ed43 |
| partition utilization 50% | 49.95% placed (processor, 200.4 x 101.3 um die), 53.5% after the clock tree and repair | CI run, backend_proc | 8ea757d, ac3044c |
| top channels at most 12 um | spine 10.8 um, column gaps 10.8 um | flow_place | a6ab0f0 |
| SLVT at most 35% of cells | 0% at both levels | flow_place | a6ab0f0 |
| LLR 400 ps, payload 355 ps, APB 4.5 ns | constrained; early sign-off of the constraints passes | early runs | be784c5 |
| static IR drop 3% per rail (0.6% in the partition) | processor 1.06% on VDD, 1.00% on VSS: over its 0.6% share; top not run | signoff_proc | ac3044c |
| 2 mW per SRAM macro | processor macro power 17.5 mW of 37.4 mW in all | signoff_proc | ac3044c |
| DRC and LVS | processor: 0 DRC, LVS clean | signoff_proc | ac3044c |
| cells: processor 24,000, top 10,000 | 52,223 and 43,446 after synthesis | flow_place | a6ab0f0 |
| coverage 90% of lines and branches | 100% of lines, 99.5% of branches | CI run of make ci | 8ea757d |
| mutants caught: 85% and 70% | 29 of 30, 20 of 20 | CI run of make ci | 8ea757d |

The cell counts are about twice the plan's estimates. The reasons are given
by unit in the processor and top design notes. The top's synthesized netlist
is above the 1.5 times 20,000 that the size check allows, which is listed as
open.

## Test

The test command, which CI runs:

```
make ci
```

It runs the reference model's own test, the unit tests of both levels, the
four-state simulation, `signoff run` with lock, design, bench, coverage and
mutants, synthesis, floorplan and placement of `ldpc_processor` with the
flow's self-test and the floorplan check, and `signoff run --early` on both
levels. A run from a clean checkout took 15 minutes on this 15-core machine.

Other targets: `make model`, `make bench`, `make bench-rtl`, `make fourstate`,
`make place-proc`, `make place-top`, `make backend-proc`, `make utilization`,
`make floorplan-check`.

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
