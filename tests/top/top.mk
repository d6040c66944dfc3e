SHELL := /bin/bash
TOP_BUILD := build/top
TOP_RTL := rtl/common/ldpc_config_pkg.sv rtl/common/ldpc_sync.sv rtl/common/ldpc_reset_sync.sv \
           rtl/top/ldpc_reset_station.sv rtl/top/ldpc_cfg_station.sv rtl/top/ldpc_entry.sv \
           rtl/top/ldpc_payload.sv rtl/top/ldpc_unsat.sv rtl/top/ldpc_exit.sv rtl/top/ldpc_apb.sv \
           rtl/top/ldpc_cdc.sv rtl/top/ldpc_decoder.sv
TOP_PROCESSOR := tests/top/stub_processor.sv

TOP_CLOCK_GATE := rtl/common/ldpc_clock_gate.sv

TOP_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
                 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
TOP_BENCHES := tb_entry tb_exit tb_decoder
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

tb_entry_FILES := rtl/common/ldpc_config_pkg.sv rtl/top/ldpc_entry.sv $(TOP_CLOCK_GATE) tests/top/tb_entry.sv
tb_exit_FILES := rtl/common/ldpc_config_pkg.sv rtl/top/ldpc_payload.sv rtl/top/ldpc_unsat.sv \
                 rtl/top/ldpc_exit.sv $(TOP_CLOCK_GATE) tests/top/tb_exit.sv
tb_decoder_FILES := $(TOP_RTL) $(TOP_CLOCK_GATE) $(TOP_PROCESSOR) tests/top/tb_decoder.sv

.PHONY: top-test top-lint top-cells top-timing

# UNIT TESTS
# A bench passes only if it builds, ends within its time-out and prints
# PASS with no ERROR line.
define top_bench
$(TOP_BUILD)/$(1)/V$(1): $$($(1)_FILES)
	@mkdir -p $(TOP_BUILD)
	$(TOP_VERILATOR) --top-module $(1) -Mdir $(TOP_BUILD)/$(1) $$($(1)_FILES) \
	  > $(TOP_BUILD)/$(1).build.log 2>&1 || { tail -n 30 $(TOP_BUILD)/$(1).build.log; exit 1; }

$(TOP_BUILD)/$(1).pass: $(TOP_BUILD)/$(1)/V$(1)
	@rm -f $$@
	timeout 120 $$< > $(TOP_BUILD)/$(1).log 2>&1; code=$$$$?; tail -n 8 $(TOP_BUILD)/$(1).log; \
	  [ $$$$code -eq 0 ] && grep -qx PASS $(TOP_BUILD)/$(1).log && ! grep -q '^ERROR' $(TOP_BUILD)/$(1).log
	@touch $$@
endef

$(foreach bench,$(TOP_BENCHES),$(eval $(call top_bench,$(bench))))

top-test:
	@rm -f $(foreach bench,$(TOP_BENCHES),$(TOP_BUILD)/$(bench).pass)
	$(MAKE) -f tests/top/top.mk $(foreach bench,$(TOP_BENCHES),$(TOP_BUILD)/$(bench).pass)
	@echo "top-test: $(TOP_BENCHES) passed"

# LINT
top-lint:
	verilator --lint-only -Wall --top-module ldpc_decoder tests/top/lint.vlt $(TOP_RTL) \
	  $(TOP_CLOCK_GATE) $(TOP_PROCESSOR)

# CELL COUNT
# Quick Yosys mapping onto the SS RVT libraries, processors and clock gates
# as black boxes, reported by unit.
$(TOP_BUILD)/lib/SEQ.lib:
	@mkdir -p $(TOP_BUILD)/lib
	for part in AO OA SIMPLE INVBUF; do \
	  zcat $(KIT_LIB)/asap7sc7p5t_$${part}_RVT_SS_nldm_2*.lib.gz > $(TOP_BUILD)/lib/$$part.lib || exit 1; \
	done
	cp $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $@

$(TOP_BUILD)/rtl.f: $(TOP_RTL) $(TOP_PROCESSOR) $(TOP_CLOCK_GATE)
	@mkdir -p $(TOP_BUILD)
	printf '%s\n' $(TOP_RTL) $(TOP_PROCESSOR) $(TOP_CLOCK_GATE) > $@

top-cells: $(TOP_BUILD)/lib/SEQ.lib $(TOP_BUILD)/rtl.f
	rm -f $(TOP_BUILD)/cells.txt
	YOSYS_MAX_THREADS=$(THREADS) yosys -q -l $(TOP_BUILD)/cells.log tests/top/cells.ys
	python3 tests/top/cell_report.py $(TOP_BUILD)/cells.txt

# ZERO-WIRE TIMING
# Flat synthesis with the flow's ICG mapping, then OpenROAD buffers the high
# fanout nets and reports setup at SS. Fails on negative slack or a missing
# report.
$(TOP_BUILD)/rtl_timing.f: $(TOP_RTL) $(TOP_PROCESSOR)
	@mkdir -p $(TOP_BUILD)
	printf '%s\n' $(TOP_RTL) $(TOP_PROCESSOR) > $@

top-timing: $(TOP_BUILD)/lib/SEQ.lib $(TOP_BUILD)/rtl_timing.f
	rm -f $(TOP_BUILD)/timing_netlist.v $(TOP_BUILD)/timing.log
	YOSYS_MAX_THREADS=$(THREADS) yosys -q -l $(TOP_BUILD)/timing_synth.log tests/top/timing.ys
	timeout 1200 openroad -no_splash -exit tests/top/timing.tcl > $(TOP_BUILD)/timing.log 2>&1
	grep -A25 'group clk' $(TOP_BUILD)/timing.log | head -n 12
	grep -E '^(wns|tns)' $(TOP_BUILD)/timing.log
	grep -qE '^wns max' $(TOP_BUILD)/timing.log
	! grep -qE '^wns max -' $(TOP_BUILD)/timing.log
