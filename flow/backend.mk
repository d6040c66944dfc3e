# BACK END OF THE PROCESSOR
# Scan, clock tree, routing, GDS and views, each stage reading the previous
# database. Stamps work as in the implementation flow.

ROUTE_THREADS ?= 8
BACKEND_LIB := $(FLOW_LIB) flow/lib/backend.tcl flow/lib/report.tcl
PROC_SETUP := flow/ldpc_processor/setup.tcl flow/ldpc_processor/clock.tcl

.PHONY: scan-proc cts-proc route-proc eco-proc final-proc views-proc backend-proc backend-selftest

scan-proc: $(PROC)/4_1_scan.odb
cts-proc: $(PROC)/4_cts.odb
route-proc: $(PROC)/5_2_route.odb
eco-proc: $(PROC)/5_3_eco.odb
final-proc: $(PROC)/6_final.gds
views-proc: $(VIEWS)/ldpc_processor.lef $(VIEWS)/ldpc_processor_SS.lib $(VIEWS)/ldpc_processor_TT.lib \
            $(VIEWS)/ldpc_processor_FF.lib
backend-proc: final-proc views-proc runs/ldpc_processor_route.png

# KIT CORNERS
# The fast and typical cells, copied as the slow ones are. The kit's second
# SIMPLE_RVT_FF file (250407) is left out, as sign-off leaves it out.
corner_sources = $(filter-out %FAKE.lib %_250407.lib.gz,$(wildcard $(KIT_NLDM)/asap7sc7p5t_*VT_$(1)_nldm_2*.lib*))
corner_files = $(patsubst %.gz,%,$(addprefix $(KIT)/lib/,$(notdir $(call corner_sources,$(1)))))
KIT_CORNER_FILES := $(KIT_FILES) $(call corner_files,TT) $(call corner_files,FF)

# SCAN
$(PROC)/4_1_scan.stamp: FORCE $(PROC)/3_place.odb
	$(call stamp,$(PROC)/3_place.odb $(PROC_SDC) $(BACKEND_LIB) flow/lib/stitch.tcl $(PROC_SETUP),$(PROC_SDC))

$(PROC)/4_1_scan.odb $(PROC)/scan_chains.txt &: $(PROC)/4_1_scan.stamp
	$(call run_tool,env BLOCK=ldpc_processor OUT=$(PROC) THREADS=$(THREADS) SDC=$(PROC_SDC) \
	  openroad -exit -no_init -no_splash flow/lib/stitch.tcl,$(PROC)/scan.log)
	@cat $(PROC)/reports/scan_chains.txt

# CLOCK TREE
$(PROC)/4_cts.stamp: FORCE $(PROC)/4_1_scan.odb $(KIT_CORNER_FILES)
	$(call stamp,$(PROC)/4_1_scan.odb $(PROC_SDC) $(BACKEND_LIB) flow/lib/cts.tcl flow/lib/clock_tree.tcl flow/lib/cts_common.tcl \
	  $(PROC_SETUP),$(PROC_SDC))

$(PROC)/4_cts.odb: $(PROC)/4_cts.stamp
	$(call run_tool,env BLOCK=ldpc_processor OUT=$(PROC) THREADS=$(THREADS) SDC=$(PROC_SDC) \
	  openroad -exit -no_init -no_splash flow/lib/cts.tcl,$(PROC)/cts.log)
	@head -n 12 $(PROC)/reports/cts_timing.txt

# ROUTING
$(PROC)/5_1_grt.stamp: FORCE $(PROC)/4_cts.odb
	$(call stamp,$(PROC)/4_cts.odb $(PROC_SDC) $(BACKEND_LIB) flow/lib/route.tcl $(PROC_SETUP),$(PROC_SDC))

$(PROC)/5_1_grt.odb: $(PROC)/5_1_grt.stamp
	$(call run_tool,env BLOCK=ldpc_processor OUT=$(PROC) THREADS=$(THREADS) SDC=$(PROC_SDC) \
	  openroad -exit -no_init -no_splash flow/lib/route.tcl,$(PROC)/grt.log)
	@head -n 14 $(PROC)/reports/grt_timing.txt

$(PROC)/5_2_route.stamp: FORCE $(PROC)/5_1_grt.odb
	$(call stamp,$(PROC)/5_1_grt.odb $(BACKEND_LIB) flow/lib/detail.tcl $(PROC_SETUP))

$(PROC)/5_2_route.odb: private FLOW_TIMEOUT = 7200
$(PROC)/5_2_route.odb: $(PROC)/5_2_route.stamp
	$(call run_tool,env BLOCK=ldpc_processor OUT=$(PROC) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
	  openroad -exit -no_init -no_splash flow/lib/detail.tcl,$(PROC)/route.log)
	@grep "^CHECK routing" $(PROC)/route.log

