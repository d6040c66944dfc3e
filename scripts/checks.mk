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
