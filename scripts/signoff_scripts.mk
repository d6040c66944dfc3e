# SIGN-OFF SCRIPTS
# Scan shift, flat timing and clock skew across both levels. The targets read
# the layouts that exist and build none of them.
SCRIPTS_OUT := $(BUILD)/scripts
SCRIPTS_TIMEOUT ?= 3600
SCRIPTS_SIGNOFF ?= $(BUILD)/signoff

.PHONY: scan-shift-proc scan-shift-top flat-timing flat-timing-func flat-timing-shift clock-check scripts-selftest \
        flat-timing-selftest

# SCAN SHIFT
# The newest of a level's stitched databases. A stage that is being redone
# leaves the later stages older than the chain file.
stitched_dbs = $(wildcard $(addprefix $(1)/,6_final.odb 5_3_eco.odb 5_2_route.odb 5_1_grt.odb 4_cts.odb 4_1_scan.odb))
latest_db = $(if $(call stitched_dbs,$(1)),$(firstword $(shell ls -t $(call stitched_dbs,$(1)))),$(1)/6_final.odb)
SCAN_PROC_DB ?= $(call latest_db,$(PROC))
SCAN_TOP_DB ?= $(call latest_db,$(TOP))
SCAN_PROC_CHAINS ?= $(PROC)/scan_chains.txt
SCAN_TOP_CHAINS ?= $(TOP)/scan_chains.txt
SCAN_RUN = THREADS=$(THREADS) SCAN_TIMEOUT=$(SCRIPTS_TIMEOUT) KIT_LIB=$(KIT)/lib scripts/scan_shift/run.sh

scan-shift-proc: $(KIT_FILES)
	SCAN_OUT=$(SCRIPTS_OUT)/scan_proc SCAN_TOP=ldpc_processor SCAN_DB=$(SCAN_PROC_DB) \
	  SCAN_CHAINS=$(SCAN_PROC_CHAINS) $(SCAN_RUN)

scan-shift-top: $(KIT_FILES)
	SCAN_OUT=$(SCRIPTS_OUT)/scan_top SCAN_TOP=ldpc_decoder SCAN_DB=$(SCAN_TOP_DB) \
	  SCAN_CHAINS=$(SCAN_TOP_CHAINS) SCAN_BLOCK=ldpc_processor SCAN_BLOCK_DB=$(SCAN_PROC_DB) \
	  SCAN_BLOCK_CHAINS=$(SCAN_PROC_CHAINS) $(SCAN_RUN)

# FLAT TIMING AND CLOCKS
# Netlists and parasitics come from the sign-off runs of both levels, or with
# FLAT_SOURCE=flow from the flow's final stage, which writes one SPEF for
# both corners.
FLAT_SOURCE ?= signoff
SIGNOFF_TOP_OUT ?= $(SCRIPTS_SIGNOFF)/ldpc_decoder
SIGNOFF_PROC_OUT ?= $(SCRIPTS_SIGNOFF)/ldpc_processor
ifeq ($(FLAT_SOURCE),flow)
FLAT_NETLISTS ?= $(TOP)/6_final.v $(PROC)/6_final.v
FLAT_SPEF ?= $(TOP)/6_final.spef
FLAT_BLOCK_SPEF ?= $(PROC)/6_final.spef
else
FLAT_NETLISTS ?= $(SIGNOFF_TOP_OUT)/layout/final.v $(SIGNOFF_PROC_OUT)/layout/final.v
FLAT_SPEF ?= $(SIGNOFF_TOP_OUT)/parasitics/CORNER.spef
FLAT_BLOCK_SPEF ?= $(SIGNOFF_PROC_OUT)/parasitics/CORNER.spef
endif
FLAT_TOP ?= ldpc_decoder
FLAT_CORNERS ?= SS FF
FLAT_SDC_func ?= constraints/ldpc_decoder_func.sdc
FLAT_SDC_shift ?= constraints/ldpc_decoder_shift.sdc
FLAT_ENV = FLAT_TOP=$(FLAT_TOP) FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEF=$(FLAT_SPEF) \
  FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) FLAT_CORNERS="$(FLAT_CORNERS)" $(FLAT_EXTRA)
FLAT_STA = timeout $(SCRIPTS_TIMEOUT) sta -no_splash -exit

# Each mode is a session of its own, one after the other, since a flat top
# takes about 10 GB. The shift mode runs even when func fails.
flat-timing:
	@$(MAKE) --no-print-directory flat-timing-func; func=$$?; \
	  $(MAKE) --no-print-directory flat-timing-shift && exit $$func

