# ============================================================================
# deep_bench.mk   release 3.0 bench sources and runs
# ============================================================================

DEEP_BENCH         := build/deep
DEEP_BENCH_RTL     := eco/deep_readout.patch
DEEP_BENCH_PATCH   := eco/deep_bench.patch
DEEP_BENCH_SRC     := $(DEEP_BENCH)/src
DEEP_BENCH_OUT     := $(DEEP_BENCH)/bench
DEEP_BENCH_PATCHES := $(ECO_PATCH) $(ECO2_PATCH) $(DEEP_BENCH_RTL) $(REPAIR_PATCH) $(DEEP_BENCH_PATCH)

deep-bench-src: $(DEEP_BENCH_SRC)/applied
.PHONY: deep-bench-src

# ------------------------------------------------------------ patched source
# Change 1's and change 2's patches, the deep readout, the top's repair,
# then its bench, each applied exactly to a copy of rtl/ and tb/. The bench's patch may change
# files under tb/ only.
$(DEEP_BENCH_OUT)/src.md5: STAMP_WORDS = $(DEEP_BENCH_PATCHES)
$(DEEP_BENCH_OUT)/src.md5: $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/cells/*)) $(DEEP_BENCH_PATCHES) FORCE
	$(call stamp,$(filter-out FORCE,$^))

# $(call deep_bench_files,PATCH) fails when PATCH names no file or a file
# outside tb/.
deep_bench_files = files=$$(awk '/^\+\+\+ / && previous ~ /^--- / { print substr(previous, 5); print substr($$0, 5) } \
                                 { previous = $$0 }' $(1) | sed -E 's/\t.*//; s|^[ab]/||' | sort -u); \
    if [ -z "$$files" ]; then echo "deep bench: $(1) names no file"; exit 1; fi; \
    for file in $$files; do \
        case $$file in \
            tb/*) ;; \
            *) echo "deep bench: $(1) changes $$file, which is not a bench file"; exit 1 ;; \
        esac; \
    done

# $(call deep_bench_apply,PATCH,FOLDER,LOG)
deep_bench_apply = patch -d $(2) -p1 -F 0 --no-backup-if-mismatch -i $(abspath $(1)) > $(3) 2>&1; \
    status=$$?; cat $(3); \
    if [ $$status -ne 0 ] || grep -q -E 'offset|fuzz|FAILED|reject|malformed' $(3); then \
        echo "deep bench: $(1) does not apply cleanly"; rm -rf $(2); exit 1; \
    fi

$(DEEP_BENCH_SRC)/applied: $(DEEP_BENCH_OUT)/src.md5
	@$(call deep_bench_files,$(DEEP_BENCH_PATCH))
	@$(call apply_patch,$(ECO_PATCH),$(DEEP_BENCH_SRC),$(DEEP_BENCH_OUT)/patch1.log)
	@$(call deep_bench_apply,$(ECO2_PATCH),$(DEEP_BENCH_SRC),$(DEEP_BENCH_OUT)/patch2.log)
	@$(call deep_bench_apply,$(DEEP_BENCH_RTL),$(DEEP_BENCH_SRC),$(DEEP_BENCH_OUT)/patch3.log)
	@$(call repair_apply,$(DEEP_BENCH_SRC),$(DEEP_BENCH_OUT)/patch_repair.log)
	@$(call deep_bench_apply,$(DEEP_BENCH_PATCH),$(DEEP_BENCH_SRC),$(DEEP_BENCH_OUT)/patch4.log)
	@touch $@

# The bench's patch must be refused with one context line changed, when it
# names an RTL file and when it names no file.
DEEP_BENCH_SRC_BAD := $(DEEP_BENCH_OUT)/tests/patch_bad

