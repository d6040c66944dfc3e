# PROCESSOR UNIT TEST
SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3
THREADS ?= 4

PROC_TEST := $(BUILD)/proc
PROC_TEST_RTL := models/fakeregfile_128x64.v rtl/common/ldpc_config_pkg.sv rtl/common/ldpc_bank.sv rtl/common/ldpc_clock_gate.sv \
                 $(sort $(wildcard rtl/processor/*.sv))
PROC_TEST_BIN := $(PROC_TEST)/obj/proc_tb

# case, input order, gaps between units, seed, units before a reset in the
# middle of the stream (0 for none), broadcast inside the first frame (0 or 1),
# words of a broadcast cut short before the first frame (0 for none)
PROC_TEST_RUNS := \
  proc_first:entry:none:1:0:0 proc_first:entry:slip:2:0:0 proc_first:entry:random:3:14:0 \
  proc_mid:chain:none:1:0:0 proc_mid:chain:slip:2:0:1 proc_mid:chain:random:3:0:0 \
  proc_shift:chain:none:1:0:0 proc_shift:chain:slip:2:0:0 proc_shift:entry:random:3:0:1 \
  proc_adversarial:chain:none:1:0:0 proc_adversarial:chain:slip:2:9:1 \
  proc_adversarial:chain:random:3:0:0 proc_adversarial:entry:slip:4:0:0 \
  proc_adversarial:entry:none:5:20:0 \
  proc_zeros:chain:none:1:0:0 proc_zeros:chain:slip:2:0:1 proc_zeros:entry:random:3:7:0 \
  proc_first:entry:none:1:0:0:47 proc_zeros:chain:slip:2:0:0:20

.PHONY: proc-test proc-lint proc-bound proc-all

proc-all: proc-lint proc-bound proc-test

proc-lint:
	verilator --lint-only -Wall --top-module ldpc_processor tests/proc/lint.vlt $(PROC_TEST_RTL)

proc-bound:
	@mkdir -p $(PROC_TEST)
	set -o pipefail; $(PYTHON) tests/proc/staging_bound.py --jobs $(THREADS) | tee $(PROC_TEST)/staging_bound.log

$(PROC_TEST_BIN): tests/proc/proc_tb.sv $(PROC_TEST_RTL)
	@mkdir -p $(PROC_TEST)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module proc_tb -Mdir $(PROC_TEST)/obj \
	  -o proc_tb tests/proc/proc_tb.sv $(PROC_TEST_RTL) > $(PROC_TEST)/build.log 2>&1 \
	  || { tail -n 30 $(PROC_TEST)/build.log; exit 1; }

# Every run must end with its PASS line and exit 0; the summary counts both.
proc-test: $(PROC_TEST_BIN)
	@mkdir -p $(PROC_TEST)/runs
	@failed=0; \
	for run in $(PROC_TEST_RUNS); do \
	  IFS=: read -r name order gaps seed reset commit abort <<< "$$run"; \
	  log=$(PROC_TEST)/runs/$${run//[\/:]/_}.log; \
	  if timeout 60 $(PROC_TEST_BIN) +case=$$name +order=$$order +gaps=$$gaps +seed=$$seed \
	     +reset_after=$$reset +commit=$$commit +abort=$${abort:-0} > $$log 2>&1 \
	     && grep -q "^proc_tb: PASS" $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run (see $$log)"; grep -m 3 -E "Error|FAIL|fatal" $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "proc-test: $$failed runs failed"; exit 1; fi; \
	echo "proc-test: all runs passed"