flat-timing-func flat-timing-shift: flat-timing-%: $(KIT_FILES)
	@mkdir -p $(SCRIPTS_OUT)/flat_timing
	set -o pipefail; env $(FLAT_ENV) FLAT_OUT=$(SCRIPTS_OUT)/flat_timing FLAT_MODE=$* FLAT_SDC=$(FLAT_SDC_$*) \
	  $(FLAT_STA) scripts/flat_timing.tcl 2>&1 | tee $(SCRIPTS_OUT)/flat_timing/flat_timing_$*.log | grep -v "^Warning"

clock-check: $(KIT_FILES)
	@mkdir -p $(SCRIPTS_OUT)/clock_check
	set -o pipefail; env $(FLAT_ENV) CLOCK_OUT=$(SCRIPTS_OUT)/clock_check FLAT_SDC=$(FLAT_SDC_func) \
	  $(FLAT_STA) scripts/clock_check.tcl 2>&1 | tee $(SCRIPTS_OUT)/clock_check/clock_check.log | grep -v "^Warning"

# TIMING WITH THE PARTITION'S VIEWS
# The top's netlist and parasitics with the partitions read as their Liberty
# views, as the top's own sign-off reads them, beside flat timing of the same
# mode: the difference at each port group is the views' error. A negative
# slack in the view reading still gives its table; flat timing must have run.
VIEW_ENV = FLAT_TOP=$(FLAT_TOP) FLAT_NETLISTS="$(firstword $(FLAT_NETLISTS))" FLAT_SPEF=$(FLAT_SPEF) \
  FLAT_VIEW_LIBS=$(VIEWS)/ldpc_processor_CORNER.lib FLAT_CORNERS="$(FLAT_CORNERS)" $(FLAT_EXTRA)

.PHONY: view-vs-flat view-vs-flat-func view-vs-flat-shift
view-vs-flat: view-vs-flat-func view-vs-flat-shift

view-vs-flat-func view-vs-flat-shift: view-vs-flat-%: $(KIT_FILES)
	@mkdir -p $(SCRIPTS_OUT)/view_timing
	set -o pipefail; env $(VIEW_ENV) FLAT_OUT=$(SCRIPTS_OUT)/view_timing FLAT_MODE=$* FLAT_SDC=$(FLAT_SDC_$*) \
	  $(FLAT_STA) scripts/flat_timing.tcl 2>&1 | tee $(SCRIPTS_OUT)/view_timing/view_timing_$*.log | grep -v "^Warning"; \
	  status=$$?; test $$status -le 1 || { echo "FAILED: view timing of mode $* ended with status $$status"; exit 1; }
	$(PYTHON) scripts/view_vs_flat.py $(SCRIPTS_OUT)/view_timing/flat_timing_$*.txt \
	  $(SCRIPTS_OUT)/flat_timing/flat_timing_$*.txt $(SCRIPTS_OUT)/view_vs_flat_$*.txt

# VIEWS AGAINST THE PROCESSOR'S NETLIST
# The processor alone, timed from its netlist and SPEF and then as its
# Liberty view in a wrapper, at clock slews, data slews and loads that lie
# off the views' grid. The view reading compares the two and fails beyond
# BLOCK_VIEW_OPTIMISTIC or BLOCK_VIEW_PESSIMISTIC (2 and 15 ps).
BLOCK_VIEW_CORNERS ?= SS FF
BLOCK_VIEW_LIB ?= $(VIEWS)/ldpc_processor_CORNER.lib
BLOCK_VIEW_ENV = BLOCK_VIEW_NETLIST=$(PROC)/6_final.v BLOCK_VIEW_SPEF=$(PROC)/6_final.spef \
  BLOCK_VIEW_LIB=$(BLOCK_VIEW_LIB) BLOCK_VIEW_OUT=$(SCRIPTS_OUT)/block_view

.PHONY: block-view
block-view: $(KIT_FILES)
	@mkdir -p $(SCRIPTS_OUT)/block_view; failed=0; \
	for corner in $(BLOCK_VIEW_CORNERS); do \
	  for reading in netlist view; do \
	    log=$(SCRIPTS_OUT)/block_view/block_view_$${reading}_$$corner.log; \
	    env $(BLOCK_VIEW_ENV) BLOCK_VIEW_CORNER=$$corner BLOCK_VIEW_READING=$$reading \
	      $(FLAT_STA) scripts/block_view.tcl > $$log 2>&1; status=$$?; \
	    grep -v "^Warning" $$log; \
	    if [ $$status -ge 2 ]; then echo "FAILED: block view, $$reading at $$corner ended with status $$status"; exit 1; fi; \
	    if [ $$status -ne 0 ]; then failed=1; fi; \
	  done; \
	done; exit $$failed