deep-bench-src-bad:
	@rm -rf $(DEEP_BENCH_SRC_BAD)
	@mkdir -p $(DEEP_BENCH_SRC_BAD)
	@sed '0,/^ BENCH_TB /s//  BENCH_TB /' $(DEEP_BENCH_PATCH) > $(DEEP_BENCH_SRC_BAD)/context.patch
	@sed -E 's#^(---|\+\+\+) ([ab])/tb/bench.mk#\1 \2/rtl/mtp_readout.sv#' $(DEEP_BENCH_PATCH) > $(DEEP_BENCH_SRC_BAD)/rtl.patch
	@for case in context rtl; do \
	    ! cmp -s $(DEEP_BENCH_PATCH) $(DEEP_BENCH_SRC_BAD)/$$case.patch || { echo "deep bench: the $$case patch equals the patch"; exit 1; }; \
	done
	@( $(call apply_patch,$(ECO_PATCH),$(DEEP_BENCH_SRC_BAD)/src,$(DEEP_BENCH_SRC_BAD)/patch1.log) ) > $(DEEP_BENCH_SRC_BAD)/base.log 2>&1 && \
	 ( $(call deep_bench_apply,$(ECO2_PATCH),$(DEEP_BENCH_SRC_BAD)/src,$(DEEP_BENCH_SRC_BAD)/patch2.log) ) >> $(DEEP_BENCH_SRC_BAD)/base.log 2>&1 && \
	 ( $(call deep_bench_apply,$(DEEP_BENCH_RTL),$(DEEP_BENCH_SRC_BAD)/src,$(DEEP_BENCH_SRC_BAD)/patch3.log) ) >> $(DEEP_BENCH_SRC_BAD)/base.log 2>&1 || \
	    { cat $(DEEP_BENCH_SRC_BAD)/base.log; exit 1; }
	@if ( $(call deep_bench_apply,$(DEEP_BENCH_SRC_BAD)/context.patch,$(DEEP_BENCH_SRC_BAD)/src,$(DEEP_BENCH_SRC_BAD)/patch4.log) ) \
	      > $(DEEP_BENCH_SRC_BAD)/context.log 2>&1; then \
	    cat $(DEEP_BENCH_SRC_BAD)/context.log; echo "deep bench: the patch with a changed context line was applied"; exit 1; \
	fi
	@grep -h 'context.patch does not apply cleanly' $(DEEP_BENCH_SRC_BAD)/context.log || \
	    { cat $(DEEP_BENCH_SRC_BAD)/context.log; echo "deep bench: the changed context line failed for another reason"; exit 1; }
	@if ( $(call deep_bench_files,$(DEEP_BENCH_SRC_BAD)/rtl.patch) ) > $(DEEP_BENCH_SRC_BAD)/rtl.log 2>&1; then \
	    echo "deep bench: the patch that changes rtl/mtp_readout.sv was taken"; exit 1; \
	fi
	@grep -h "changes rtl/mtp_readout.sv, which is not a bench file" $(DEEP_BENCH_SRC_BAD)/rtl.log || \
	    { cat $(DEEP_BENCH_SRC_BAD)/rtl.log; echo "deep bench: the RTL patch failed without naming its file"; exit 1; }
	@: > $(DEEP_BENCH_SRC_BAD)/empty.patch
	@if ( $(call deep_bench_files,$(DEEP_BENCH_SRC_BAD)/empty.patch) ) > $(DEEP_BENCH_SRC_BAD)/empty.log 2>&1; then \
	    echo "deep bench: the empty patch was taken"; exit 1; \
	fi
	@grep -h 'empty.patch names no file' $(DEEP_BENCH_SRC_BAD)/empty.log || \
	    { cat $(DEEP_BENCH_SRC_BAD)/empty.log; echo "deep bench: the empty patch failed without its message"; exit 1; }
	@echo "deep bench: the three broken patches are refused as they should"
.PHONY: deep-bench-src-bad

# ------------------------------------------------------------------ bench
# Release 1.3's runs with release 3.0's values, the deep readout's own, and
# a lane queue filled from the ports
DEEP_BENCH_RUNS := $(ECO2_BENCH_RUNS) deep_readout deep_bist deep_random.1 deep_random.2 full_queue

deep-bench: $(DEEP_BENCH_SRC)/applied
	$(MAKE) --no-print-directory -C $(DEEP_BENCH_SRC) -f tb/bench.mk bench \
	    BENCH_DIR=$(abspath $(DEEP_BENCH_OUT)) BENCH_RUNS="$(DEEP_BENCH_RUNS)"

deep-bench-four-state: $(DEEP_BENCH_SRC)/applied
	$(MAKE) --no-print-directory -C $(DEEP_BENCH_SRC) -f tb/bench.mk -f $(abspath tools/four_state_sim.mk) bench-four-state \
	    FOUR_STATE_DIR=$(abspath $(DEEP_BENCH_OUT))/four_state BENCH_RUNS="$(DEEP_BENCH_RUNS)"
.PHONY: deep-bench deep-bench-four-state

