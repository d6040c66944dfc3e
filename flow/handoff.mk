# HAND-OFF VIEWS
# Both levels' final databases, copied or written out into one folder for chip
# integration. The kit has one set of extraction rules, so each level has one
# SPEF, which serves every corner.

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_NAMES := ldpc_processor.gds ldpc_decoder.gds ldpc_processor.lef ldpc_decoder.lef \
                 ldpc_processor_SS.lib ldpc_processor_TT.lib ldpc_processor_FF.lib \
                 ldpc_decoder_SS.lib ldpc_decoder_TT.lib ldpc_decoder_FF.lib \
                 ldpc_processor.v ldpc_decoder.v ldpc_processor.spef ldpc_decoder.spef \
                 $(foreach mode,$(HANDOFF_MODES),ldpc_processor_$(mode).sdc ldpc_decoder_$(mode).sdc)
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(HANDOFF_NAMES))
HANDOFF_VIEWS := $(addprefix $(VIEWS)/ldpc_processor,.lef _SS.lib _TT.lib _FF.lib)

.PHONY: handoff handoff-selftest view-ports-selftest

# CHECK
# $(1) folder. Every view must be there, not empty, and hold the line that
# marks its kind. The GDS is checked for its size only.
check_handoff = bad=0; \
  for file in $(HANDOFF_NAMES); do \
    case $$file in \
      *.lef) marker="^MACRO $${file%.lef}$$" ;; \
      *.lib) marker="^ *cell (\"$${file%_*}\")" ;; \
      *.v) marker="^module $${file%.v} " ;; \
      *.spef) marker='^\*D_NET ' ;; \
      *.sdc) marker='^create_clock ' ;; \
      *) marker='' ;; \
    esac; \
    if [ ! -s $(1)/$$file ]; then \
      echo "CHECK handoff: $(1)/$$file is missing or empty"; bad=$$((bad + 1)); \
    elif [ -n "$$marker" ] && ! grep -q -m 1 -e "$$marker" $(1)/$$file; then \
      echo "CHECK handoff: $(1)/$$file has no line matching '$$marker'"; bad=$$((bad + 1)); \
    fi; \
  done; \
  if [ $$bad -gt 0 ]; then echo "CHECK handoff: $$bad of $(words $(HANDOFF_NAMES)) views unusable"; exit 1; fi; \
  echo "CHECK handoff: $(words $(HANDOFF_NAMES)) views in $(1)"

# $(1) folder, $(2) level. Its LEF, Liberty views and netlist must name the
# same port bits with the same directions, and each Liberty view must time
# every port. scan_en is held by case analysis in func, so it has no arc,
# and the top's resets end on recovery and removal checks.
check_view_ports = $(PYTHON) flow/lib/view_ports.py --cell $(2) --lef $(1)/$(2).lef --netlist $(1)/$(2).v \
  $(foreach corner,SS TT FF,--lib $(1)/$(2)_$(corner).lib) $(VIEW_PORTS_$(2))
VIEW_PORTS_ldpc_processor := --clocks clk --held scan_en
VIEW_PORTS_ldpc_decoder := --clocks clk pclk --held scan_en --resets rst_n presetn

handoff: $(HANDOFF_FILES)
	@$(call check_handoff,$(HANDOFF))
	@$(foreach level,ldpc_processor ldpc_decoder,$(call check_view_ports,$(HANDOFF),$(level)) &&) true
	cd $(HANDOFF) && sha256sum $(HANDOFF_NAMES) > SHA256SUMS
	@cd $(HANDOFF) && ls -l $(HANDOFF_NAMES) SHA256SUMS

