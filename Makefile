# Tenino-LDPC build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
BUILD := build

.PHONY: all help
all: help

help:
	@echo "make model     reference model test and case generation"
	@echo "make bench     signoff function checks of both levels"
	@echo "make ci        the continuous-integration test"
	@echo "make signoff   full rebuild and sign-off of both levels"
	@echo "make handoff   views of both levels for chip integration"

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/backend.mk
include flow/backend_top.mk
include flow/handoff.mk
include tests/proc/proc.mk
include tests/top/top.mk
include scripts/checks.mk
include scripts/signoff_scripts.mk
include scripts/handoff_read.mk

# SIGN-OFF RUNS
# Every run gets its own output folder, since a run empties it first.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 6
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench function early ci ci-function ci-layout signoff signoff-runs signoff-scripts

bench:
	signoff run signoff/ldpc_decoder.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/bench_decoder
	signoff run signoff/ldpc_processor.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/bench_processor

# The top's bench exercises every processor copy, so mutants and coverage run on
# the top level, whose RTL holds the processor's modules too.
function:
	signoff run signoff/ldpc_decoder.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/function_decoder
	signoff run signoff/ldpc_processor.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/function_processor

# The top is judged on its synthesized netlist with the partition as its RTL ports,
# since CI does not place the top.
early: place-proc synth-top
	signoff run signoff/ldpc_processor.toml --early $(PROC)/3_place.odb -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/early_processor
	signoff run signoff/ldpc_decoder.toml --early $(TOP)/1_synth.v -D processor_views=$(BUILD)/no_views \
	  -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early_decoder

# CONTINUOUS INTEGRATION
ci-function: model proc-test top-test fourstate function

ci-layout: ci-flow floorplan-check early flat-timing-selftest eco-verdict-selftest

ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-layout

# FULL SIGN-OFF
# Both levels are rebuilt to GDS first. Every run and script below goes on
# when an earlier one fails, and the target fails if any of them did.
SIGNOFF_RUNS_OUT := $(SIGNOFF_OUT)
# The processor's utilization target holds at placement, so its placed
# database is checked, and the routed one for its SLVT share.
FINAL_CHECKS = TOP_CHECK_DB=$(TOP)/6_final.odb TOP_FIGURES_DB=$(TOP)/6_final.odb CHECK_TOP=1

# The top is made by a make of its own, so that it reads the routed processor's
# views, which exist only once the processor is built. The processor's sign-off
# run goes on beside the top's back end, and the top's beside the scripts that
# read only the layouts and the hand-off views; flat timing and the clock check
# read the parasitics of both runs and come last.
signoff: backend-proc
	@mkdir -p $(SIGNOFF_RUNS_OUT); \
	  signoff run signoff/ldpc_processor.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_PROC_CORES) --out $(SIGNOFF_RUNS_OUT)/ldpc_processor \
	    > $(SIGNOFF_RUNS_OUT)/ldpc_processor.log 2>&1 & proc=$$!; \
	  $(MAKE) --no-print-directory backend-top; top=$$?; \
	  wait $$proc; runs=$$?; tail -n 3 $(SIGNOFF_RUNS_OUT)/ldpc_processor.log; \
	  test $$top -eq 0 || exit 1; \
	  $(MAKE) --no-print-directory -k -j 3 --output-sync=target signoff-top signoff-layout handoff; rest=$$?; \
	  $(MAKE) --no-print-directory -k -j 3 --output-sync=target signoff-timing; timing=$$?; \
	  test $$runs -eq 0 -a $$rest -eq 0 -a $$timing -eq 0

SIGNOFF_PROC_CORES ?= 4
# Both levels are judged against the release bars, under which nothing may
# stand on the pending list, so that one make signoff is also the release run.
# SIGNOFF_RELEASE= runs them as ordinary sign-off runs, for a build that still
# has pending rows.
SIGNOFF_RELEASE ?= --release

.PHONY: signoff-top signoff-layout signoff-timing
signoff-top:
	signoff run signoff/ldpc_decoder.toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS_OUT)/ldpc_decoder

signoff-layout: scan-shift-proc scan-shift-top
	$(MAKE) --no-print-directory $(FINAL_CHECKS) floorplan-check utilization utilization-proc-final

# The two flat modes and the clock check are sessions of their own, about
# 10 GB each, and run side by side once the sign-off runs are done.
signoff-timing: flat-timing-func flat-timing-shift clock-check

signoff-runs:
	@failed=0; \
	for level in ldpc_processor ldpc_decoder; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS_OUT)/$$level || failed=1; \
	done; exit $$failed

signoff-scripts: scan-shift-proc scan-shift-top flat-timing clock-check
	$(MAKE) --no-print-directory $(FINAL_CHECKS) floorplan-check utilization utilization-proc-final
