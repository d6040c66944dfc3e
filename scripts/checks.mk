# PHYSICAL CHECKS
# The processor's placement is brought up to date before it is checked. The
# top's databases are only read, since the top is placed by hand for now.
CHECKS := $(BUILD)/checks
CHECK_TIMEOUT ?= 900
CHECK_RUN = timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash

PROC_CHECK_DB ?= $(BUILD)/ldpc_processor/3_place.odb
TOP_CHECK_DB ?= $(BUILD)/ldpc_decoder/3_place.odb
# The top is checked once it is placed, or on request with CHECK_TOP=1.
CHECK_TOP ?= $(if $(wildcard $(TOP_CHECK_DB)),1,0)
# Until the top is placed, its figures come from the floorplan.
TOP_FIGURES_DB ?= $(firstword $(wildcard $(BUILD)/ldpc_decoder/3_place.odb $(BUILD)/ldpc_decoder/2_floorplan.odb) \
                    $(BUILD)/ldpc_decoder/3_place.odb)

.PHONY: floorplan-check floorplan-check-proc floorplan-check-top utilization utilization-proc utilization-top \
        utilization-proc-final \
        checks-selftest checks-selftest-proc checks-selftest-top

floorplan-check: floorplan-check-proc $(if $(filter 1,$(CHECK_TOP)),floorplan-check-top)

floorplan-check-proc: $(PROC_CHECK_DB)
	@mkdir -p $(CHECKS)
	set -o pipefail; DB=$(PROC_CHECK_DB) $(CHECK_RUN) scripts/floorplan_check.tcl 2>&1 | tee $(CHECKS)/ldpc_processor_floorplan_check.log

floorplan-check-top:
	@mkdir -p $(CHECKS)
	set -o pipefail; DB=$(TOP_CHECK_DB) $(CHECK_RUN) scripts/floorplan_check.tcl 2>&1 | tee $(CHECKS)/ldpc_decoder_floorplan_check.log

utilization: utilization-proc utilization-top

utilization-proc: $(PROC_CHECK_DB)
	@mkdir -p $(CHECKS)
	DB=$(PROC_CHECK_DB) REPORT=$(CHECKS)/ldpc_processor_utilization.txt $(CHECK_RUN) scripts/utilization.tcl

# The routed processor, for its SLVT share after repair.
utilization-proc-final:
	@mkdir -p $(CHECKS)
	DB=$(PROC)/6_final.odb UTILIZATION_JUDGED=0 REPORT=$(CHECKS)/ldpc_processor_final_utilization.txt \
	  $(CHECK_RUN) scripts/utilization.tcl

utilization-top:
	@mkdir -p $(CHECKS)
	DB=$(TOP_FIGURES_DB) REPORT=$(CHECKS)/ldpc_decoder_utilization.txt $(CHECK_RUN) scripts/utilization.tcl

# SELF-TEST
# Every bad input under tests/cases/checks must be rejected with its expected line.
checks-selftest: checks-selftest-proc checks-selftest-top

checks-selftest-proc: $(PROC_CHECK_DB)
	CHECK_TIMEOUT=$(CHECK_TIMEOUT) scripts/checks_selftest.sh proc $(PROC_CHECK_DB)

checks-selftest-top:
	CHECK_TIMEOUT=$(CHECK_TIMEOUT) scripts/checks_selftest.sh top $(TOP_FIGURES_DB)

# REPEAT CHECK
# Two builds of one commit, compared stage by stage: make repeat-check
# REPEAT_SECOND=other/build. The self-test gives the check a second build
# whose clock-tree database is the scan database, which must be named.
REPEAT_FIRST ?= $(BUILD)
REPEAT_SECOND ?=
REPEAT_OUT := $(CHECKS)/repeat

.PHONY: repeat-check repeat-check-selftest
repeat-check: $(KIT_FILES)
	@test -n "$(REPEAT_SECOND)" || { echo "FAILED: repeat-check needs REPEAT_SECOND, the other build folder"; exit 1; }
	set -o pipefail; scripts/repeat_check.sh $(REPEAT_FIRST) $(REPEAT_SECOND) $(REPEAT_OUT) $(REPEAT_LEVELS) \
	  | tee $(CHECKS)/repeat_check.txt

repeat-check-selftest: $(KIT_FILES) $(PROC)/4_cts.odb
	@rm -rf $(REPEAT_OUT)_selftest && mkdir -p $(REPEAT_OUT)_selftest/second/ldpc_processor
	@ln -s $(abspath $(PROC)/4_1_scan.odb) $(REPEAT_OUT)_selftest/second/ldpc_processor/4_cts.odb
	@ln -s $(abspath $(PROC)/4_1_scan.odb) $(REPEAT_OUT)_selftest/second/ldpc_processor/4_1_scan.odb
	@mkdir -p $(REPEAT_OUT)_selftest/first/ldpc_processor
	@ln -s $(abspath $(PROC)/4_1_scan.odb) $(abspath $(PROC)/4_cts.odb) $(REPEAT_OUT)_selftest/first/ldpc_processor/
	@if scripts/repeat_check.sh $(REPEAT_OUT)_selftest/first $(REPEAT_OUT)_selftest/second $(REPEAT_OUT)_selftest/out \
	    ldpc_processor > $(REPEAT_OUT)_selftest/check.log 2>&1; then \
	  echo "SELFTEST repeat: passed two builds whose clock-tree databases differ"; cat $(REPEAT_OUT)_selftest/check.log; exit 1; fi
	@grep -q "^REPEAT ldpc_processor 4_cts.odb: DIFFERENT" $(REPEAT_OUT)_selftest/check.log \
	  || { echo "SELFTEST repeat: the clock-tree stage is not named"; cat $(REPEAT_OUT)_selftest/check.log; exit 1; }
	@echo "SELFTEST repeat: fails as expected:"; sed 's/^/  /' $(REPEAT_OUT)_selftest/check.log