# IR MAPS
# The static drop of each rail from the node voltages of a level's sign-off
# run, drawn against the level's share of the drop at the power corner's
# 0.7 V: 2.4% for the top, 0.6% for the partition. The printed worst pins go
# to build/scripts, the pictures to runs/.
IR_MAP_SUPPLY ?= 0.7
ir_map_run = for net in VDD VSS; do \
	  klayout -zz -r scripts/ir_map.py -rd voltages=$(SCRIPTS_SIGNOFF)/$(1)/ir/$$net.voltage.csv \
	    -rd out=runs/$(1)_ir_$$net.png -rd supply=$(IR_MAP_SUPPLY) -rd limit_pct=$(2) -rd bin_um=$(3) $(4) \
	    $$([ $$net = VSS ] && echo -rd ground=1) || exit 1; \
	done | tee $(SCRIPTS_OUT)/ir_map_$(1).txt

.PHONY: ir-map ir-map-top ir-map-proc
ir-map: ir-map-top ir-map-proc

# The top's map frames the die and each partition, from the final stages'
# summaries of both levels.
ir-map-top:
	@mkdir -p $(SCRIPTS_OUT)
	@set -o pipefail; awk 'FNR == NR && $$1 == "die" { w = $$2; h = $$4; next } \
	  FNR != NR && $$1 == "die" { print 0, 0, $$2, $$4 } \
	  FNR != NR && $$1 == "macro" { print $$4, $$5, $$4 + w, $$5 + h }' \
	  $(PROC)/reports/final_summary.txt $(TOP)/reports/final_summary.txt > $(SCRIPTS_OUT)/ir_frames_top.txt
	@test $$(wc -l < $(SCRIPTS_OUT)/ir_frames_top.txt) -eq 9 || { echo "FAILED: ir-map-top: no die and 8 partitions in the summaries"; exit 1; }
	@set -o pipefail; $(call ir_map_run,ldpc_decoder,2.4,5,-rd frames=$(SCRIPTS_OUT)/ir_frames_top.txt)

ir-map-proc:
	@mkdir -p $(SCRIPTS_OUT)
	@set -o pipefail; $(call ir_map_run,ldpc_processor,0.6,2)

# SELF-TEST
# Each case of tests/cases/scripts must end with its status and print its
# line, which the clean run of the same script must not print. Scan cases
# run on the processor's database, timing cases on the processor alone with
# the flow's final netlist and SPEF, since the top is not routed yet. The
# block view cases share one timing of the netlist at SS.
SELFTEST_CASES := tests/cases/scripts/cases.txt
SELFTEST_OUT := $(SCRIPTS_OUT)/selftest
SELFTEST_NETLIST ?= $(PROC)/6_final.v
SELFTEST_SPEF ?= $(PROC)/6_final.spef
SELFTEST_SCAN = SCAN_TOP=ldpc_processor SCAN_DB=$(SCAN_PROC_DB) SCAN_CHAINS=$(SCAN_PROC_CHAINS) \
  THREADS=$(THREADS) KIT_LIB=$(KIT)/lib
SELFTEST_BLOCK = BLOCK_VIEW_NETLIST=$(PROC)/6_final.v BLOCK_VIEW_SPEF=$(PROC)/6_final.spef \
  BLOCK_VIEW_LIB=$(VIEWS)/ldpc_processor_CORNER.lib BLOCK_VIEW_CORNER=SS BLOCK_VIEW_OUT=$(SELFTEST_OUT)/block_view
SELFTEST_FLAT = FLAT_TOP=ldpc_processor FLAT_NETLISTS=$(SELFTEST_NETLIST) FLAT_SPEF=$(SELFTEST_SPEF) \
  FLAT_SDC=$(PROC_SDC) FLAT_MODE=func FLAT_CORNERS="$(FLAT_CORNERS)" \
  FLAT_PORT_GROUPS="hin_* {hin_*} hout_* {hout_*} cfg_word {cfg_word*} rst_n {rst_n} scan_* {scan_in* scan_out*}"

# flat-timing-selftest runs the flat cases of a two-level design written by
# hand, which needs no layout, so that CI runs them.
flat-timing-selftest: SELFTEST_CASES = tests/cases/scripts/two_level_cases.txt
flat-timing-selftest: SELFTEST_OUT = $(SCRIPTS_OUT)/selftest_two_level
flat-timing-selftest: SELFTEST_FLAT = FLAT_TOP=two_level_top FLAT_BLOCK=two_level_block \
  FLAT_NETLISTS=tests/cases/scripts/two_level.v FLAT_SPEF=tests/cases/scripts/two_level_top.spef \
  FLAT_BLOCK_SPEF=tests/cases/scripts/two_level_block.spef FLAT_SDC=tests/cases/scripts/two_level.sdc \
  FLAT_MODE=func FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_PIN_GROUPS="din {din} dout {dout}" FLAT_PORT_GROUPS="a {a} y {y}"

scripts-selftest flat-timing-selftest: $(KIT_FILES)
	@rm -rf $(SELFTEST_OUT); mkdir -p $(SELFTEST_OUT); failed=0; count=0; \
	while read -r name script wanted settings expected; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); log=$(SELFTEST_OUT)/$$name.log; limit=$(SCRIPTS_TIMEOUT); \
	  extra=(); if [ "$$settings" != - ]; then IFS=, read -r -a extra <<< "$$settings"; fi; \
	  for setting in "$${extra[@]}"; do case "$$setting" in SCRIPTS_TIMEOUT=*) limit=$${setting#*=} ;; esac; done; \
	  case $$script in \
	    scan_shift) env $(SELFTEST_SCAN) SCAN_OUT=$(SELFTEST_OUT)/$$name SCAN_TIMEOUT=$$limit "$${extra[@]}" \
	                  scripts/scan_shift/run.sh < /dev/null > $$log 2>&1 ;; \
	    flat_timing) env $(SELFTEST_FLAT) FLAT_OUT=$(SELFTEST_OUT)/$$name "$${extra[@]}" \
	                  timeout $$limit sta -no_splash -exit scripts/flat_timing.tcl < /dev/null > $$log 2>&1 ;; \
	    clock_check) env $(SELFTEST_FLAT) CLOCK_OUT=$(SELFTEST_OUT)/$$name "$${extra[@]}" \
	                  timeout $$limit sta -no_splash -exit scripts/clock_check.tcl < /dev/null > $$log 2>&1 ;; \
	    block_view) env $(SELFTEST_BLOCK) "$${extra[@]}" bash -c '{ test -s $$BLOCK_VIEW_OUT/block_view_netlist_SS.txt \
	                  || BLOCK_VIEW_READING=netlist BLOCK_VIEW_CASE= timeout '$$limit' sta -no_splash -exit scripts/block_view.tcl; } \
	                  && BLOCK_VIEW_READING=view timeout '$$limit' sta -no_splash -exit scripts/block_view.tcl' < /dev/null > $$log 2>&1 ;; \
	    view_vs_flat) env VIEW_TABLE=tests/cases/scripts/view_table.txt FLAT_TABLE=tests/cases/scripts/flat_table.txt \
	                  VIEW_VS_FLAT_OUT=$(SELFTEST_OUT)/$$name.txt "$${extra[@]}" \
	                  timeout $$limit $(PYTHON) scripts/view_vs_flat.py < /dev/null > $$log 2>&1 ;; \
	    ir_map) env IR_VOLTAGES=tests/cases/scripts/ir_small.csv "$${extra[@]}" bash -c 'timeout '$$limit' klayout -zz \
	                  -r scripts/ir_map.py -rd voltages=$$IR_VOLTAGES -rd out=$(SELFTEST_OUT)/'$$name'.png \
	                  -rd supply=0.7 -rd limit_pct=2.4 -rd bin_um=5 $${IR_FRAMES:+-rd frames=$$IR_FRAMES}' \
	                  < /dev/null > $$log 2>&1 ;; \
	    *) echo "SELFTEST $$name: unknown script $$script"; failed=$$((failed + 1)); continue ;; \
	  esac; \
	  status=$$?; clean=$(SELFTEST_OUT)/$${script%%_*}_clean.log; \
	  line=""; [ "$$expected" = - ] || line=$$(grep -E -m 1 -- "$$expected" $$log); \
	  if [ "$$status" != "$$wanted" ]; then \
	    echo "SELFTEST $$name: FAILED, status $$status instead of $$wanted (see $$log)"; failed=$$((failed + 1)); \
	  elif [ "$$expected" != - ] && [ -z "$$line" ]; then \
	    echo "SELFTEST $$name: FAILED, no line matches '$$expected' (see $$log)"; failed=$$((failed + 1)); \
	  elif [ "$$wanted" != 0 ] && [ "$$expected" != - ] && grep -E -q -- "$$expected" $$clean 2> /dev/null; then \
	    echo "SELFTEST $$name: FAILED, the clean run prints the same line"; failed=$$((failed + 1)); \
	  else \
	    echo "SELFTEST $$name: status $$status as expected$${line:+: $$line}"; \
	  fi; \
	done < $(SELFTEST_CASES); \
	if [ $$count -eq 0 ]; then echo "SELFTEST: no case found"; exit 1; fi; \
	if [ $$failed -gt 0 ]; then echo "SELFTEST: $$failed of $$count cases FAILED"; exit 1; fi; \
	echo "SELFTEST: all $$count cases ended as expected"
