# HAND-OFF VIEWS
# Both levels' final databases, copied or written out into one folder for chip
# integration. The kit has one set of extraction rules, so each level has one
# SPEF, which serves every corner.

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_NAMES := ldpc_processor.gds ldpc_decoder.gds ldpc_processor.lef \
                 ldpc_processor_SS.lib ldpc_processor_TT.lib ldpc_processor_FF.lib \
                 ldpc_processor.v ldpc_decoder.v ldpc_processor.spef ldpc_decoder.spef \
                 $(foreach mode,$(HANDOFF_MODES),ldpc_processor_$(mode).sdc ldpc_decoder_$(mode).sdc)
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(HANDOFF_NAMES))
HANDOFF_VIEWS := $(addprefix $(VIEWS)/ldpc_processor,.lef _SS.lib _TT.lib _FF.lib)

.PHONY: handoff handoff-selftest

# CHECK
# $(1) folder. Every view must be there, not empty, and hold the line that
# marks its kind. The GDS is checked for its size only.
check_handoff = bad=0; \
  for file in $(HANDOFF_NAMES); do \
    case $$file in \
      *.lef) marker='^MACRO ldpc_processor$$' ;; \
      *.lib) marker='^ *cell ("ldpc_processor")' ;; \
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

handoff: $(HANDOFF_FILES)
	@$(call check_handoff,$(HANDOFF))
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
# one is of the wrong kind, and name each of them.
HANDOFF_SELFTEST := $(BUILD)/handoff_selftest

handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@for file in $(HANDOFF_NAMES); do printf 'MACRO ldpc_processor\n  cell ("ldpc_processor") {\nmodule %s (clk);\n*D_NET *1 0.1\ncreate_clock -name clk\n' \
	  $${file%.*} > $(HANDOFF_SELFTEST)/$$file; done
	@rm $(HANDOFF_SELFTEST)/ldpc_processor_TT.lib
	@: > $(HANDOFF_SELFTEST)/ldpc_decoder_shift.sdc
	@printf '*SPEF "ieee 1481-1999"\n' > $(HANDOFF_SELFTEST)/ldpc_decoder.spef
	@if ( $(call check_handoff,$(HANDOFF_SELFTEST)) ) > $(HANDOFF_SELFTEST)/check.log 2>&1; then \
	  echo "SELFTEST handoff: passed a folder with a missing, an empty and a wrong view"; exit 1; fi
	@for file in ldpc_processor_TT.lib ldpc_decoder_shift.sdc ldpc_decoder.spef; do \
	  grep -q "/$$file " $(HANDOFF_SELFTEST)/check.log || { echo "SELFTEST handoff: $$file not named"; exit 1; }; done
	@grep -q "3 of $(words $(HANDOFF_NAMES)) views unusable" $(HANDOFF_SELFTEST)/check.log \
	  || { echo "SELFTEST handoff: wrong count"; cat $(HANDOFF_SELFTEST)/check.log; exit 1; }
	@echo "SELFTEST handoff: fails as expected:"; sed 's/^/  /' $(HANDOFF_SELFTEST)/check.log