# ECO ON THE ROUTED BLOCK
# Slew and hold are repaired once more on the block's own extraction, and
# the nets that the repair touched are routed again.
$(PROC)/5_3_eco.stamp: FORCE $(PROC)/5_2_route.odb
	$(call stamp,$(PROC)/5_2_route.odb $(PROC_SDC) $(BACKEND_LIB) flow/lib/eco.tcl $(PROC_SETUP),$(PROC_SDC))

$(PROC)/5_3_eco.odb: private FLOW_TIMEOUT = 7200
$(PROC)/5_3_eco.odb: $(PROC)/5_3_eco.stamp
	$(call run_tool,env BLOCK=ldpc_processor OUT=$(PROC) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
	  SDC=$(PROC_SDC) openroad -exit -no_init -no_splash flow/lib/eco.tcl,$(PROC)/eco.log)
	@grep "^ECO\|^CHECK routing" $(PROC)/eco.log

# FILL, FINAL DATABASE AND SIGN-OFF REPORTS
$(PROC)/6_final.stamp: FORCE $(PROC)/5_3_eco.odb
	$(call stamp,$(PROC)/5_3_eco.odb $(PROC_SDC) $(BACKEND_LIB) flow/lib/finish.tcl flow/lib/finish_common.tcl \
	  $(PROC_SETUP),$(PROC_SDC))

$(PROC)/6_final.odb $(PROC)/6_final.def $(PROC)/6_final.spef &: $(PROC)/6_final.stamp
	$(call run_tool,env BLOCK=ldpc_processor OUT=$(PROC) THREADS=$(THREADS) SDC=$(PROC_SDC) \
	  openroad -exit -no_init -no_splash flow/lib/finish.tcl,$(PROC)/finish.log)
	@cat $(PROC)/reports/final_summary.txt

# GDS
$(PROC)/6_final.gds: $(PROC)/6_final.def flow/lib/gds.py
	$(call run_tool,klayout -zz -r flow/lib/gds.py -rd def_file=$(PROC)/6_final.def \
	  -rd design=ldpc_processor -rd out=$@,$(PROC)/gds.log)

# VIEWS FOR THE TOP
# One openroad session a corner: with several corners loaded, every view gets
# the slow corner's clock to output.
$(VIEWS)/ldpc_processor.lef: $(PROC)/6_final.odb flow/lib/views.tcl $(BACKEND_LIB)
	@mkdir -p $(@D)
	$(call run_tool,env BLOCK=ldpc_processor OUT=$(PROC) VIEWS=$(VIEWS) THREADS=$(THREADS) SDC=$(PROC_SDC) \
	  CORNER=LEF openroad -exit -no_init -no_splash flow/lib/views.tcl,$(VIEWS)/ldpc_processor_lef.log)

$(VIEWS)/ldpc_processor_%.lib: $(PROC)/6_final.odb flow/lib/views.tcl $(BACKEND_LIB) $(PROC_SDC) $(KIT_CORNER_FILES)
	@mkdir -p $(@D)
	$(call run_tool,env BLOCK=ldpc_processor OUT=$(PROC) VIEWS=$(VIEWS) THREADS=$(THREADS) SDC=$(PROC_SDC) \
	  CORNER=$* openroad -exit -no_init -no_splash flow/lib/views.tcl,$(VIEWS)/ldpc_processor_$*.log)

runs/ldpc_processor_route.png: $(PROC)/6_final.odb flow/lib/image.py
	$(call run_tool,klayout -zz -r flow/lib/image.py -rd def_file=$(PROC)/6_final.def -rd out=$@,$(PROC)/route_image.log)

# BACK-END SELF-TEST
# The scan and routing checks are shown to fail on damaged inputs, and the GDS
# script on a register file that is not allowed to stay empty.
backend-selftest: $(PROC)/4_1_scan.odb
	$(call run_tool,env BLOCK=ldpc_processor OUT=$(PROC) THREADS=$(THREADS) \
	  openroad -exit -no_init -no_splash flow/lib/backend_selftest.tcl,$(PROC)/backend_selftest.log)
	@if klayout -zz -r flow/lib/gds.py -rd def_file=$(PROC)/3_place.def -rd design=ldpc_processor \
	  -rd allow_empty=none -rd out=$(PROC)/selftest.gds > $(PROC)/gds_selftest.log 2>&1; then \
	  echo "SELFTEST gds: passed a register file with no layout"; exit 1; \
	else echo "SELFTEST gds: fails as expected: $$(grep -m1 ERROR $(PROC)/gds_selftest.log)"; fi
	@grep "^SELFTEST" $(PROC)/backend_selftest.log
