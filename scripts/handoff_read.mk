# HAND-OFF READ TEST
# The hand-off folder read as chip integration reads it, with the kit alone,
# against the project's flat timing of the same netlists and SPEF files.
HANDOFF_READ_OUT := $(SCRIPTS_OUT)/handoff_read
HANDOFF_READ_FLAT := $(HANDOFF_READ_OUT)/flat_timing
HANDOFF_READ_TOP ?= ldpc_decoder
HANDOFF_READ_BLOCK ?= ldpc_processor
HANDOFF_READ_HARD ?= ldpc_decoder
HANDOFF_READ_PARTS ?= sdc flat block lef
HANDOFF_READ_MODES ?= func shift
HANDOFF_READ_GROUPS ?= llr_* {llr_*} pay_* {pay_*} apb_* {apb_*} scan_* {scan_in* scan_out*} resets {rst_n presetn}
# MODE in the name becomes the mode.
HANDOFF_READ_SDC ?= constraints/ldpc_decoder_MODE.sdc

HANDOFF_READ_ENV = HANDOFF=$(1) HANDOFF_READ_OUT=$(2) HANDOFF_READ_FLAT=$(5) \
  HANDOFF_READ_TOP=$(HANDOFF_READ_TOP) HANDOFF_READ_BLOCK=$(HANDOFF_READ_BLOCK) \
  HANDOFF_READ_HARD=$(HANDOFF_READ_HARD) HANDOFF_READ_PARTS="$(3)" HANDOFF_READ_MODES="$(4)" \
  HANDOFF_READ_CORNERS="$(FLAT_CORNERS)" HANDOFF_READ_GROUPS='$(HANDOFF_READ_GROUPS)' \
  HANDOFF_READ_TIMEOUT=$(SCRIPTS_TIMEOUT)

.PHONY: handoff-read handoff-read-selftest

handoff-read: $(foreach mode,$(HANDOFF_READ_MODES),$(HANDOFF_READ_FLAT)/flat_timing_$(mode).txt)
	@env $(call HANDOFF_READ_ENV,$(HANDOFF),$(HANDOFF_READ_OUT),$(HANDOFF_READ_PARTS),$(HANDOFF_READ_MODES),$(HANDOFF_READ_FLAT)) \
	  scripts/handoff_read.sh

# FLAT TIMING OF THE HAND-OFF
# The project's flat timing script on the hand-off's netlists and SPEF files
# with the committed constraints, and with the top's scan and reset ports as
# groups of their own. A negative slack, or a group, a clock or the whole
# design without a timed path, ends it with status 1 after its table is
# written, which is enough here.
# The tables follow the checksum file that make handoff writes last. The
# hand-off files themselves are no prerequisites, since their rules would
# bring both levels' layouts up to date first.
HANDOFF_READ_NETLISTS = $(HANDOFF)/$(HANDOFF_READ_TOP).v \
  $(if $(filter-out $(HANDOFF_READ_TOP),$(HANDOFF_READ_BLOCK)),$(HANDOFF)/$(HANDOFF_READ_BLOCK).v)

$(HANDOFF_READ_FLAT)/flat_timing_%.txt: $(HANDOFF)/SHA256SUMS scripts/flat_timing.tcl $(subst MODE,%,$(HANDOFF_READ_SDC)) \
  $(KIT_FILES)
	@mkdir -p $(@D); rm -f $@
	env FLAT_TOP=$(HANDOFF_READ_TOP) FLAT_NETLISTS="$(HANDOFF_READ_NETLISTS)" \
	  FLAT_SPEF=$(HANDOFF)/$(HANDOFF_READ_TOP).spef FLAT_BLOCK_SPEF=$(HANDOFF)/$(HANDOFF_READ_BLOCK).spef \
	  FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_PORT_GROUPS='$(HANDOFF_READ_GROUPS)' FLAT_OUT=$(@D) FLAT_MODE=$* \
	  FLAT_SDC=$(subst MODE,$*,$(HANDOFF_READ_SDC)) $(FLAT_STA) scripts/flat_timing.tcl \
	  > $(@D)/flat_timing_$*.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|ERROR) " $(@D)/flat_timing_$*.log; \
	  test $$status -le 1 -a -s $@ || { echo "FAILED: flat timing of mode $* ended with status $$status"; rm -f $@; exit 1; }