# COPIES
# The netlists are written by the final stages beside their databases.
$(HANDOFF)/ldpc_processor.gds: $(PROC)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# A top streamed while the processor had no GDS holds the partitions as
# abstracts, so it is refused.
$(HANDOFF)/ldpc_decoder.gds: $(TOP)/6_final.gds $(PROC)/6_final.gds
	@test -n "$(TOP_PROC_GDS)" || { echo "FAILED: $@: $(TOP)/6_final.gds was streamed without the partition's GDS"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ldpc_processor.lef: $(VIEWS)/ldpc_processor.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ldpc_processor_%.lib: $(VIEWS)/ldpc_processor_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ldpc_processor.v: $(PROC)/6_final.odb
	@mkdir -p $(@D)
	cp $(PROC)/6_final.v $@

$(HANDOFF)/ldpc_decoder.v: $(TOP)/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP)/6_final.v $@

$(HANDOFF)/ldpc_processor.spef: $(PROC)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ldpc_decoder.spef: $(TOP)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# DECODER VIEWS
# The top's abstract and timing views, written from its routed database, its
# netlist and SPEF, and the processor's netlist and SPEF, as flat timing
# reads them. DECODER_VIEWS_TOP and DECODER_VIEWS_PROC name another folder
# of final files, without building it.
DECODER_VIEWS_TOP ?= $(TOP)
DECODER_VIEWS_PROC ?= $(PROC)
DECODER_VIEWS_WORK := $(BUILD)/decoder_views
DECODER_CORNERS := SS TT FF
DECODER_LIBS := $(foreach corner,$(DECODER_CORNERS),$(HANDOFF)/ldpc_decoder_$(corner).lib)

$(HANDOFF)/ldpc_decoder.lef: $(DECODER_VIEWS_TOP)/6_final.odb flow/lib/decoder_views.tcl $(TOP_BACKEND_LIB)
	@mkdir -p $(HANDOFF)/logs
	$(call run_tool,env BLOCK=ldpc_decoder OUT=$(DECODER_VIEWS_WORK) THREADS=$(THREADS) PROC_VIEWS=$(VIEWS) \
	  ODB=$< CORNER=LEF VIEW=$@ openroad -exit -no_init -no_splash flow/lib/decoder_views.tcl,$(HANDOFF)/logs/ldpc_decoder_lef.log)

# One session a corner, one after the other, since each holds the flat top
# (about 10 GB).
$(DECODER_LIBS) &: $(DECODER_VIEWS_TOP)/6_final.odb $(DECODER_VIEWS_TOP)/6_final.spef $(DECODER_VIEWS_PROC)/6_final.odb \
                   $(DECODER_VIEWS_PROC)/6_final.spef $(HANDOFF)/ldpc_decoder.lef constraints/ldpc_decoder_func.sdc \
                   flow/lib/decoder_views.tcl scripts/flat_timing.tcl $(KIT_CORNER_FILES)
	@mkdir -p $(HANDOFF)/logs
	set -o pipefail; for corner in $(DECODER_CORNERS); do \
	  lib=$(HANDOFF)/ldpc_decoder_$$corner.lib; \
	  for step in flat view; do \
	    log=$(HANDOFF)/logs/ldpc_decoder_$${corner}_$$step.log; \
	    timeout $(FLOW_TIMEOUT) env CORNER=$$corner VIEW=$$lib VIEW_LEF=$(HANDOFF)/ldpc_decoder.lef \
	      VIEW_CHECK=$$([ $$step = view ] && echo 1) VIEWS_WORK=$(DECODER_VIEWS_WORK) THREADS=$(THREADS) \
	      FLAT_SDC=constraints/ldpc_decoder_func.sdc FLAT_NETLISTS="$(DECODER_VIEWS_TOP)/6_final.v $(DECODER_VIEWS_PROC)/6_final.v" \
	      FLAT_SPEF=$(DECODER_VIEWS_TOP)/6_final.spef FLAT_BLOCK_SPEF=$(DECODER_VIEWS_PROC)/6_final.spef \
	      sta -no_splash -exit flow/lib/decoder_views.tcl 2>&1 | tee $$log > /dev/null \
	      || { tail -n 30 $$log; rm -f $(DECODER_LIBS); echo "FAILED: $$lib (see $$log)"; exit 1; }; \
	    grep "^decoder views:" $$log; \
	  done; \
	  cat $(DECODER_VIEWS_WORK)/view_vs_flat_$$corner.txt; \
	done

