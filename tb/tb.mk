# TESTBENCH
TB_BUILD := $(BUILD)/tb
# design.json runs reset_payload after reset in one run, and the last five as one run,
# +test=commit_presetn,status_presetn,ready_enable,presetn_busy,presetn_core_reset,
# since the sign-off tool takes at most twelve runs
TB_TESTS := workload shifts adversarial commit reset reset_payload presetn disable gaps noisy settings apb commit_presetn status_presetn ready_enable presetn_busy presetn_core_reset
TB_PERIOD_NS := 0.889
TB_DESIGN := design.json

# sources in the order that the design file gives, macro models first
TB_MODELS := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(TB_DESIGN)")); \
  print(" ".join(f for m in d["macros"] for f in (m.get("model") or [])))' 2>/dev/null)
TB_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TB_DESIGN)"))["files"]))' 2>/dev/null)
TB_SOURCES := $(TB_MODELS) $(TB_RTL)

.PHONY: bench-rtl fourstate

$(TB_BUILD)/verilator/Vldpc_tb: tb/ldpc_tb.sv $(TB_SOURCES) $(TB_DESIGN)
	@[ -n "$(TB_RTL)" ] || { echo "no sources read from $(TB_DESIGN)"; exit 1; }
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module ldpc_tb \
	  -Mdir $(TB_BUILD)/verilator -o Vldpc_tb $(TB_SOURCES) tb/ldpc_tb.sv \
	  > $(TB_BUILD)/verilator.log 2>&1 || { tail -n 40 $(TB_BUILD)/verilator.log; exit 1; }

bench-rtl: $(TB_BUILD)/verilator/Vldpc_tb
	tb/run_bench.sh $< $(TB_BUILD)/runs $(TB_PERIOD_NS) $(TB_TESTS)

# FOUR-STATE RUN
# Icarus 13 cannot elaborate the processor RTL, so by default the processor is
# taken from a Yosys conversion of that RTL into plain Verilog. Its flip-flops
# and clock gates keep their resets, and its muxes are more pessimistic about
# X than the RTL's if statements. FOURSTATE_PROCESSOR=rtl compiles the RTL itself.
FOURSTATE_BUILD := $(TB_BUILD)/fourstate
FOURSTATE_PROCESSOR ?= converted
FOURSTATE_PACKAGES := $(filter %_pkg.sv,$(TB_RTL))
FOURSTATE_PROCESSOR_RTL := $(shell $(PYTHON) -c 'import json; \
  print(" ".join(json.load(open("designs/ldpc_processor.json"))["files"]))' 2>/dev/null)
FOURSTATE_TOP ?= $(FOURSTATE_PACKAGES) $(filter-out %_pkg.sv rtl/processor/%,$(TB_RTL))

ifeq ($(FOURSTATE_PROCESSOR),rtl)
FOURSTATE_SOURCES := $(FOURSTATE_TOP) $(filter rtl/processor/%,$(FOURSTATE_PROCESSOR_RTL))
else
FOURSTATE_SOURCES := $(FOURSTATE_TOP) $(FOURSTATE_BUILD)/ldpc_processor.v
endif

$(FOURSTATE_BUILD)/ldpc_processor.v: $(FOURSTATE_PACKAGES) $(FOURSTATE_PROCESSOR_RTL)
	@[ -n "$(FOURSTATE_PROCESSOR_RTL)" ] || { echo "no sources read from designs/ldpc_processor.json"; exit 1; }
	@mkdir -p $(FOURSTATE_BUILD)
	YOSYS_MAX_THREADS=$(THREADS) yosys -q -l $(FOURSTATE_BUILD)/convert.log -p "read_slang --threads $(THREADS) --top ldpc_processor \
	  --blackboxed-module fakeregfile_128x64 $(TB_MODELS) $(FOURSTATE_PACKAGES) $(FOURSTATE_PROCESSOR_RTL); \
	  hierarchy -top ldpc_processor; proc; bwmuxmap; opt_clean; write_verilog -noattr $@"

# The processors' own assertions see unknown state until their registered reset
# arrives, so only assertion messages after the reset release (100 ns) count.
fourstate: $(if $(filter rtl,$(FOURSTATE_PROCESSOR)),,$(FOURSTATE_BUILD)/ldpc_processor.v)
	@[ -n "$(TB_RTL)" ] || { echo "no sources read from $(TB_DESIGN)"; exit 1; }
	@mkdir -p $(FOURSTATE_BUILD)
	iverilog -g2012 -o $(FOURSTATE_BUILD)/fourstate.vvp -s fourstate_tb \
	  $(TB_MODELS) $(FOURSTATE_SOURCES) tests/fourstate/fourstate_tb.sv
	timeout 900 vvp -n $(FOURSTATE_BUILD)/fourstate.vvp > $(FOURSTATE_BUILD)/fourstate.log 2>&1; \
	  code=$$?; grep -v '^ERROR:\|^ *Time:' $(FOURSTATE_BUILD)/fourstate.log | tail -n 12; \
	  late=$$(awk '/Time:/ && $$2 > 100000' $(FOURSTATE_BUILD)/fourstate.log | wc -l); \
	  echo "assertion messages after reset: $$late"; \
	  [ $$code -eq 0 ] && [ $$late -eq 0 ] && [ "$$(grep -v 'finish called' $(FOURSTATE_BUILD)/fourstate.log | tail -n 1)" = "FOURSTATE PASS" ]
