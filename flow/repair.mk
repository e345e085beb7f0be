# ============================================================================
# repair.mk   top-level RTL repair of releases 4.0 and 3.0
# ============================================================================

# The repair is applied last to each release's RTL. It may touch only
# modules that the top holds and the sector does not, so that neither
# release's sector netlist changes.
REPAIR_PATCH   := eco/top_repair.patch
REPAIR_OWN_RTL := rtl/mtp_top.sv rtl/mtp_crossing_counter.sv rtl/mtp_reg_bridge.sv rtl/mtp_tap.sv

# $(call repair_own_files,PATCH) fails when PATCH names no file or a file
# outside the top's own modules.
repair_own_files = files=$$(awk '/^\+\+\+ / && previous ~ /^--- / { print substr(previous, 5); print substr($$0, 5) } \
                                 { previous = $$0 }' $(1) | sed -E 's/\t.*//; s|^[ab]/||' | sort -u); \
    if [ -z "$$files" ]; then echo "repair: $(1) names no file"; exit 1; fi; \
    for file in $$files; do \
        case " $(REPAIR_OWN_RTL) " in \
            *" $$file "*) ;; \
            *) echo "repair: $(1) changes $$file, which is not one of the top's own modules"; exit 1 ;; \
        esac; \
    done

# $(call repair_apply,FOLDER,LOG) applies the repair exactly on FOLDER.
repair_apply = $(call repair_own_files,$(REPAIR_PATCH)); \
    patch -d $(1) -p1 -F 0 --no-backup-if-mismatch -i $(abspath $(REPAIR_PATCH)) > $(2) 2>&1; \
    status=$$?; cat $(2); \
    if [ $$status -ne 0 ] || grep -q -E 'offset|fuzz|FAILED|reject|malformed' $(2); then \
        echo "repair: $(REPAIR_PATCH) does not apply cleanly"; rm -rf $(1); exit 1; \
    fi

# The repair must be refused when it names a sector module or no file, and
# with one context line changed.
REPAIR_BAD := build/repair/tests/patch_bad

repair-src-bad:
	@rm -rf $(REPAIR_BAD)
	@mkdir -p $(REPAIR_BAD)
	@sed -E 's#^(---|\+\+\+) ([ab])/rtl/mtp_tap.sv#\1 \2/rtl/mtp_sorter.sv#' $(REPAIR_PATCH) > $(REPAIR_BAD)/sector.patch
	@sed '0,/^     logic reg_core_ready;/s//     logic  reg_core_ready;/' $(REPAIR_PATCH) > $(REPAIR_BAD)/context.patch
	@: > $(REPAIR_BAD)/empty.patch
	@for case in sector context; do \
	    ! cmp -s $(REPAIR_PATCH) $(REPAIR_BAD)/$$case.patch || { echo "repair: the $$case patch equals the patch"; exit 1; }; \
	done
	@if ( $(call repair_own_files,$(REPAIR_BAD)/sector.patch) ) > $(REPAIR_BAD)/sector.log 2>&1; then \
	    echo "repair: the patch that changes rtl/mtp_sorter.sv was taken"; exit 1; \
	fi
	@grep -h "changes rtl/mtp_sorter.sv, which is not one of the top's own modules" $(REPAIR_BAD)/sector.log
	@if ( $(call repair_own_files,$(REPAIR_BAD)/empty.patch) ) > $(REPAIR_BAD)/empty.log 2>&1; then \
	    echo "repair: the empty patch was taken"; exit 1; \
	fi
	@grep -h 'empty.patch names no file' $(REPAIR_BAD)/empty.log
	@( $(call apply_patch,$(ECO_PATCH),$(REPAIR_BAD)/src,$(REPAIR_BAD)/patch1.log) ) > $(REPAIR_BAD)/base.log 2>&1 && \
	 ( $(call apply_next,$(ECO2_PATCH),$(REPAIR_BAD)/src,$(REPAIR_BAD)/patch2.log) ) >> $(REPAIR_BAD)/base.log 2>&1 || \
	    { cat $(REPAIR_BAD)/base.log; exit 1; }
	@if ( $(MAKE) --no-print-directory repair-apply-bad REPAIR_PATCH=$(REPAIR_BAD)/context.patch ) > $(REPAIR_BAD)/context.log 2>&1; then \
	    cat $(REPAIR_BAD)/context.log; echo "repair: the patch with a changed context line was applied"; exit 1; \
	fi
	@grep -h 'context.patch does not apply cleanly' $(REPAIR_BAD)/context.log || \
	    { cat $(REPAIR_BAD)/context.log; echo "repair: the changed context line failed for another reason"; exit 1; }
	@echo "repair: the three broken patches are refused as they should"

repair-apply-bad:
	@$(call repair_apply,$(REPAIR_BAD)/src,$(REPAIR_BAD)/patch3.log)
.PHONY: repair-src-bad repair-apply-bad
