# IMPLEMENTATION FLOW
# Each stage reads the previous stage's database. A stage is redone only when
# the content of its inputs changes: its stamp holds a hash of them and is
# rewritten only when that hash moves.

FLOW_TIMEOUT ?= 3600
# Packages are read first, since some files import them at compilation-unit scope.
rtl_files = $(sort $(filter %_pkg.sv,$(wildcard $(1)))) $(sort $(filter-out %_pkg.sv,$(wildcard $(1))))
PROC_RTL ?= $(call rtl_files,rtl/common/*.sv rtl/processor/*.sv)
TOP_RTL ?= $(call rtl_files,rtl/common/*.sv rtl/processor/*.sv rtl/top/*.sv)
PROC_SDC ?= constraints/ldpc_processor.sdc
TOP_SDC ?= constraints/ldpc_decoder_func.sdc

KIT := $(BUILD)/kit
PROC := $(BUILD)/ldpc_processor
TOP := $(BUILD)/ldpc_decoder
VIEWS := $(BUILD)/views
FLOW_LIB := flow/lib/kit.tcl flow/lib/common.tcl

# PARTITION VIEWS FOR THE TOP
# The processor's routed views once every corner is written, else the placed
# abstract as a stand-in. The top is floorplanned, placed and routed against
# one set, so that its database keeps the abstract that sign-off reads.
routed_views := $(addprefix $(VIEWS)/ldpc_processor,.lef _SS.lib _TT.lib _FF.lib)
TOP_PROC_VIEWS ?= $(if $(filter-out $(wildcard $(routed_views)),$(routed_views)),$(PROC),$(VIEWS))

.PHONY: synth-proc floorplan-proc place-proc synth-top floorplan-top place-top ci-flow \
        flow-selftest flow-images FORCE

synth-proc: $(PROC)/1_synth.v
floorplan-proc: $(PROC)/2_floorplan.odb
place-proc: $(PROC)/3_place.odb
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
flow-images: runs/ldpc_processor_place.png runs/ldpc_decoder_place.png

ci-flow: place-proc flow-selftest

# CONTENT STAMPS
# $(1) files, $(2) settings that are not files
define stamp
	@mkdir -p $(@D)
	@set -o pipefail; { echo '$(strip $(2))'; sha256sum $(1) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Tools run with a time-out, and their log keeps what they print on both streams.
define run_tool
	set -o pipefail; timeout $(FLOW_TIMEOUT) $(1) 2>&1 | tee $(2) > /dev/null \
	  || { tail -n 30 $(2); echo "FAILED: $@ (see $(2))"; exit 1; }
endef

# KIT COPIES
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SOURCES := $(filter-out %FAKE.lib,$(wildcard $(KIT_NLDM)/asap7sc7p5t_*VT_SS_nldm_2*.lib*))
KIT_FILES := $(patsubst %.gz,%,$(addprefix $(KIT)/lib/,$(notdir $(KIT_SOURCES)))) \
             $(KIT)/lib/fakeregfile_128x64.lib

$(KIT)/lib/%.lib: $(KIT_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@.tmp && mv $@.tmp $@

$(KIT)/lib/%.lib: $(KIT_NLDM)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# The SRAM's power is taken as 2 mW a macro, so its view loses the internal power
# groups and its leakage.
$(KIT)/lib/fakeregfile_128x64.lib: $(KIT_NLDM)/fakeregfile_128x64.lib flow/lib/strip_power.py
	@mkdir -p $(@D)
	$(PYTHON) flow/lib/strip_power.py $< $@

# STAGES
# $(1) block, $(2) build folder, $(3) RTL files, $(4) SDC, $(5) views of hardened blocks,
# $(6) their folder for the tools
define flow_block

$(2)/1_synth.stamp: FORCE $(KIT_FILES)
	$$(if $$(strip $(3)),,$$(error no RTL for $(1)))
	$$(call stamp,$(3) flow/lib/synth.tcl flow/lib/kit.tcl flow/lib/cell_count.py \
	  flow/cells/ldpc_clock_gate.v flow/$(1)/setup.tcl $(KIT_FILES),$(3))

$(2)/1_synth.v: $(2)/1_synth.stamp
	@mkdir -p $(2)/reports
	$$(call run_tool,env BLOCK=$(1) OUT=$(2) THREADS=$(THREADS) YOSYS_MAX_THREADS=$(THREADS) RTL="$(3)" \
	  yosys -c flow/lib/synth.tcl,$(2)/synth.log)
	@grep -A3 "^  *Cells" $(2)/reports/cells_by_module.txt | head -n 4

$(2)/2_floorplan.stamp: FORCE $(2)/1_synth.v $(5)
	$$(call stamp,$(2)/1_synth.v $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/scan.tcl \
	  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/eco.tcl $(5))

$(2)/2_floorplan.odb: $(2)/2_floorplan.stamp
	$$(call run_tool,env BLOCK=$(1) OUT=$(2) THREADS=$(THREADS) $(6) \
	  openroad -exit -no_init -no_splash flow/lib/floorplan.tcl,$(2)/floorplan.log)
	@cat $(2)/reports/floorplan_area.txt | head -n 6

$(2)/3_place.stamp: FORCE $(2)/2_floorplan.odb $(4) $(5)
	$$(call stamp,$(2)/2_floorplan.odb $(4) $(FLOW_LIB) flow/lib/place.tcl flow/lib/report.tcl flow/lib/scan.tcl \
	  flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(5),$(4))

$(2)/3_place.odb: $(2)/3_place.stamp
	$$(call run_tool,env BLOCK=$(1) OUT=$(2) THREADS=$(THREADS) SDC=$(4) $(6) \
	  openroad -exit -no_init -no_splash flow/lib/place.tcl,$(2)/place.log)
	@head -n 12 $(2)/reports/place_timing.txt

runs/$(1)_place.png: $(2)/3_place.odb flow/lib/image.py
	$$(call run_tool,klayout -zz -r flow/lib/image.py -rd def_file=$(2)/3_place.def -rd out=$$@,$(2)/image.log)

endef

$(eval $(call flow_block,ldpc_processor,$(PROC),$(PROC_RTL),$(PROC_SDC),))
$(eval $(call flow_block,ldpc_decoder,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_PROC_VIEWS)/ldpc_processor.lef \
  $(TOP_PROC_VIEWS)/ldpc_processor_SS.lib,PROC_VIEWS=$(TOP_PROC_VIEWS)))

# HARDENED PROCESSOR VIEWS
# The top is floorplanned and placed against views written from the placed processor.
$(PROC)/abstract.stamp: FORCE $(PROC)/3_place.odb
	$(call stamp,$(PROC)/3_place.odb $(PROC_SDC) $(FLOW_LIB) flow/lib/abstract.tcl,$(PROC_SDC))

$(PROC)/ldpc_processor.lef $(PROC)/ldpc_processor_SS.lib &: $(PROC)/abstract.stamp
	$(call run_tool,env BLOCK=ldpc_processor OUT=$(PROC) THREADS=$(THREADS) SDC=$(PROC_SDC) \
	  openroad -exit -no_init -no_splash flow/lib/abstract.tcl,$(PROC)/abstract.log)

# FLOW SELF-TEST
# Each check of the flow is shown to fail on a damaged copy of the placed processor.
flow-selftest: $(PROC)/3_place.odb
	$(call run_tool,env BLOCK=ldpc_processor OUT=$(PROC) THREADS=$(THREADS) SDC=$(PROC_SDC) \
	  openroad -exit -no_init -no_splash flow/lib/selftest.tcl,$(PROC)/selftest.log)
	@grep "^SELFTEST" $(PROC)/selftest.log

FORCE:
