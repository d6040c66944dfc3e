# BACK END OF THE TOP
# Scan, clock trunk and trees, routing, GDS and bump feed points of
# ldpc_decoder, each stage reading the previous database. Stamps work as in
# the implementation flow.

ROUTE_TIMEOUT ?= 10800
TOP_ROUTE_END_PASS ?= 30
# The router's passes on stubborn tiles took the top to 41 GB on 8 threads
# (fourth pass), too close to this machine's 48 GB, so the top routes on 6.
TOP_ROUTE_THREADS ?= 6
# An ECO round routes a few hundred nets and peaked at 25 GB on 6 threads
# and 21.3 GB on 8 (run clean_release).
TOP_ECO_ROUTE_THREADS ?= 12

# The partition views are chosen in the implementation flow. The top's GDS
# takes the processor's own stream once it exists, else the partitions stay
# abstracts.
TOP_VIEW_FILES = $(if $(wildcard $(TOP_PROC_VIEWS)/ldpc_processor_FF.lib), \
                   $(addprefix $(TOP_PROC_VIEWS)/ldpc_processor,.lef _SS.lib _TT.lib _FF.lib), \
                   $(TOP_PROC_VIEWS)/ldpc_processor.lef $(TOP_PROC_VIEWS)/ldpc_processor_SS.lib)
PROC_CHAINS ?= $(PROC)/scan_chains.txt
TOP_PROC_GDS ?= $(wildcard $(PROC)/6_final.gds)
TOP_GDS := $(if $(TOP_PROC_GDS),$(TOP)/6_final.gds,$(TOP)/6_final_abstract.gds)
TOP_BUMPS := flow/ldpc_decoder/bumps.toml

TOP_BACKEND_LIB := $(BACKEND_LIB) flow/lib/partitions.tcl
TOP_SETUP := flow/ldpc_decoder/setup.tcl flow/ldpc_decoder/clock.tcl
TOP_ENV = BLOCK=ldpc_decoder OUT=$(TOP) THREADS=$(THREADS) SDC=$(TOP_SDC) PROC_VIEWS=$(TOP_PROC_VIEWS) \
          PROC_CHAINS=$(PROC_CHAINS)
top_stage = openroad -exit -no_init -no_splash flow/lib/$(1)

.PHONY: scan-top cts-top grt-top route-top eco-top final-top gds-top bumps-top backend-top backend-top-selftest \
        eco-verdict-selftest

scan-top: $(TOP)/4_1_scan.odb
cts-top: $(TOP)/4_cts.odb
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_3_eco.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP_GDS)
bumps-top: $(TOP_BUMPS)
backend-top: gds-top bumps-top runs/ldpc_decoder_route.png runs/ldpc_decoder_grt_congestion.png

# SCAN
$(TOP)/4_1_scan.stamp: FORCE $(TOP)/3_place.odb $(TOP_VIEW_FILES) $(PROC_CHAINS)
	$(call stamp,$(TOP)/3_place.odb $(TOP_SDC) $(TOP_BACKEND_LIB) flow/lib/stitch_top.tcl $(TOP_SETUP) \
	  $(TOP_VIEW_FILES) $(PROC_CHAINS),$(TOP_SDC) $(TOP_PROC_VIEWS))

$(TOP)/4_1_scan.odb $(TOP)/scan_chains.txt &: $(TOP)/4_1_scan.stamp
	$(call run_tool,env $(TOP_ENV) $(call top_stage,stitch_top.tcl),$(TOP)/scan.log)
	@cat $(TOP)/reports/scan_chains.txt

# CLOCK TRUNK AND TREES
$(TOP)/4_cts.stamp: FORCE $(TOP)/4_1_scan.odb $(KIT_CORNER_FILES)
	$(call stamp,$(TOP)/4_1_scan.odb $(TOP_SDC) $(TOP_BACKEND_LIB) flow/lib/cts_top.tcl flow/lib/clock_tree.tcl \
	  flow/lib/cts_common.tcl $(TOP_SETUP) $(TOP_VIEW_FILES) $(PROC_CHAINS),$(TOP_SDC) $(TOP_PROC_VIEWS))

$(TOP)/4_cts.odb: $(TOP)/4_cts.stamp
	$(call run_tool,env $(TOP_ENV) $(call top_stage,cts_top.tcl),$(TOP)/cts.log)
	@head -n 24 $(TOP)/reports/cts_clocks.txt

# ROUTING
$(TOP)/5_1_grt.stamp: FORCE $(TOP)/4_cts.odb
	$(call stamp,$(TOP)/4_cts.odb $(TOP_SDC) $(TOP_BACKEND_LIB) flow/lib/route_top.tcl flow/lib/spine_top.tcl $(TOP_SETUP) \
	  $(TOP_VIEW_FILES),$(TOP_SDC) $(TOP_PROC_VIEWS))

$(TOP)/5_1_grt.odb $(TOP)/grt_congestion.txt &: $(TOP)/5_1_grt.stamp
	$(call run_tool,env $(TOP_ENV) $(call top_stage,route_top.tcl),$(TOP)/grt.log)
	@cat $(TOP)/reports/grt_congestion.txt
	@head -n 5 $(TOP)/reports/grt_timing.txt

# The processor's detailed-route stage serves the top. The first top route
# had come down to 83 markers by its 14th pass and moved no further, so the
# top's route ends after 30 passes, and a route that ends with markers
# hands its database on, for sign-off to judge.
$(TOP)/5_2_route.stamp: FORCE $(TOP)/5_1_grt.odb
	$(call stamp,$(TOP)/5_1_grt.odb $(BACKEND_LIB) flow/lib/detail.tcl flow/lib/detail_top.tcl $(TOP_SETUP),$(TOP_ROUTE_END_PASS))

$(TOP)/5_2_route.odb: private FLOW_TIMEOUT = $(ROUTE_TIMEOUT)
$(TOP)/5_2_route.odb: $(TOP)/5_2_route.stamp
	$(call run_tool,env $(TOP_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) ROUTE_END_PASS=$(TOP_ROUTE_END_PASS) \
	  $(call top_stage,detail_top.tcl),$(TOP)/route.log)
	@grep "^CHECK routing\|^ROUTE" $(TOP)/route.log

# ECO ON EXTRACTED PARASITICS
# Three rounds, each reading the extraction of the database before it from a
# session of its own. A round repairs, takes the wires off the nets that it
# touched and routes again. Each round writes a database of its own, so that
# a stopped run goes on from the round that it stopped in.
TOP_ECO_ROUNDS := 1 2 3
top_eco_in = $(if $(filter 1,$(1)),$(TOP)/5_2_route.odb,$(TOP)/5_3_eco_$(shell expr $(1) - 1).odb)
top_eco_drc = $(if $(filter 1,$(1)),$(TOP)/reports/route_drc.rpt,$(TOP)/reports/eco_drc_$(shell expr $(1) - 1).rpt)

# The extraction before round $(1) of database $(2), whose router report is
# $(3), under the title $(4), with the settings $(5) added.
top_eco_extract = set -o pipefail; timeout $(FLOW_TIMEOUT) env $(TOP_ENV) ECO_ODB=$(2) ECO_SPEF=$(TOP)/eco_$(1).spef \
  ECO_REPORT=$(TOP)/reports/eco_before_$(1).txt ECO_TITLE="$(4)" ECO_FIGURES=$(TOP)/reports/eco_figures_$(1).txt \
  ECO_DRC=$(3) $(5) $(call top_stage,extract_top.tcl) 2>&1 | tee $(TOP)/eco_extract_$(1).log > /dev/null \
  || { tail -n 30 $(TOP)/eco_extract_$(1).log; echo "FAILED: $@ (see $(TOP)/eco_extract_$(1).log)"; exit 1; }

# Round $(1) on database $(2) with router report $(3). A round's route that
# stops on a pin without an access point (status 3) has named that pin's
# net, and the round runs again, up to four attempts.
top_eco_repair = set -o pipefail; rm -f $(TOP)/eco_access_$(1).txt $(TOP)/eco_$(1).log; \
  for attempt in 1 2 3 4; do \
    timeout $(FLOW_TIMEOUT) env $(TOP_ENV) ECO_ROUND=$(1) ECO_IN=$(2) ECO_SPEF=$(TOP)/eco_$(1).spef \
      ECO_DRC_IN=$(3) ECO_OUT=$(TOP)/5_3_eco_$(1).odb ROUTE_THREADS=$(TOP_ECO_ROUTE_THREADS) \
      ROUTE_END_PASS=$(TOP_ROUTE_END_PASS) $(call top_stage,eco_top.tcl) 2>&1 | tee -a $(TOP)/eco_$(1).log > /dev/null; \
    status=$$?; test $$status -eq 3 -a $$attempt -lt 4 || break; \
  done; \
  test $$status -eq 0 || { tail -n 30 $(TOP)/eco_$(1).log; echo "FAILED: $@ (see $(TOP)/eco_$(1).log)"; exit 1; }; \
  cat $(TOP)/reports/eco_round_$(1).txt

$(TOP)/5_3_eco.stamp: FORCE $(TOP)/5_2_route.odb
	$(call stamp,$(TOP)/5_2_route.odb $(TOP_SDC) $(TOP_BACKEND_LIB) flow/lib/eco_top.tcl flow/lib/extract_top.tcl \
	  flow/lib/eco_figures.tcl flow/lib/spine_top.tcl $(TOP_SETUP) $(TOP_VIEW_FILES), \
	  $(TOP_SDC) $(TOP_PROC_VIEWS) $(TOP_ROUTE_END_PASS) $(TOP_ECO_ROUNDS))

define top_eco_round_rule
$(TOP)/5_3_eco_$(1).odb: private FLOW_TIMEOUT = $(ROUTE_TIMEOUT)
$(TOP)/5_3_eco_$(1).odb: $(if $(filter 1,$(1)),$(TOP)/5_3_eco.stamp,$(TOP)/5_3_eco_$(shell expr $(1) - 1).odb)
	$$(call top_eco_extract,$(1),$(call top_eco_in,$(1)),$(call top_eco_drc,$(1)),Routed timing before ECO round $(1) at SS and FF)
	$$(call top_eco_repair,$(1),$(call top_eco_in,$(1)),$(call top_eco_drc,$(1)))
endef
$(foreach round,$(TOP_ECO_ROUNDS),$(eval $(call top_eco_round_rule,$(round))))

# MORE ROUNDS WHERE THE LAST ONE LEFT A MISS
# A round's hold buffers and legalization come after its own slew repair, and
# its route after both, so no check of the round reads what they did. The
# extraction after the last round is therefore judged (eco_verdict.py): a
# slew or capacitance violator, a negative slack or a router marker brings
# one more round, up to the rounds listed here. The last extraction gives the
# figures after the ECO, and what it still shows is left to sign-off.
TOP_ECO_MORE_ROUNDS := 4 5
TOP_ECO_LAST := $(TOP)/5_3_eco_$(lastword $(TOP_ECO_ROUNDS)).odb

$(TOP)/5_3_eco_more.stamp: FORCE $(TOP_ECO_LAST)
	$(call stamp,$(TOP_ECO_LAST) flow/lib/eco_verdict.py,$(TOP_ECO_MORE_ROUNDS))

$(TOP)/5_3_eco.odb: private FLOW_TIMEOUT = $(ROUTE_TIMEOUT)
$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco_more.stamp
	set -o pipefail; last=$(lastword $(TOP_ECO_ROUNDS)); rounds="$(TOP_ECO_ROUNDS)"; \
	for round in $(TOP_ECO_MORE_ROUNDS) $(shell expr $(lastword $(TOP_ECO_MORE_ROUNDS)) + 1); do \
	  $(call top_eco_extract,$$round,$(TOP)/5_3_eco_$$last.odb,$(TOP)/reports/eco_drc_$$last.rpt,$(strip \
	    Routed timing after ECO round $$last at SS and FF),ECO_SUMMARY=$(TOP)/reports/eco_summary.txt ECO_ROUNDS="$$rounds"); \
	  $(PYTHON) flow/lib/eco_verdict.py $(TOP)/reports/eco_figures_$$round.txt; verdict=$$?; \
	  test $$verdict -le 1 || { echo "FAILED: $@ (no verdict on $(TOP)/reports/eco_figures_$$round.txt)"; exit 1; }; \
	  test $$verdict -eq 1 -a $$round -le $(lastword $(TOP_ECO_MORE_ROUNDS)) || break; \
	  $(call top_eco_repair,$$round,$(TOP)/5_3_eco_$$last.odb,$(TOP)/reports/eco_drc_$$last.rpt); \
	  last=$$round; rounds="$$rounds $$round"; \
	done; \
	test $$verdict -eq 0 || echo "ECO: round $$last leaves a miss to sign-off"; \
	cp $(TOP)/reports/eco_before_$$round.txt $(TOP)/reports/eco_after.txt; \
	cp $(TOP)/reports/eco_figures_$$round.txt $(TOP)/reports/eco_figures_after.txt; \
	cp $(TOP)/reports/eco_drc_$$last.rpt $(TOP)/reports/eco_drc.rpt; \
	cp $(TOP)/5_3_eco_$$last.odb $@
	@cat $(TOP)/reports/eco_summary.txt

# FILL, FINAL DATABASE AND REPORTS
$(TOP)/6_final.stamp: FORCE $(TOP)/5_3_eco.odb
	$(call stamp,$(TOP)/5_3_eco.odb $(TOP_SDC) $(TOP_BACKEND_LIB) flow/lib/finish_top.tcl flow/lib/finish_common.tcl \
	  $(TOP_SETUP) $(TOP_VIEW_FILES),$(TOP_SDC) $(TOP_PROC_VIEWS))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.spef &: $(TOP)/6_final.stamp
	$(call run_tool,env $(TOP_ENV) $(call top_stage,finish_top.tcl),$(TOP)/finish.log)
	@cat $(TOP)/reports/final_summary.txt

# GDS
# The processor's stream script serves the top, told the partition's name and
# how many instances of it the stream must hold. It reads a copy of the DEF
# without the router's short path tails, which KLayout's reader would join
# into the segment before and shorten (see def_tails.py).
TOP_GDS_ARGS := -rd def_file=$(TOP)/6_final_stream.def -rd design=ldpc_decoder -rd partition=ldpc_processor \
                -rd partition_count=8

$(TOP)/6_final_stream.def: $(TOP)/6_final.def flow/lib/def_tails.py
	python3 flow/lib/def_tails.py $< $@
	cp $(TOP)/6_final.lefs $(TOP)/6_final_stream.lefs

$(TOP)/6_final.gds: $(TOP)/6_final_stream.def flow/lib/gds.py $(TOP_PROC_GDS)
	$(call run_tool,klayout -zz -r flow/lib/gds.py $(TOP_GDS_ARGS) -rd block_gds=$(TOP_PROC_GDS) \
	  -rd out=$@,$(TOP)/gds.log)

$(TOP)/6_final_abstract.gds: $(TOP)/6_final_stream.def flow/lib/gds.py
	$(call run_tool,klayout -zz -r flow/lib/gds.py $(TOP_GDS_ARGS) -rd out=$@,$(TOP)/gds.log)

# BUMP FEED POINTS
# Generated into the repository for the sign-off configuration to include.
$(TOP_BUMPS): $(TOP)/6_final.odb flow/lib/bumps_top.tcl
	$(call run_tool,env $(TOP_ENV) ODB=$(TOP)/6_final.odb BUMPS=$@ \
	  $(call top_stage,bumps_top.tcl),$(TOP)/bumps.log)
	@cat $(TOP)/reports/bumps.txt

# PICTURES
runs/ldpc_decoder_route.png: $(TOP)/6_final.odb flow/lib/image.py
	$(call run_tool,klayout -zz -r flow/lib/image.py -rd def_file=$(TOP)/6_final.def -rd out=$@,$(TOP)/route_image.log)

runs/ldpc_decoder_grt_congestion.png: $(TOP)/grt_congestion.txt flow/lib/congestion_image.py flow/lib/ramp.py
	$(call run_tool,klayout -zz -r flow/lib/congestion_image.py -rd data_file=$< -rd out=$@,$(TOP)/congestion_image.log)

# SELF-TEST
# Each check of the top's back end is shown to fail on a damaged input.
backend-top-selftest: $(TOP)/5_1_grt.odb $(TOP)/6_final.odb
	$(call run_tool,env $(TOP_ENV) $(call top_stage,backend_top_selftest.tcl),$(TOP)/selftest.log)
	@grep "^SELFTEST" $(TOP)/selftest.log
	@mkdir -p $(TOP)/selftest
	@printf 'gcell 0 0 10 10 1 2 0.5\n' > $(TOP)/selftest/no_dbu.txt
	@if klayout -zz -r flow/lib/congestion_image.py -rd data_file=$(TOP)/selftest/no_dbu.txt \
	  -rd out=$(TOP)/selftest/no_dbu.png > $(TOP)/selftest/image.log 2>&1; then \
	  echo "SELFTEST congestion image: passed a file without its units"; exit 1; fi
	@echo "SELFTEST congestion image: fails as expected: $$(grep -m1 -o 'congestion image: [^\"]*' $(TOP)/selftest/image.log)"
	@if klayout -zz -r flow/lib/gds.py $(TOP_GDS_ARGS) \
	  -rd block_gds=$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	  -rd out=$(TOP)/selftest/wrong_block.gds > $(TOP)/selftest/gds.log 2>&1; then \
	  echo "SELFTEST gds: merged a stream without the partition"; exit 1; fi
	@echo "SELFTEST gds: fails as expected: $$(grep -m1 -o 'gds: [^\"]*' $(TOP)/selftest/gds.log)"

# The ECO's verdict must pass clean figures, call for another round on a slew
# violator, a hold miss or a router marker, and stop on a figures file that it
# cannot read: each case ends with its status and the line that it printed.
ECO_VERDICT_CASES := tests/cases/eco_verdict

eco-verdict-selftest:
	@failed=0; count=0; \
	while read -r name file wanted expected; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); \
	  text=$$($(PYTHON) flow/lib/eco_verdict.py $(ECO_VERDICT_CASES)/$$file 2>&1); status=$$?; \
	  line=$$(printf '%s\n' "$$text" | grep -E -m 1 -- "$$expected"); \
	  if [ "$$status" != "$$wanted" ]; then \
	    echo "SELFTEST eco verdict $$name: FAILED, status $$status instead of $$wanted: $$text"; failed=$$((failed + 1)); \
	  elif [ -z "$$line" ]; then \
	    echo "SELFTEST eco verdict $$name: FAILED, no line matches '$$expected': $$text"; failed=$$((failed + 1)); \
	  else \
	    echo "SELFTEST eco verdict $$name: status $$status as expected: $$line"; \
	  fi; \
	done < $(ECO_VERDICT_CASES)/cases.txt; \
	if [ $$count -eq 0 ]; then echo "SELFTEST eco verdict: no case found"; exit 1; fi; \
	if [ $$failed -gt 0 ]; then echo "SELFTEST eco verdict: $$failed of $$count cases FAILED"; exit 1; fi; \
	echo "SELFTEST eco verdict: all $$count cases ended as expected"