# SELF-TEST
# Two bad copies of the hand-off, made from the real one: one whose block
# Liberty view at SS has one arc halved, that of the port lying furthest
# below the rest of its group in setup at SS, and one whose block LEF lacks
# that port. Only the block's parts run, in func. The reference is the
# clean run's own worst slack per group, so that the bad view fails on the
# halved arc alone, whatever its distance from flat timing. The clean run
# must pass against it, and each bad copy must fail and name the group or
# the port.
HANDOFF_READ_SELFTEST := $(SCRIPTS_OUT)/handoff_read_selftest
SELFTEST_READ = env $(call HANDOFF_READ_ENV,$(1),$(HANDOFF_READ_SELFTEST)/$(2),$(3),func,$(4)) \
  scripts/handoff_read.sh > $(HANDOFF_READ_SELFTEST)/$(2).txt

handoff-read-selftest: $(HANDOFF_READ_FLAT)/flat_timing_func.txt
	@rm -rf $(HANDOFF_READ_SELFTEST); mkdir -p $(HANDOFF_READ_SELFTEST)
	@$(call SELFTEST_READ,$(HANDOFF),ports,block,$(HANDOFF_READ_FLAT)); status=$$?; \
	  test $$status -le 1 -a -s $(HANDOFF_READ_SELFTEST)/ports/block_func_ports.txt \
	  || { cat $(HANDOFF_READ_SELFTEST)/ports.txt; echo "SELFTEST handoff read: the port table's run ended with status $$status"; exit 1; }
	@$(PYTHON) scripts/handoff_read_selftest.py $(HANDOFF) $(HANDOFF_READ_HARD) \
	  $(HANDOFF_READ_SELFTEST)/ports/block_func_ports.txt $(HANDOFF_READ_SELFTEST)/reference/flat_timing_func.txt \
	  $(HANDOFF_READ_SELFTEST)/arc $(HANDOFF_READ_SELFTEST)/port > $(HANDOFF_READ_SELFTEST)/cases.txt \
	  || { echo "SELFTEST handoff read: cannot make the bad copies"; exit 1; }
	@$(call SELFTEST_READ,$(HANDOFF),clean,block lef,$(HANDOFF_READ_SELFTEST)/reference) \
	  || { cat $(HANDOFF_READ_SELFTEST)/clean.txt; echo "SELFTEST handoff read: the clean run fails against its own reference"; exit 1; }
	@failed=0; while read -r name parts expected; do \
	  $(call SELFTEST_READ,$(HANDOFF_READ_SELFTEST)/$$name,$$name.out,$$parts,$(HANDOFF_READ_SELFTEST)/reference); status=$$?; \
	  line=$$(grep -F -m 1 -- "$$expected" $(HANDOFF_READ_SELFTEST)/$$name.out.txt); \
	  if [ $$status -ne 1 ]; then echo "SELFTEST handoff read $$name: status $$status instead of 1"; failed=1; \
	  elif [ -z "$$line" ]; then echo "SELFTEST handoff read $$name: no line starts '$$expected'"; failed=1; \
	  elif grep -q -F -- "$$expected" $(HANDOFF_READ_SELFTEST)/clean.txt; then echo "SELFTEST handoff read $$name: the clean run prints the same line"; failed=1; \
	  else echo "SELFTEST handoff read $$name: fails as expected"; grep -E "^FAIL" $(HANDOFF_READ_SELFTEST)/$$name.out.txt | sed 's/^/  /'; fi; \
	done < $(HANDOFF_READ_SELFTEST)/cases.txt; \
	test -s $(HANDOFF_READ_SELFTEST)/cases.txt || { echo "SELFTEST handoff read: no case"; exit 1; }; \
	test $$failed -eq 0 && echo "SELFTEST handoff read: the clean run passes, both bad copies fail"