# SDC BY MODE
# Written from the committed constraints in an openroad session on the final
# database and its SPEF, with SIGNOFF_MODE set as sign-off sets it. The
# written set names the reference register of every port budget and needs
# no procedure of the sign-off tool. The top reads the partition's views from
# build/views, as its sign-off does.
handoff_sdc = env BLOCK=$(1) OUT=$(HANDOFF) THREADS=$(THREADS) ODB=$(2)/6_final.odb SPEF=$(2)/6_final.spef \
  SDC=$(3) SIGNOFF_MODE=$* HANDOFF_SDC=$@ PROC_VIEWS=$(VIEWS) openroad -exit -no_init -no_splash flow/lib/handoff.tcl

$(HANDOFF)/ldpc_processor_%.sdc: $(PROC)/6_final.odb $(PROC)/6_final.spef $(PROC_SDC) flow/lib/handoff.tcl \
                                 $(BACKEND_LIB) $(KIT_CORNER_FILES)
	@mkdir -p $(HANDOFF)/logs
	$(call run_tool,$(call handoff_sdc,ldpc_processor,$(PROC),$(PROC_SDC)),$(HANDOFF)/logs/ldpc_processor_$*_sdc.log)

$(HANDOFF)/ldpc_decoder_%.sdc: $(TOP)/6_final.odb $(TOP)/6_final.spef constraints/ldpc_decoder_%.sdc flow/lib/handoff.tcl \
                               $(TOP_BACKEND_LIB) $(KIT_CORNER_FILES) $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF)/logs
	$(call run_tool,$(call handoff_sdc,ldpc_decoder,$(TOP),constraints/ldpc_decoder_$*.sdc),$(HANDOFF)/logs/ldpc_decoder_$*_sdc.log)

# SELF-TEST
# The check must fail on a folder where one view is missing, one is empty and
# two are of the wrong kind, and name each of them.
HANDOFF_SELFTEST := $(BUILD)/handoff_selftest

handoff-selftest: view-ports-selftest
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@for file in $(HANDOFF_NAMES); do printf 'MACRO %s\n  cell ("%s") {\nmodule %s (clk);\n*D_NET *1 0.1\ncreate_clock -name clk\n' \
	  $${file%.*} $${file%_*} $${file%.*} > $(HANDOFF_SELFTEST)/$$file; done
	@rm $(HANDOFF_SELFTEST)/ldpc_processor_TT.lib
	@: > $(HANDOFF_SELFTEST)/ldpc_decoder_shift.sdc
	@printf '*SPEF "ieee 1481-1999"\n' > $(HANDOFF_SELFTEST)/ldpc_decoder.spef
	@printf 'MACRO ldpc_processor\n' > $(HANDOFF_SELFTEST)/ldpc_decoder.lef
	@if ( $(call check_handoff,$(HANDOFF_SELFTEST)) ) > $(HANDOFF_SELFTEST)/check.log 2>&1; then \
	  echo "SELFTEST handoff: passed a folder with a missing, an empty and a wrong view"; exit 1; fi
	@for file in ldpc_processor_TT.lib ldpc_decoder_shift.sdc ldpc_decoder.spef ldpc_decoder.lef; do \
	  grep -q "/$$file " $(HANDOFF_SELFTEST)/check.log || { echo "SELFTEST handoff: $$file not named"; exit 1; }; done
	@grep -q "4 of $(words $(HANDOFF_NAMES)) views unusable" $(HANDOFF_SELFTEST)/check.log \
	  || { echo "SELFTEST handoff: wrong count"; cat $(HANDOFF_SELFTEST)/check.log; exit 1; }
	@echo "SELFTEST handoff: fails as expected:"; sed 's/^/  /' $(HANDOFF_SELFTEST)/check.log

