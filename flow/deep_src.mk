# ============================================================================
# deep_src.mk   release 3.0 sources, top synthesis and its proof
# ============================================================================

DEEP          := build/deep
DEEP_PATCH    := eco/deep_readout.patch
DEEP_RTL_SRC  := $(DEEP)/rtl_src
DEEP_TOP      := $(DEEP)/mtp_top

# Release 3.0 changes the top alone. Its patch may touch only these files,
# so that the sector stays release 1.3's, byte for byte.
DEEP_NEW_RTL  := rtl/mtp_sram_1024x64.sv
DEEP_OWN_RTL  := rtl/mtp_top.sv rtl/mtp_readout.sv rtl/mtp_mbist.sv rtl/mtp_reg_file.sv $(DEEP_NEW_RTL)

deep-src: $(DEEP_RTL_SRC)/applied
.PHONY: deep-src

# ------------------------------------------------------------ patched source
# $(call deep_own_files,PATCH) fails when PATCH names no file or a file
# outside the top's own RTL.
deep_own_files = files=$$(awk '/^\+\+\+ / && previous ~ /^--- / { print substr(previous, 5); print substr($$0, 5) } \
                               { previous = $$0 }' $(1) | sed -E 's/\t.*//; s|^[ab]/||' | sort -u); \
    if [ -z "$$files" ]; then echo "deep: $(1) names no file"; exit 1; fi; \
    for file in $$files; do \
        case " $(DEEP_OWN_RTL) " in \
            *" $$file "*) ;; \
            *) echo "deep: $(1) changes $$file, which is not one of the top's own files"; exit 1 ;; \
        esac; \
    done

# $(call deep_apply,PATCH,FOLDER,LOG) applies PATCH exactly on FOLDER.
deep_apply = patch -d $(2) -p1 -F 0 --no-backup-if-mismatch -i $(abspath $(1)) > $(3) 2>&1; \
    status=$$?; cat $(3); \
    if [ $$status -ne 0 ] || grep -q -E 'offset|fuzz|FAILED|reject|malformed' $(3); then \
        echo "deep: $(1) does not apply cleanly"; rm -rf $(2); exit 1; \
    fi

# Change 1's and change 2's patches, the deep readout, then the top's
# repair, each applied exactly to a copy of rtl/ and tb/
$(DEEP)/rtl_src.md5: STAMP_WORDS = $(ECO_PATCH) $(ECO2_PATCH) $(DEEP_PATCH) $(REPAIR_PATCH)
$(DEEP)/rtl_src.md5: $(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*)) $(ECO_PATCH) $(ECO2_PATCH) $(DEEP_PATCH) $(REPAIR_PATCH) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(DEEP_RTL_SRC)/applied: $(DEEP)/rtl_src.md5
	@$(call deep_own_files,$(DEEP_PATCH))
	@$(call apply_patch,$(ECO_PATCH),$(DEEP_RTL_SRC),$(DEEP)/rtl_patch1.log)
	@$(call deep_apply,$(ECO2_PATCH),$(DEEP_RTL_SRC),$(DEEP)/rtl_patch2.log)
	@$(call deep_apply,$(DEEP_PATCH),$(DEEP_RTL_SRC),$(DEEP)/rtl_patch3.log)
	@$(call repair_apply,$(DEEP_RTL_SRC),$(DEEP)/rtl_patch_repair.log)
	@touch $@

# The patch must be refused with one context line changed, when it names
# a sector file or a bench file, and when it names no file.
DEEP_SRC_BAD := $(DEEP)/tests/patch_bad

