# ============================================================================
# handoff.mk   plain SDC of each routed level and its check
# ============================================================================

HANDOFF_LEVELS  := mtp_sector mtp_top
HANDOFF_MODES   := func shift bist
HANDOFF_SLOW    := slow_1p08V_125C
HANDOFF_TYP     := typ_1p20V_25C
HANDOFF_FAST    := fast_1p32V_m40C
HANDOFF_CORNERS := $(HANDOFF_SLOW) $(HANDOFF_TYP) $(HANDOFF_FAST)
HANDOFF_SDC_DIR_mtp_sector := $(CHECK_SECTOR)/handoff
HANDOFF_SDC_DIR_mtp_top    := $(CHECK_TOP)/handoff
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR_$(level))/$(level).$(mode).sdc))

# ------------------------------------------------------------ views by level
# The parasitics are each level's own sign-off run's (SIGNOFF_DIR_<level>
# of checks/checks.mk), one file a corner. The top times the sector through
# the sector's own Liberty views, and its readout buffers through
# TOP_SRAM_*.
handoff_top_only   = $(if $(filter mtp_top,$(1)),$(2))
handoff_memories   = $(if $(filter mtp_top,$(1)),$(call both_memories,$(2),$(3)),$(2))
handoff_def        = $(if $(filter mtp_top,$(1)),$(CHECK_TOP),$(CHECK_SECTOR))/final.def
handoff_spef       = $(SIGNOFF_DIR_$(1))/parasitics/$(2).spef
handoff_lefs       = $(TECH_LEF) $(CELL_LEF) $(call handoff_memories,$(1),$(SRAM_LEF),$(TOP_SRAM_LEF)) \
                     $(call handoff_top_only,$(1),$(CHECK_SECTOR)/mtp_sector.lef)
handoff_libs_slow  = $(LIB_SLOW) $(call handoff_memories,$(1),$(SRAM_LIB_SLOW),$(TOP_SRAM_LIB_SLOW)) \
                     $(call handoff_top_only,$(1),$(CHECK_SECTOR)/mtp_sector_slow.lib)
handoff_libs_typ   = $(LIB_TYP) $(call handoff_memories,$(1),$(SRAM_LIB_TYP),$(TOP_SRAM_LIB_TYP)) \
                     $(call handoff_top_only,$(1),$(CHECK_SECTOR)/mtp_sector_typ.lib)
handoff_libs_fast  = $(LIB_FAST) $(call handoff_memories,$(1),$(SRAM_LIB_FAST),$(TOP_SRAM_LIB_FAST)) \
                     $(call handoff_top_only,$(1),$(CHECK_SECTOR)/mtp_sector_fast.lib)
handoff_inputs     = $(call handoff_def,$(1)) $(call handoff_lefs,$(1)) \
                     $(call handoff_libs_slow,$(1)) $(call handoff_libs_typ,$(1)) $(call handoff_libs_fast,$(1)) \
                     $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)))

# ------------------------------------------------------------ hand-off SDC
# $(call handoff_sdc,LEVEL,MODE) writes $@ from the level's final layout
handoff_sdc = { $(call require_files,handoff sdc $(1),$(call handoff_inputs,$(1))); } && \
    { DESIGN=$(1) MODE=$(2) SDC_FILE=$(CHECK_SDC_$(1)).$(2).sdc OUT_FILE=$@ \
      DEF_FILE=$(call handoff_def,$(1)) LEF_FILES="$(call handoff_lefs,$(1))" \
      SLOW_LIB_FILES="$(call handoff_libs_slow,$(1))" \
      TYP_LIB_FILES="$(call handoff_libs_typ,$(1))" \
      FAST_LIB_FILES="$(call handoff_libs_fast,$(1))" \
      SLOW_SPEF=$(call handoff_spef,$(1),$(HANDOFF_SLOW)) \
      TYP_SPEF=$(call handoff_spef,$(1),$(HANDOFF_TYP)) \
      FAST_SPEF=$(call handoff_spef,$(1),$(HANDOFF_FAST)) \
      openroad -no_init -no_splash -exit flow/handoff_sdc.tcl > $(@:.sdc=.log) 2>&1 || \
      { tail -5 $(@:.sdc=.log); rm -f $@; false; }; } && \
    grep -h '^port delays' $(@:.sdc=.log) | sed 's|^|$(notdir $@): |'

# The files are rewritten when the content of a layout, view or parasitics
# file changes, and never rebuild the layout itself.
$(CHECK_SECTOR)/handoff/inputs.md5: STAMP_WORDS = $(call handoff_inputs,mtp_sector)
$(CHECK_SECTOR)/handoff/inputs.md5: FORCE
	$(call stamp,$(wildcard $(call handoff_inputs,mtp_sector)))

$(CHECK_TOP)/handoff/inputs.md5: STAMP_WORDS = $(call handoff_inputs,mtp_top)
$(CHECK_TOP)/handoff/inputs.md5: FORCE
	$(call stamp,$(wildcard $(call handoff_inputs,mtp_top)))