# The port comparison must pass the small clean set of tests/cases/handoff
# and end each damaged case with its status and line: a LEF without one pin,
# a Liberty view with one direction flipped, one bus bit short or one hold
# arc missing, a Liberty file it cannot read and a missing netlist.
VIEW_PORTS_CASES := tests/cases/handoff

view-ports-selftest:
	@mkdir -p $(HANDOFF_SELFTEST); failed=0; count=0; \
	while read -r name lef lib netlist wanted expected; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); log=$(HANDOFF_SELFTEST)/ports_$$name.log; \
	  $(PYTHON) flow/lib/view_ports.py --cell ldpc_decoder --lef $(VIEW_PORTS_CASES)/$$lef \
	    --netlist $(VIEW_PORTS_CASES)/$$netlist --lib $(VIEW_PORTS_CASES)/ports.lib \
	    --lib $(VIEW_PORTS_CASES)/$$lib --lib $(VIEW_PORTS_CASES)/ports.lib --clocks clk --resets rst_n \
	    > $$log 2>&1; status=$$?; \
	  line=$$(grep -E -m 1 -- "$$expected" $$log); \
	  if [ "$$status" != "$$wanted" ]; then \
	    echo "SELFTEST view ports $$name: FAILED, status $$status instead of $$wanted"; cat $$log; failed=$$((failed + 1)); \
	  elif [ -z "$$line" ]; then \
	    echo "SELFTEST view ports $$name: FAILED, no line matches '$$expected'"; cat $$log; failed=$$((failed + 1)); \
	  else \
	    echo "SELFTEST view ports $$name: status $$status as expected: $$line"; \
	  fi; \
	done < $(VIEW_PORTS_CASES)/cases.txt; \
	if [ $$count -eq 0 ]; then echo "SELFTEST view ports: no case found"; exit 1; fi; \
	if [ $$failed -gt 0 ]; then echo "SELFTEST view ports: $$failed of $$count cases FAILED"; exit 1; fi; \
	echo "SELFTEST view ports: all $$count cases ended as expected"

# The abstract's pin check must pass the top's floorplan and stop on a copy
# in which one pin stands 10 um inside the outline.
DECODER_SELFTEST_ODB ?= $(TOP)/2_floorplan.odb
decoder_lef = env BLOCK=ldpc_decoder OUT=$(HANDOFF_SELFTEST) THREADS=$(THREADS) PROC_VIEWS=$(VIEWS) \
  ODB=$(DECODER_SELFTEST_ODB) CORNER=LEF VIEW=$(HANDOFF_SELFTEST)/$(1).lef $(2) \
  timeout $(FLOW_TIMEOUT) openroad -exit -no_init -no_splash flow/lib/decoder_views.tcl > $(HANDOFF_SELFTEST)/$(1).log 2>&1

.PHONY: decoder-views-selftest
decoder-views-selftest: $(DECODER_SELFTEST_ODB)
	@mkdir -p $(HANDOFF_SELFTEST)
	@$(call decoder_lef,lef_clean,) || { tail -n 20 $(HANDOFF_SELFTEST)/lef_clean.log; \
	  echo "SELFTEST decoder LEF: FAILED on the clean database"; exit 1; }
	@echo "SELFTEST decoder LEF clean: $$(grep -m 1 '^CHECK decoder LEF' $(HANDOFF_SELFTEST)/lef_clean.log)"
	@if $(call decoder_lef,lef_pin_inward,VIEW_CASE=tests/cases/handoff/pin_inward.tcl); then \
	  echo "SELFTEST decoder LEF pin_inward: FAILED, a pin inside the outline passed"; exit 1; fi
	@line=$$(grep -m 1 -o 'CHECK decoder LEF: 1 pins wrong, first: pay_valid does not touch the outline' \
	  $(HANDOFF_SELFTEST)/lef_pin_inward.log) || { echo "SELFTEST decoder LEF pin_inward: FAILED, wrong message"; \
	  tail -n 5 $(HANDOFF_SELFTEST)/lef_pin_inward.log; exit 1; }; \
	  echo "SELFTEST decoder LEF pin_inward: fails as expected: $$line"