deep-src-bad:
	@rm -rf $(DEEP_SRC_BAD)
	@mkdir -p $(DEEP_SRC_BAD)
	@sed '0,/^     assign two_ops      = /s//     assign two_ops      =  /' $(DEEP_PATCH) > $(DEEP_SRC_BAD)/context.patch
	@sed -E 's#^(---|\+\+\+) ([ab])/rtl/mtp_reg_file.sv#\1 \2/rtl/mtp_pkg.sv#' $(DEEP_PATCH) > $(DEEP_SRC_BAD)/sector.patch
	@sed -E 's#^(---|\+\+\+) ([ab])/rtl/mtp_readout.sv#\1 \2/tb/mtp_tb.sv#' $(DEEP_PATCH) > $(DEEP_SRC_BAD)/bench.patch
	@for case in context sector bench; do \
	    ! cmp -s $(DEEP_PATCH) $(DEEP_SRC_BAD)/$$case.patch || { echo "deep: the $$case patch equals the patch"; exit 1; }; \
	done
	@( $(call apply_patch,$(ECO_PATCH),$(DEEP_SRC_BAD)/src,$(DEEP_SRC_BAD)/patch1.log) ) > $(DEEP_SRC_BAD)/base.log 2>&1 || \
	    { cat $(DEEP_SRC_BAD)/base.log; exit 1; }
	@( $(call deep_apply,$(ECO2_PATCH),$(DEEP_SRC_BAD)/src,$(DEEP_SRC_BAD)/patch2.log) ) >> $(DEEP_SRC_BAD)/base.log 2>&1 || \
	    { cat $(DEEP_SRC_BAD)/base.log; exit 1; }
	@if ( $(call deep_apply,$(DEEP_SRC_BAD)/context.patch,$(DEEP_SRC_BAD)/src,$(DEEP_SRC_BAD)/patch3.log) ) \
	      > $(DEEP_SRC_BAD)/context.log 2>&1; then \
	    cat $(DEEP_SRC_BAD)/context.log; echo "deep: the patch with a changed context line was applied"; exit 1; \
	fi
	@grep -h 'context.patch does not apply cleanly' $(DEEP_SRC_BAD)/context.log || \
	    { cat $(DEEP_SRC_BAD)/context.log; echo "deep: the changed context line failed for another reason"; exit 1; }
	@for case in sector:rtl/mtp_pkg.sv bench:tb/mtp_tb.sv; do \
	    name=$${case%%:*}; file=$${case#*:}; \
	    if ( $(call deep_own_files,$(DEEP_SRC_BAD)/$$name.patch) ) > $(DEEP_SRC_BAD)/$$name.log 2>&1; then \
	        echo "deep: the patch that changes $$file was taken"; exit 1; \
	    fi; \
	    grep -h "changes $$file, which is not one of the top's own files" $(DEEP_SRC_BAD)/$$name.log || \
	        { cat $(DEEP_SRC_BAD)/$$name.log; echo "deep: the $$name patch failed without naming $$file"; exit 1; }; \
	done
	@: > $(DEEP_SRC_BAD)/empty.patch
	@if ( $(call deep_own_files,$(DEEP_SRC_BAD)/empty.patch) ) > $(DEEP_SRC_BAD)/empty.log 2>&1; then \
	    echo "deep: the empty patch was taken"; exit 1; \
	fi
	@grep -h 'empty.patch names no file' $(DEEP_SRC_BAD)/empty.log || \
	    { cat $(DEEP_SRC_BAD)/empty.log; echo "deep: the empty patch failed without its message"; exit 1; }
	@echo "deep: the four broken patches are refused as they should"
.PHONY: deep-src-bad

# ---------------------------------------------------------------- synthesis
# The top as release 2.0's was synthesized, with the sector as a black box
# and the 1024 x 64 buffer's slow Liberty in place of the 512 x 64's
DEEP_SRAM           := RM_IHPSG13_1P_1024x64_c2_bm_bist
DEEP_SRAM_LIB_SLOW  := $(PLATFORM)/lib/$(DEEP_SRAM)_slow_1p08V_125C.lib
DEEP_TOP_FILES      = $(patsubst rtl/%,$(DEEP_RTL_SRC)/rtl/%,$(filter-out $(TOP_RTL) $(DEEP_NEW_RTL),$(TOP_FILES)) \
                        $(DEEP_NEW_RTL) $(TOP_RTL))
DEEP_SYNTH_ENV      = THREADS=$(THREADS) TECH_LEF=$(TECH_LEF) LIB_SLOW=$(LIB_SLOW) \
                      SRAM_LIB_SLOW=$(DEEP_SRAM_LIB_SLOW)

deep-synth: $(DEEP_TOP)/synth.v
.PHONY: deep-synth

$(DEEP_TOP)/synth.md5: STAMP_WORDS = $(DEEP_TOP_FILES) $(THREADS)
$(DEEP_TOP)/synth.md5: $(DEEP_RTL_SRC)/applied $(TOP_SDCS) tools/synth.tcl FORCE
	$(call stamp,$(DEEP_TOP_FILES) $(TOP_SDCS) $(DEEP_SRAM_LIB_SLOW) tools/synth.tcl)

$(DEEP_TOP)/synth.v: $(DEEP_TOP)/synth.md5
	@mkdir -p $(DEEP_TOP)/logs
	rm -rf $(DEEP_TOP)/stages
	$(DEEP_SYNTH_ENV) DESIGN=mtp_top OUT_DIR=$(DEEP_TOP) BLACKBOXES=mtp_sector \
	RTL_FILES="$(DEEP_TOP_FILES)" SDC_FILE=$(TOP_SDC) \
	$(call synthesize,$(DEEP_TOP)/logs/synth.log)

# -------------------------------------------------------------- equivalence
# The synthesized top against the patched RTL, with the sectors compared
# at their pins. The three clocks are listed, and crossings between them
# are left to the constraints.
DEEP_EQUIV_THREADS ?= 4
DEEP_EQUIV_ENV = DESIGN=mtp_top RTL_FILES="$(DEEP_TOP_FILES)" BLACKBOXES=mtp_sector \
                 LIB_SLOW=$(LIB_SLOW) SRAM_LIB_SLOW=$(DEEP_SRAM_LIB_SLOW) THREADS=$(DEEP_EQUIV_THREADS) \
                 CLOCKS="core_clk reg_clk tck" REMOVE_PORTS="" HELD_INPUTS="" \
                 STAGES_DIR=$(DEEP_TOP)/stages

deep-synth-equiv: $(DEEP_TOP)/equiv.pass
.PHONY: deep-synth-equiv

$(DEEP_TOP)/equiv.pass: $(DEEP_TOP)/synth.v tools/equiv.sh
	rm -f $@
	$(DEEP_EQUIV_ENV) $(call equivalence,$<,$(DEEP_TOP)/equiv,$(DEEP_TOP)/logs/equiv.log) || \
	    { tail -n 3 $(DEEP_TOP)/logs/equiv.log; echo "deep: the synthesized top is not proved equal to the patched RTL"; exit 1; }
	touch $@

# The same proof must fail on a copy of the netlist with its first
# two-input NAND turned into a NOR, and its report must name that gate.
DEEP_EQUIV_BAD := $(DEEP_TOP)/tests/equiv_bad

deep-synth-equiv-bad: $(DEEP_TOP)/synth.v tools/equiv.sh
	@rm -rf $(DEEP_EQUIV_BAD)
	@mkdir -p $(DEEP_EQUIV_BAD)
	@sed -E '0,/^( *)sg13g2_nand2_1 /s//\1sg13g2_nor2_1 /' $(DEEP_TOP)/synth.v > $(DEEP_EQUIV_BAD)/synth_bad.v
	@diff $(DEEP_TOP)/synth.v $(DEEP_EQUIV_BAD)/synth_bad.v > $(DEEP_EQUIV_BAD)/change.diff; \
	    [ $$(grep -c '^>' $(DEEP_EQUIV_BAD)/change.diff) = 1 ] || \
	    { echo "deep: the netlist copy does not differ in exactly one gate"; exit 1; }
	@grep '^>' $(DEEP_EQUIV_BAD)/change.diff
	@$(DEEP_EQUIV_ENV) EXPECT_DIFFERENCE=1 \
	$(call equivalence,$(DEEP_EQUIV_BAD)/synth_bad.v,$(DEEP_EQUIV_BAD)/work,$(DEEP_EQUIV_BAD)/equiv.log) || \
	    { tail -n 3 $(DEEP_EQUIV_BAD)/equiv.log; echo "deep: the proof did not fail on the changed gate"; exit 1; }
	@gate=$$(sed -n -E 's/^> *sg13g2_nor2_1 ([^ ]+) .*/\1/p' $(DEEP_EQUIV_BAD)/change.diff); \
	[ -n "$$gate" ] && grep -h -F -w "$$gate" $(DEEP_EQUIV_BAD)/equiv.log || \
	    { tail -n 3 $(DEEP_EQUIV_BAD)/equiv.log; echo "deep: the proof failed without naming the changed gate $$gate"; exit 1; }
	@echo "deep: the proof fails on the changed gate and names it, as it should"
.PHONY: deep-synth-equiv-bad