$(CHECK_SECTOR)/handoff/mtp_sector.%.sdc: $(CHECK_SECTOR)/handoff/inputs.md5 $(CHECK_SDC_mtp_sector).%.sdc \
                                    $(CHECK_SDC_mtp_sector).common.sdc flow/handoff_sdc.tcl
	@$(call handoff_sdc,mtp_sector,$*)

$(CHECK_TOP)/handoff/mtp_top.%.sdc: $(CHECK_TOP)/handoff/inputs.md5 $(CHECK_SDC_mtp_top).%.sdc \
                              constraints/mtp_top.common.sdc flow/handoff_sdc.tcl
	@$(call handoff_sdc,mtp_top,$*)

handoff-sdc: $(HANDOFF_SDCS)

# ------------------------------------------------------------------- check
# $(call handoff_check,LEVEL,SDC,REPORT,TABLE,MODES) times each mode and
# corner of the level in a plain session, with {mode} in SDC, and compares
# the worst slacks with those of the sign-off report
handoff_check = python3 checks/handoff_sdc.py --design $(1) --modes $(5) --corners $(HANDOFF_CORNERS) \
    $(foreach lib,$(call handoff_libs_slow,$(1)),--lib $(HANDOFF_SLOW)=$(lib)) \
    $(foreach lib,$(call handoff_libs_typ,$(1)),--lib $(HANDOFF_TYP)=$(lib)) \
    $(foreach lib,$(call handoff_libs_fast,$(1)),--lib $(HANDOFF_FAST)=$(lib)) \
    --netlist $(call final_netlist,$(1)) --sdc $(2) --spef $(call handoff_spef,$(1),{corner}) \
    --report $(3) --table $(4) --jobs 3

# $(call handoff_level,LEVEL) checks one level against its whole sign-off run
handoff_level = { [ -f $(SIGNOFF_DIR_$(1))/report.json ] || \
        { echo "handoff sdc: cannot run: no sign-off run in $(SIGNOFF_DIR_$(1)); run make signoff"; false; }; } && \
    $(call handoff_check,$(1),$(HANDOFF_SDC_DIR_$(1))/$(1).{mode}.sdc,$(SIGNOFF_DIR_$(1))/report.json,$(CHECKS)/handoff_sdc/$(1).txt,$(HANDOFF_MODES))

handoff-sdc-check: $(HANDOFF_SDCS)
	@mkdir -p $(CHECKS)/handoff_sdc
	@failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)) || failed=1;) \
	exit $$failed

# The sector's functional SDC with the res_* output budget 20 ps longer,
# which lowers the worst setup slack at typ and fast alone, and a copy of
# the sector's sign-off report with the hold slack at fast 20 ps higher
HANDOFF_BAD := $(CHECKS)/handoff_sdc/bad

handoff-sdc-check-bad: $(HANDOFF_SDC_DIR_mtp_sector)/mtp_sector.func.sdc
	@mkdir -p $(HANDOFF_BAD)
	@$(call require_files,handoff sdc,$(SIGNOFF_DIR_mtp_sector)/report.json)
	@python3 tests/cases/handoff_sdc_bad.py --sdc $< --report $(SIGNOFF_DIR_mtp_sector)/report.json \
	    --out-sdc $(HANDOFF_BAD)/mtp_sector.func.sdc --out-report $(HANDOFF_BAD)/report.json
	@if $(call handoff_check,mtp_sector,$(HANDOFF_BAD)/mtp_sector.func.sdc,$(SIGNOFF_DIR_mtp_sector)/report.json,$(HANDOFF_BAD)/budget/mtp_sector.txt,func); then \
	    echo "handoff sdc passed the longer output budget"; exit 1; \
	fi
	@grep -q '^FAIL mtp_sector func $(HANDOFF_TYP) setup' $(HANDOFF_BAD)/budget/mtp_sector.txt && \
	 grep -q '^FAIL mtp_sector func $(HANDOFF_FAST) setup' $(HANDOFF_BAD)/budget/mtp_sector.txt && \
	 [ $$(grep -c '^FAIL' $(HANDOFF_BAD)/budget/mtp_sector.txt) -eq 2 ] || \
	    { echo "handoff sdc did not find the longer budget at typ and fast alone"; exit 1; }
	@if $(call handoff_check,mtp_sector,$<,$(HANDOFF_BAD)/report.json,$(HANDOFF_BAD)/shifted/mtp_sector.txt,func); then \
	    echo "handoff sdc passed the shifted sign-off slack"; exit 1; \
	fi
	@grep -q '^FAIL mtp_sector func $(HANDOFF_FAST) hold' $(HANDOFF_BAD)/shifted/mtp_sector.txt && \
	 [ $$(grep -c '^FAIL' $(HANDOFF_BAD)/shifted/mtp_sector.txt) -eq 1 ] || \
	    { echo "handoff sdc did not find the shifted hold slack alone"; exit 1; }
	@echo "handoff sdc fails on the longer budget and the shifted slack as it should"

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-bad