# ------------------------------------------------------------- bad cases
# Each new check must fail on a design or a run that breaks it, with its
# own message:
#   aliased    the 1024 x 64 model with its address cut to 9 bits, so that
#              entries 512 writes apart share a word; deep_readout must fail
#              on entries at L = 512 and above alone, and the figure must
#              fall below 1023
#   release13  release 1.3's RTL under this bench, whose count saturates at
#              512, whose pointer and latency have 9 bits and whose run is
#              half as long; deep_readout and deep_bist must fail, and bist
#              on the length of the run (deep_bist's first errors are the
#              reads at L = 1023 before its run)
#   workload   the workload with one accept of its window left out must
#              fail on the crossing without a read
#   full_stuck the RTL with the FULL counters' increment cut, so that they
#              stay at 0; full_queue must fail on FULL1 of every sector
DEEP_BENCH_BAD     := $(DEEP_BENCH_OUT)/tests
DEEP_BENCH_ALIASED := $(DEEP_BENCH_BAD)/aliased
DEEP_BENCH_OLD     := $(DEEP_BENCH_BAD)/release13
DEEP_BENCH_BINARY  := $(abspath $(DEEP_BENCH_OUT))/obj/Vmtp_tb

# $(call deep_bench_fails,LOG,WHAT) fails unless the run in LOG failed
deep_bench_fails = grep -q '^BENCH FAIL' $(1) || { cat $(1); echo "deep bench: $(2) passed"; exit 1; }

# $(call deep_latency_max,LOG) prints the figure of LOG, or fails without it
deep_latency_max = figure=$$(awk '/^FIGURE accept_latency_max / { print $$3 }' $(1)); \
    [ -n "$$figure" ] || { echo "deep bench: $(1) prints no accept_latency_max"; exit 1; }; \
    [ "$$figure" -lt 1023 ] || { echo "deep bench: accept_latency_max $$figure in $(1)"; exit 1; }; \
    echo "    FIGURE accept_latency_max $$figure"

deep-bench-bad: $(DEEP_BENCH_SRC)/applied deep-bench-full-bad
	@rm -rf $(DEEP_BENCH_ALIASED) $(DEEP_BENCH_OLD) $(DEEP_BENCH_BAD)/workload_drop.log
	@mkdir -p $(DEEP_BENCH_ALIASED)
	@sed 's/P_ADDR_WIDTH(10)/P_ADDR_WIDTH(9)/' $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	    > $(DEEP_BENCH_ALIASED)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
	@[ $$(grep -c 'P_ADDR_WIDTH(9)' $(DEEP_BENCH_ALIASED)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v) -ge 1 ] || \
	    { echo "deep bench: the aliased model has no 9-bit core"; exit 1; }
	@$(MAKE) --no-print-directory -C $(DEEP_BENCH_SRC) -f tb/bench.mk bench \
	    BENCH_DIR=$(abspath $(DEEP_BENCH_ALIASED)) BENCH_RUNS=deep_readout \
	    BENCH_MODELS="$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	                  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	                  $(abspath $(DEEP_BENCH_ALIASED))/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	                  $(sort $(wildcard $(abspath $(DEEP_BENCH_SRC))/tb/cells/*.v))" \
	    > $(DEEP_BENCH_ALIASED)/bench.log 2>&1 || true
	@test -x $(DEEP_BENCH_ALIASED)/obj/Vmtp_tb || { tail -20 $(DEEP_BENCH_ALIASED)/bench.log; exit 1; }
	@log=$(DEEP_BENCH_ALIASED)/deep_readout.log; \
	$(call deep_bench_fails,$$log,deep_readout on the aliased buffer); \
	grep -o 'ERROR ro_data at L = [0-9]*' $$log | awk '$$NF < 512 { shallow++ } $$NF >= 512 { deep++ } \
	    END { printf "    ro_data errors: %d at L of 512 and more, %d below\n", deep, shallow; exit !(deep > 0 && shallow == 0) }' || \
	    { echo "deep bench: deep_readout on the aliased buffer did not fail on deep entries alone"; exit 1; }; \
	$(call deep_latency_max,$$log); \
	echo "deep bench: deep_readout fails on the aliased buffer"
	@( $(call apply_patch,$(ECO_PATCH),$(DEEP_BENCH_OLD),$(DEEP_BENCH_BAD)/release13_patch1.log) ) > /dev/null && \
	 ( $(call deep_bench_apply,$(ECO2_PATCH),$(DEEP_BENCH_OLD),$(DEEP_BENCH_BAD)/release13_patch2.log) ) > /dev/null || \
	    { cat $(DEEP_BENCH_BAD)/release13_patch*.log; exit 1; }
	@rm -rf $(DEEP_BENCH_OLD)/tb
	@cp -r $(DEEP_BENCH_SRC)/tb $(DEEP_BENCH_OLD)/tb
	@$(MAKE) --no-print-directory -C $(DEEP_BENCH_OLD) -f tb/bench.mk bench \
	    BENCH_DIR=$(abspath $(DEEP_BENCH_OLD))/bench BENCH_RUNS="deep_readout deep_bist bist" \
	    > $(DEEP_BENCH_OLD)/bench.log 2>&1 || true
	@test -x $(DEEP_BENCH_OLD)/bench/obj/Vmtp_tb || { tail -20 $(DEEP_BENCH_OLD)/bench.log; exit 1; }
	@log=$(DEEP_BENCH_OLD)/bench/deep_readout.log; \
	$(call deep_bench_fails,$$log,deep_readout on release 1.3's RTL); \
	grep -m 1 -A 2 -E 'ERROR ro_(data|bcid) [0-9]*.*at L = ' $$log || { echo "deep bench: no readout error on release 1.3's RTL"; exit 1; }; \
	$(call deep_latency_max,$$log)
	@log=$(DEEP_BENCH_OLD)/bench/deep_bist.log; \
	$(call deep_bench_fails,$$log,deep_bist on release 1.3's RTL)
	@log=$(DEEP_BENCH_OLD)/bench/bist.log; \
	$(call deep_bench_fails,$$log,bist on release 1.3's RTL); \
	grep -m 1 -E 'ERROR BIST run from the register port took about 10[0-9]{3} core cycles, expected 20480' $$log || \
	    { echo "deep bench: bist on release 1.3's RTL did not fail on the length of the run"; exit 1; }
	@echo "deep bench: the deep runs fail on release 1.3's RTL"
	@$(MAKE) --no-print-directory -C $(DEEP_BENCH_SRC) -f tb/bench.mk $(DEEP_BENCH_BINARY) BENCH_DIR=$(abspath $(DEEP_BENCH_OUT))
	@log=$(DEEP_BENCH_BAD)/workload_drop.log; \
	$(DEEP_BENCH_BINARY) +test=workload +drop_accept=2500 +period_ns=$(CORE_PERIOD) > $$log 2>&1; \
	$(call deep_bench_fails,$$log,the workload with an accept left out); \
	grep -m 1 'ERROR workload: 0 readout reads between the writes of crossings' $$log || \
	    { echo "deep bench: the workload with an accept left out did not fail on its read check"; exit 1; }; \
	[ $$(grep -c '^\[.*ERROR' $$log) -le 2 ] || { grep 'ERROR' $$log | head -5; echo "deep bench: more than the read check failed"; exit 1; }
	@echo "deep bench: every new check fails on its bad case as it should"
.PHONY: deep-bench-bad

DEEP_BENCH_FULL_STUCK := $(DEEP_BENCH_BAD)/full_stuck

deep-bench-full-bad: $(DEEP_BENCH_SRC)/applied
	@rm -rf $(DEEP_BENCH_FULL_STUCK)
	@mkdir -p $(DEEP_BENCH_FULL_STUCK)
	@cp -r $(DEEP_BENCH_SRC)/rtl $(DEEP_BENCH_SRC)/tb $(DEEP_BENCH_FULL_STUCK)/
	@sed -i 's/full_counter\[l\] <= full_increment;/full_counter[l] <= full_counter[l];/' \
	    $(DEEP_BENCH_FULL_STUCK)/rtl/mtp_control_port.sv
	@[ $$(grep -c 'full_counter\[l\] <= full_counter\[l\];' $(DEEP_BENCH_FULL_STUCK)/rtl/mtp_control_port.sv) -eq 1 ] || \
	    { echo "deep bench: the stuck FULL counter was not made"; exit 1; }
	@$(MAKE) --no-print-directory -C $(DEEP_BENCH_FULL_STUCK) -f tb/bench.mk bench \
	    BENCH_DIR=$(abspath $(DEEP_BENCH_FULL_STUCK))/bench BENCH_RUNS=full_queue \
	    > $(DEEP_BENCH_FULL_STUCK)/bench.log 2>&1 || true
	@test -x $(DEEP_BENCH_FULL_STUCK)/bench/obj/Vmtp_tb || { tail -20 $(DEEP_BENCH_FULL_STUCK)/bench.log; exit 1; }
	@log=$(DEEP_BENCH_FULL_STUCK)/bench/full_queue.log; \
	$(call deep_bench_fails,$$log,full_queue with the FULL counters stuck); \
	for sector in 0 1 2 3; do \
	    grep -h "ERROR no full-queue discard in sector $$sector lane 1" $$log || \
	        { echo "deep bench: full_queue with the FULL counters stuck passed sector $$sector"; exit 1; }; \
	done
	@echo "deep bench: full_queue fails with the FULL counters stuck"
.PHONY: deep-bench-full-bad
