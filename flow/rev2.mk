# ============================================================================
# rev2.mk   release 2.0 sources, synthesis and bench
# ============================================================================

REV2             := build/rev2
REV2_PATCH       := eco/clock_gates.patch
REV2_MONITORS    := eco/gate_monitors.patch
REV2_BENCH_PATCH := eco/rev21_bench.patch
REV2_SRC         := $(REV2)/src
REV2_RTL_SRC     := $(REV2)/rtl_src
REV2_BENCH       := $(REV2)/bench

rev2-src: $(REV2_SRC)/applied $(REV2_RTL_SRC)/applied
.PHONY: rev2-src

# ------------------------------------------------------------ patched source
# Change 1's and change 2's patches, then the clock gates, each applied
# exactly to a copy of rtl/ and tb/, which synthesis reads. The bench's
# copy takes the gate monitors and release 2.1's bench patch on top, so
# that a change of either leaves the layout alone. The bench patch may
# change files under tb/ only.
$(REV2)/rtl_src.md5: STAMP_WORDS = $(ECO_PATCH) $(ECO2_PATCH) $(REV2_PATCH)
$(REV2)/rtl_src.md5: $(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*)) $(ECO_PATCH) $(ECO2_PATCH) $(REV2_PATCH) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(REV2)/src.md5: STAMP_WORDS = $(ECO_PATCH) $(ECO2_PATCH) $(REV2_PATCH) $(REV2_MONITORS) $(REV2_BENCH_PATCH)
$(REV2)/src.md5: $(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*)) $(ECO_PATCH) $(ECO2_PATCH) \
                 $(REV2_PATCH) $(REV2_MONITORS) $(REV2_BENCH_PATCH) FORCE
	$(call stamp,$(filter-out FORCE,$^))

# $(call apply_next,PATCH,FOLDER,LOG)
apply_next = patch -d $(2) -p1 -F 0 --no-backup-if-mismatch -i $(abspath $(1)) > $(3) 2>&1; \
    status=$$?; cat $(3); \
    if [ $$status -ne 0 ] || grep -q -E 'offset|fuzz|FAILED|reject|malformed' $(3); then \
        echo "rev2: $(1) does not apply cleanly"; rm -rf $(2); false; \
    fi

# $(call rev2_bench_files,PATCH) fails when PATCH names no file or a file
# outside tb/
rev2_bench_files = files=$$(awk '/^\+\+\+ / && previous ~ /^--- / { print previous; print } { previous = $$0 }' $(1) | \
                            sed -E 's/^(---|\+\+\+) //; s/\t.*//; s|^[ab]/||' | grep -v -x '/dev/null' | sort -u); \
    if [ -z "$$files" ]; then echo "rev2: $(1) names no file"; exit 1; fi; \
    for file in $$files; do \
        case $$file in \
            tb/*) ;; \
            *) echo "rev2: $(1) changes $$file, which is not a bench file"; exit 1 ;; \
        esac; \
    done

$(REV2_RTL_SRC)/applied: $(REV2)/rtl_src.md5
	@$(call apply_patch,$(ECO_PATCH),$(REV2_RTL_SRC),$(REV2)/rtl_patch1.log)
	@$(call apply_next,$(ECO2_PATCH),$(REV2_RTL_SRC),$(REV2)/rtl_patch2.log)
	@$(call apply_next,$(REV2_PATCH),$(REV2_RTL_SRC),$(REV2)/rtl_patch3.log)
	@touch $@

$(REV2_SRC)/applied: $(REV2)/src.md5
	@$(call rev2_bench_files,$(REV2_BENCH_PATCH))
	@$(call apply_patch,$(ECO_PATCH),$(REV2_SRC),$(REV2)/patch1.log)
	@$(call apply_next,$(ECO2_PATCH),$(REV2_SRC),$(REV2)/patch2.log)
	@$(call apply_next,$(REV2_PATCH),$(REV2_SRC),$(REV2)/patch3.log)
	@$(call apply_next,$(REV2_MONITORS),$(REV2_SRC),$(REV2)/patch4.log)
	@mkdir -p $(REV2_BENCH)
	@$(call apply_next,$(REV2_BENCH_PATCH),$(REV2_SRC),$(REV2_BENCH)/patch5.log)
	@touch $@

# The bench patch must be refused with its last hunk 263 lines early, as it
# was drafted before the monitors, when it names an RTL file and when it
# names no file
REV2_PATCH_BAD := $(REV2_BENCH)/tests/patch_bad

rev2-bench-patch-bad:
	@rm -rf $(REV2_PATCH_BAD)
	@mkdir -p $(REV2_PATCH_BAD)
	@sed 's/^@@ -3915,6 +4137,7 @@$$/@@ -3652,6 +3874,7 @@/' $(REV2_BENCH_PATCH) > $(REV2_PATCH_BAD)/moved.patch
	@sed -E 's#^(---|\+\+\+) ([ab])/tb/mtp_tb.sv#\1 \2/rtl/mtp_control_port.sv#' $(REV2_BENCH_PATCH) > $(REV2_PATCH_BAD)/rtl.patch
	@: > $(REV2_PATCH_BAD)/empty.patch
	@for case in moved rtl; do \
	    ! cmp -s $(REV2_BENCH_PATCH) $(REV2_PATCH_BAD)/$$case.patch || { echo "rev2: the $$case patch equals the bench patch"; exit 1; }; \
	done
	@( $(call apply_patch,$(ECO_PATCH),$(REV2_PATCH_BAD)/src,$(REV2_PATCH_BAD)/patch1.log) ) > $(REV2_PATCH_BAD)/base.log 2>&1 && \
	 ( $(call apply_next,$(ECO2_PATCH),$(REV2_PATCH_BAD)/src,$(REV2_PATCH_BAD)/patch2.log) ) >> $(REV2_PATCH_BAD)/base.log 2>&1 && \
	 ( $(call apply_next,$(REV2_PATCH),$(REV2_PATCH_BAD)/src,$(REV2_PATCH_BAD)/patch3.log) ) >> $(REV2_PATCH_BAD)/base.log 2>&1 && \
	 ( $(call apply_next,$(REV2_MONITORS),$(REV2_PATCH_BAD)/src,$(REV2_PATCH_BAD)/patch4.log) ) >> $(REV2_PATCH_BAD)/base.log 2>&1 || \
	    { cat $(REV2_PATCH_BAD)/base.log; exit 1; }
	@if ( $(call apply_next,$(REV2_PATCH_BAD)/moved.patch,$(REV2_PATCH_BAD)/src,$(REV2_PATCH_BAD)/patch5.log) ) \
	      > $(REV2_PATCH_BAD)/moved.log 2>&1; then \
	    cat $(REV2_PATCH_BAD)/moved.log; echo "rev2: the bench patch with its hunk moved was applied"; exit 1; \
	fi
	@grep -h -F 'moved.patch does not apply cleanly' $(REV2_PATCH_BAD)/moved.log && grep -h 'offset' $(REV2_PATCH_BAD)/moved.log || \
	    { cat $(REV2_PATCH_BAD)/moved.log; echo "rev2: the moved hunk failed for another reason"; exit 1; }
	@for case in rtl empty; do \
	    if ( $(call rev2_bench_files,$(REV2_PATCH_BAD)/$$case.patch) ) > $(REV2_PATCH_BAD)/$$case.log 2>&1; then \
	        echo "rev2: the $$case patch was taken"; exit 1; \
	    fi; \
	done
	@grep -h -F 'changes rtl/mtp_control_port.sv, which is not a bench file' $(REV2_PATCH_BAD)/rtl.log || \
	    { cat $(REV2_PATCH_BAD)/rtl.log; echo "rev2: the RTL patch failed without naming its file"; exit 1; }
	@grep -h -F 'empty.patch names no file' $(REV2_PATCH_BAD)/empty.log || \
	    { cat $(REV2_PATCH_BAD)/empty.log; echo "rev2: the empty patch failed without its message"; exit 1; }
	@echo "rev2: the three broken bench patches are refused as they should"
.PHONY: rev2-bench-patch-bad

# ---------------------------------------------------------------- synthesis
# The triply patched RTL of both levels, synthesized as the releases were
REV2_SECTOR   := $(REV2)/mtp_sector
REV2_TOP      := $(REV2)/mtp_top
REV2_SECTOR_FILES = $(patsubst rtl/%,$(REV2_RTL_SRC)/rtl/%,$(SECTOR_FILES))
REV2_TOP_FILES    = $(patsubst rtl/%,$(REV2_RTL_SRC)/rtl/%,$(TOP_FILES))

rev2-synth: $(REV2_SECTOR)/synth.v $(REV2_TOP)/synth.v
.PHONY: rev2-synth

$(REV2_SECTOR)/synth.md5: STAMP_WORDS = $(SECTOR_FILES) $(THREADS)
$(REV2_SECTOR)/synth.md5: $(REV2_RTL_SRC)/applied $(SECTOR_SDCS) tools/synth.tcl FORCE
	$(call stamp,$(REV2_SECTOR_FILES) $(SECTOR_SDCS) tools/synth.tcl)

$(REV2_SECTOR)/synth.v: $(REV2_SECTOR)/synth.md5
	@mkdir -p $(REV2_SECTOR)/logs
	rm -rf $(REV2_SECTOR)/stages
	$(SYNTH_ENV) DESIGN=mtp_sector OUT_DIR=$(REV2_SECTOR) BLACKBOXES="" \
	RTL_FILES="$(REV2_SECTOR_FILES)" SDC_FILE=$(SECTOR_SDC) \
	$(call synthesize,$(REV2_SECTOR)/logs/synth.log)

$(REV2_TOP)/synth.md5: STAMP_WORDS = $(TOP_FILES) $(THREADS)
$(REV2_TOP)/synth.md5: $(REV2_RTL_SRC)/applied $(TOP_SDCS) tools/synth.tcl FORCE
	$(call stamp,$(REV2_TOP_FILES) $(TOP_SDCS) tools/synth.tcl)

$(REV2_TOP)/synth.v: $(REV2_TOP)/synth.md5
	@mkdir -p $(REV2_TOP)/logs
	rm -rf $(REV2_TOP)/stages
	$(SYNTH_ENV) DESIGN=mtp_top OUT_DIR=$(REV2_TOP) BLACKBOXES=mtp_sector \
	RTL_FILES="$(REV2_TOP_FILES)" SDC_FILE=$(TOP_SDC) \
	$(call synthesize,$(REV2_TOP)/logs/synth.log)

# ------------------------------------------------------------------ bench
# The triply patched bench in its own copy: release 1.3's runs and a lane
# queue filled from the ports, with the gate monitors in place
REV2_BENCH_RUNS := $(ECO2_BENCH_RUNS) full_queue

rev2-bench: $(REV2_SRC)/applied
	$(MAKE) --no-print-directory -C $(REV2_SRC) -f tb/bench.mk bench \
	    BENCH_DIR=$(abspath $(REV2_BENCH)) BENCH_RUNS="$(REV2_BENCH_RUNS)"

rev2-bench-four-state: $(REV2_SRC)/applied
	$(MAKE) --no-print-directory -C $(REV2_SRC) -f tb/bench.mk -f $(abspath tools/four_state_sim.mk) bench-four-state \
	    FOUR_STATE_DIR=$(abspath $(REV2_BENCH))/four_state BENCH_RUNS="$(REV2_BENCH_RUNS)"
.PHONY: rev2-bench rev2-bench-four-state

# --------------------------------------------------------------- full queue
# A FULL counter that never counts must fail full_queue. The bench is built
# a second time with sector 2's FULL1 held at 0. Its full_queue run must
# end BENCH FAIL on that counter alone (its reads at register 5013 and the
# missing discard), with no monitor error, and the plain bench's
# full_queue run must pass.
REV2_FULL_BAD          := $(REV2)/full_queue_bad
REV2_FULL_BAD_CASE     := tests/cases/full_counter_stuck.sv
REV2_FULL_BAD_REGISTER := 5013

rev2-full-queue-bad: $(REV2_SRC)/applied $(REV2_FULL_BAD_CASE)
	@mkdir -p $(REV2_FULL_BAD)
	$(MAKE) --no-print-directory -C $(REV2_SRC) -f tb/bench.mk bench \
	    BENCH_DIR=$(abspath $(REV2_BENCH)) BENCH_RUNS=full_queue
	@rm -f $(REV2_FULL_BAD)/full_queue.log
	@if $(MAKE) --no-print-directory -C $(REV2_SRC) -f tb/bench.mk bench \
	        BENCH_DIR=$(abspath $(REV2_FULL_BAD)) BENCH_RUNS=full_queue \
	        BENCH_TB="tb/mtp_model_pkg.sv tb/mtp_tb.sv $(abspath $(REV2_FULL_BAD_CASE))" \
	        > $(REV2_FULL_BAD)/bench.log 2>&1; then \
	    cat $(REV2_FULL_BAD)/bench.log; \
	    echo "rev2: full_queue passed with sector 2's FULL1 held at 0"; exit 1; \
	fi
	@test -s $(REV2_FULL_BAD)/full_queue.log || \
	    { tail -20 $(REV2_FULL_BAD)/bench.log; echo "rev2: the bench with FULL1 held at 0 did not run"; exit 1; }
	@log=$(REV2_FULL_BAD)/full_queue.log; \
	if grep -q '^BENCH FAIL' $$log && \
	   grep -F -q 'ERROR no full-queue discard in sector 2 lane 1' $$log && \
	   grep -q 'ERROR register $(REV2_FULL_BAD_REGISTER) read 00000000, model' $$log && \
	   ! grep 'ERROR' $$log | grep -v -q -e 'no full-queue discard in sector 2 lane 1' \
	                                  -e 'register $(REV2_FULL_BAD_REGISTER) read 00000000, model'; then \
	    grep -h -m 2 'ERROR' $$log; grep -h '^full_queue: sector 2' $$log; \
	    echo "rev2: full_queue fails with sector 2's FULL1 held at 0"; \
	else \
	    grep -h 'ERROR' $$log | head -10; \
	    echo "rev2: full_queue with FULL1 held at 0 did not fail on that counter alone"; exit 1; \
	fi
.PHONY: rev2-full-queue-bad

# ------------------------------------------------------------ gate monitors
# A gate held open must fail its monitor. The bench is built a second time
# with sector 0's lane-0 stale counter gate forced open; its bc0 run must
# end BENCH FAIL with that gate's messages and no other error, and the
# plain bench's bc0 run must pass.
REV2_GATE_BAD      := $(REV2)/gate_monitor_bad
REV2_GATE_BAD_CASE := tests/cases/gate_enable_forced.sv
REV2_GATE_BAD_RUN  := bc0
REV2_GATE_BAD_GATE := u_sector0.u_control_port.g_counter[0].u_stale_gate

rev2-gate-monitors-bad: $(REV2_SRC)/applied $(REV2_GATE_BAD_CASE)
	@mkdir -p $(REV2_GATE_BAD)
	$(MAKE) --no-print-directory -C $(REV2_SRC) -f tb/bench.mk bench \
	    BENCH_DIR=$(abspath $(REV2))/bench BENCH_RUNS="$(REV2_GATE_BAD_RUN)"
	@if $(MAKE) --no-print-directory -C $(REV2_SRC) -f tb/bench.mk bench \
	        BENCH_DIR=$(abspath $(REV2_GATE_BAD)) BENCH_RUNS="$(REV2_GATE_BAD_RUN)" \
	        BENCH_TB="tb/mtp_model_pkg.sv tb/mtp_tb.sv $(abspath $(REV2_GATE_BAD_CASE))" \
	        > $(REV2_GATE_BAD)/bench.log 2>&1; then \
	    cat $(REV2_GATE_BAD)/bench.log; \
	    echo "rev2: the bench passed with $(REV2_GATE_BAD_GATE) forced open"; exit 1; \
	fi
	@log=$(REV2_GATE_BAD)/$(REV2_GATE_BAD_RUN).log; \
	if grep -q '^BENCH FAIL' $$log && \
	   grep -F -q 'ERROR gate $(REV2_GATE_BAD_GATE): enable 1 with no event due' $$log && \
	   ! grep 'ERROR' $$log | grep -F -v -q '$(REV2_GATE_BAD_GATE)'; then \
	    grep -F -m 1 'ERROR gate' $$log; \
	    echo "rev2: $(REV2_GATE_BAD_GATE) forced open fails its monitor"; \
	else \
	    cat $(REV2_GATE_BAD)/bench.log; \
	    echo "rev2: the forced run did not fail on $(REV2_GATE_BAD_GATE)'s monitor alone"; exit 1; \
	fi
.PHONY: rev2-gate-monitors-bad

# ============================================================================
# Sector layout
# ============================================================================

# The netlist and the stage folder may be given on the command line, so
# that the flow can be tried on another synthesis in a folder of its own
# (make rev2-trial-sector-groute). Only the flow's own synthesis is made
# here; another netlist is read as it stands.
REV2_SECTOR_NETLIST ?= $(REV2_SECTOR)/synth.v
REV2_SECTOR_OUT     ?= $(REV2_SECTOR)
R2S                 := $(REV2_SECTOR_OUT)
REV2_SECTOR_SYNTH   := $(filter $(REV2_SECTOR)/synth.v,$(REV2_SECTOR_NETLIST))

# Trial runs on release 1.3's synthesis, in a folder of their own
REV2_TRIAL := build/rev2_trial

REV2_TRIAL_SECTOR := REV2_SECTOR_NETLIST=$(ECO2_SECTOR)/synth.v REV2_SECTOR_OUT=$(REV2_TRIAL)/mtp_sector
REV2_TRIAL_TOP    := $(REV2_TRIAL_SECTOR) REV2_TOP_NETLIST=$(ECO2_TOP)/synth.v REV2_TOP_OUT=$(REV2_TRIAL)/mtp_top
rev2_trial         = $(MAKE) --no-print-directory $(patsubst rev2-trial-%,rev2-%,$@) $(1)

rev2-trial-sector:
	$(call rev2_trial,$(REV2_TRIAL_SECTOR))

rev2-trial-sector-%:
	$(call rev2_trial,$(REV2_TRIAL_SECTOR))

rev2-trial-top:
	$(call rev2_trial,$(REV2_TRIAL_TOP))

rev2-trial-top-%:
	$(call rev2_trial,$(REV2_TRIAL_TOP))

rev2-trial-clock-report rev2-trial-check-bad:
	$(call rev2_trial,$(REV2_TRIAL_TOP))
.PHONY: rev2-trial-sector rev2-trial-top rev2-trial-clock-report rev2-trial-check-bad

REV2_SETTINGS_SECTOR := flow/settings/rev2/mtp_sector.tcl
REV2_SECTOR_ENV       = $(SECTOR_ENV) OUT_DIR=$(R2S) REV2_SETTINGS=$(REV2_SETTINGS_SECTOR)
REV2_SECTOR_BACK_ENV  = $(SECTOR_BACK_ENV) OUT_DIR=$(R2S) REV2_SETTINGS=$(REV2_SETTINGS_SECTOR) \
                        VIEWS_TCL=flow/corner_views.tcl
REV2_SECTOR_INPUTS    = $(SECTOR_BACK_INPUTS) $(REV2_SETTINGS_SECTOR) flow/rev2_stage_report.tcl

rev2-sector-floorplan: $(R2S)/1_floorplan.odb
rev2-sector-place:     $(R2S)/4_place.odb $(R2S)/4_place_timing.rpt
rev2-sector-gates:     $(R2S)/4_gates.odb
rev2-sector-cts:       $(R2S)/5_cts.odb
rev2-sector-groute:    $(R2S)/6_groute.odb
rev2-sector-route:     $(R2S)/7_route.odb
rev2-sector-eco:       $(R2S)/8_eco.odb
rev2-sector-spares:    $(R2S)/9_spares.odb
rev2-sector-final:     $(R2S)/final.def
rev2-sector:           $(R2S)/final.gds $(R2S)/mtp_sector.lef $(R2S)/mtp_sector_slow.lib \
                       $(R2S)/mtp_sector_typ.lib $(R2S)/mtp_sector_fast.lib $(R2S)/clock_insertion.txt \
                       $(R2S)/check.pass
.PHONY: rev2-sector-floorplan rev2-sector-place rev2-sector-gates rev2-sector-cts rev2-sector-groute \
        rev2-sector-route rev2-sector-eco rev2-sector-spares rev2-sector-final rev2-sector

# --------------------------------------------------- floorplan, scan, grid
# Release 1.3's scripts and settings give the outline, banks, keep-outs
# and grid on the new netlist; the pins are copied from release 1.3's
# final DEF, which make builds first.
REV2_SECTOR_PINS := $(ECO2_SECTOR)/final.def

$(R2S)/1_floorplan.md5: $(REV2_SECTOR_SYNTH) $(REV2_SECTOR_PINS) FORCE
	$(call stamp,$(REV2_SECTOR_NETLIST) $(REV2_SECTOR_PINS) flow/views.tcl flow/settings/mtp_sector.floorplan.tcl \
	        flow/sector_floorplan.tcl flow/rev2_floorplan.tcl $(SECTOR_SDCS))

$(R2S)/1_floorplan.odb: $(R2S)/1_floorplan.md5
	@mkdir -p $(R2S)/logs
	$(REV2_SECTOR_ENV) NETLIST=$(REV2_SECTOR_NETLIST) BASE_STAGE=flow/sector_floorplan.tcl \
	PIN_DEF=$(REV2_SECTOR_PINS) \
	$(call pnr,flow/rev2_floorplan.tcl,$(R2S)/logs/1_floorplan.log)

$(R2S)/2_scan.md5: $(R2S)/1_floorplan.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_sector.scan.tcl flow/scan_swap.tcl)

$(R2S)/2_scan.odb: $(R2S)/2_scan.md5
	$(REV2_SECTOR_ENV) INPUT_DB=$(R2S)/1_floorplan.odb \
	$(call pnr,flow/scan_swap.tcl,$(R2S)/logs/2_scan.log)

$(R2S)/3_pdn.md5: $(R2S)/2_scan.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_sector.pdn.tcl flow/pdn.tcl)

$(R2S)/3_pdn.odb: $(R2S)/3_pdn.md5
	$(REV2_SECTOR_ENV) INPUT_DB=$(R2S)/2_scan.odb \
	$(call pnr,flow/pdn.tcl,$(R2S)/logs/3_pdn.log)

# ---------------------------------------------------------------- placement
$(R2S)/4_place.md5: $(R2S)/3_pdn.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_sector.place.tcl flow/settings/mtp_sector.timing.tcl \
	        flow/place.tcl flow/settings/rev2/mtp_sector.scan.tcl $(SECTOR_SDCS))

$(R2S)/4_place.odb: $(R2S)/4_place.md5
	$(REV2_SECTOR_ENV) INPUT_DB=$(R2S)/3_pdn.odb SCAN_SETTINGS=flow/settings/rev2/mtp_sector.scan.tcl \
	$(call pnr,flow/place.tcl,$(R2S)/logs/4_place.log)

$(R2S)/4_place_timing.rpt: $(R2S)/4_place.odb flow/timing.tcl flow/settings/mtp_sector.timing.tcl $(SECTOR_SDCS)
	$(REV2_SECTOR_ENV) INPUT_DB=$(R2S)/4_place.odb STAGE=4_place \
	$(call pnr,flow/timing.tcl,$(R2S)/logs/4_place_timing.log)

# -------------------------------------------------------------- clock gates
$(R2S)/4_gates.md5: $(R2S)/4_place.odb FORCE
	$(call stamp,$^ flow/rev2_clock_gates.tcl $(REV2_SECTOR_INPUTS))

$(R2S)/4_gates.odb: $(R2S)/4_gates.md5
	$(REV2_SECTOR_BACK_ENV) INPUT_DB=$(R2S)/4_place.odb \
	$(call pnr,flow/rev2_clock_gates.tcl,$(R2S)/logs/4_gates.log)

# The netlist that the copies leave, against the RTL, register by
# register with each gate's copies taken as the gate
REV2_SECTOR_RTL ?= $(REV2_SECTOR_FILES)

rev2-sector-equiv: $(R2S)/equiv.pass
.PHONY: rev2-sector-equiv

$(R2S)/4_gates_equiv.v: $(R2S)/4_gates.odb

$(R2S)/equiv.pass: $(R2S)/4_gates_equiv.v tools/equiv.sh
	rm -f $@
	DESIGN=mtp_sector RTL_FILES="$(REV2_SECTOR_RTL)" BLACKBOXES="" \
	LIB_SLOW=$(LIB_SLOW) SRAM_LIB_SLOW=$(SRAM_LIB_SLOW) THREADS=$(THREADS) \
	CLOCKS=core_clk REMOVE_PORTS=scan_out HELD_INPUTS="scan_en=0" \
	STAGES_DIR=$(dir $(REV2_SECTOR_NETLIST))stages CLONED_GATES=1 \
	$(call equivalence,$<,$(R2S)/equiv,$(R2S)/logs/equiv.log)
	touch $@

# The same proof must fail on one changed gate in that netlist and name
# the output that differs. Register by register, the checker may stop
# without a trace (no answer), which fails the proof as a difference does.
rev2-sector-equiv-bad: $(R2S)/4_gates.odb tools/equiv.sh
	@mkdir -p $(R2S)/tests/equiv_bad
	$(SECTOR_ENV) OUT_DIR=$(R2S)/tests/equiv_bad INPUT_DB=$(R2S)/4_gates.odb \
	$(call pnr,tests/cases/sector_equiv_bad.tcl,$(R2S)/tests/equiv_bad/make_case.log)
	@if DESIGN=mtp_sector RTL_FILES="$(REV2_SECTOR_RTL)" BLACKBOXES="" \
	    LIB_SLOW=$(LIB_SLOW) SRAM_LIB_SLOW=$(SRAM_LIB_SLOW) THREADS=$(THREADS) \
	    CLOCKS=core_clk REMOVE_PORTS=scan_out HELD_INPUTS="scan_en=0" \
	    STAGES_DIR=$(dir $(REV2_SECTOR_NETLIST))stages CLONED_GATES=1 \
	    $(call equivalence,$(R2S)/tests/equiv_bad/4_place_equiv_bad.v,$(R2S)/tests/equiv_bad/work,$(R2S)/tests/equiv_bad/equiv.log); then \
	    echo "equivalence with copied gates passed the changed gate"; exit 1; \
	fi
	@grep -q "^equiv: a difference is named" $(R2S)/tests/equiv_bad/equiv.log || \
	    { tail -n 3 $(R2S)/tests/equiv_bad/equiv.log; echo "equivalence failed the changed gate without naming a difference"; exit 1; }
	@echo "equivalence with copied gates fails on the changed gate as it should"
.PHONY: rev2-sector-equiv-bad

# --------------------------------------------------------------- clock tree
$(R2S)/5_cts.md5: $(R2S)/4_gates.odb FORCE
	$(call stamp,$^ flow/rev2_cts.tcl flow/rev2_spare_points.tcl flow/settings/spares.tcl \
	        flow/settings/spares_sector.tcl $(REV2_SECTOR_INPUTS))

$(R2S)/5_cts.odb: $(R2S)/5_cts.md5
	$(REV2_SECTOR_BACK_ENV) INPUT_DB=$(R2S)/4_gates.odb SPARE_SETTINGS=flow/settings/spares_sector.tcl \
	$(call pnr,flow/rev2_cts.tcl,$(R2S)/logs/5_cts.log)

# ------------------------------------------------------------- global route
$(R2S)/6_groute.md5: $(R2S)/5_cts.odb FORCE
	$(call stamp,$^ flow/global_route.tcl flow/rev2_global_route.tcl $(REV2_SECTOR_INPUTS))

$(R2S)/6_groute.odb: $(R2S)/6_groute.md5
	$(REV2_SECTOR_BACK_ENV) INPUT_DB=$(R2S)/5_cts.odb BASE_STAGE=flow/global_route.tcl \
	$(call pnr,flow/rev2_global_route.tcl,$(R2S)/logs/6_groute.log)

# ----------------------------------------------------------- detailed route
$(R2S)/7_route.md5: $(R2S)/6_groute.odb FORCE
	$(call stamp,$^ flow/detail_route.tcl $(SECTOR_BACK_INPUTS))

$(R2S)/7_route.odb: $(R2S)/7_route.md5
	$(REV2_SECTOR_BACK_ENV) INPUT_DB=$(R2S)/6_groute.odb GUIDE_FILE=$(R2S)/6_groute.guide \
	$(call pnr,flow/detail_route.tcl,$(R2S)/logs/7_route.log)

# ---------------------------------------------------------------------- ECO
$(R2S)/8_eco.md5: $(R2S)/7_route.odb FORCE
	$(call stamp,$^ flow/eco.tcl $(SECTOR_BACK_INPUTS))

$(R2S)/8_eco.odb: $(R2S)/8_eco.md5
	$(REV2_SECTOR_BACK_ENV) INPUT_DB=$(R2S)/7_route.odb \
	$(call pnr,flow/eco.tcl,$(R2S)/logs/8_eco.log)

# ------------------------------------------------------------------ spares
# Release 1.2's spare stage and settings, on the routed sector
$(R2S)/9_spares.md5: $(R2S)/8_eco.odb FORCE
	$(call stamp,$^ $(SPARE_INPUTS) flow/settings/spares_sector.tcl $(SECTOR_BACK_INPUTS))

$(R2S)/9_spares.odb: $(R2S)/9_spares.md5
	$(REV2_SECTOR_BACK_ENV) INPUT_DB=$(R2S)/8_eco.odb SPARE_SETTINGS=flow/settings/spares_sector.tcl \
	$(call pnr,flow/spares.tcl,$(R2S)/logs/9_spares.log)

# ---------------------------------------------------- fill and final views
$(R2S)/final.md5: $(R2S)/9_spares.odb FORCE
	$(call stamp,$^ flow/fill.tcl $(SECTOR_BACK_INPUTS))

$(R2S)/final.def: $(R2S)/final.md5
	$(REV2_SECTOR_BACK_ENV) INPUT_DB=$(R2S)/9_spares.odb \
	$(call pnr,flow/fill.tcl,$(R2S)/logs/10_final.log)

$(R2S)/final.odb $(R2S)/final.v $(R2S)/final.spef: $(R2S)/final.def

$(R2S)/final.gds: $(R2S)/final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(R2S)/final.def --out $@ \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --map $(PLATFORM)/sg13g2.map > $(R2S)/logs/gds_merge.log 2>&1 || \
	    { tail -5 $(R2S)/logs/gds_merge.log; rm -f $@; exit 1; }

$(R2S)/mtp_sector.lef: $(R2S)/final.def flow/abstract.tcl
	$(REV2_SECTOR_ENV) INPUT_DB=$(R2S)/final.odb \
	$(call pnr,flow/abstract.tcl,$(R2S)/logs/abstract.log)

# Each corner's view in a session of its own
$(R2S)/mtp_sector_%.lib: $(R2S)/final.def flow/timing_view.tcl $(SECTOR_SDCS)
	$(REV2_SECTOR_BACK_ENV) INPUT_DB=$(R2S)/final.odb VIEW_CORNER=$* \
	VIEW_LIB_FILES="$(VIEW_LIBS_$*)" SPEF_FILE=$(R2S)/final.spef VIEW_CAP_SCALE=$(VIEW_CAP_SCALE_$*) \
	$(call pnr,flow/timing_view.tcl,$(R2S)/logs/view_$*.log)

# The sector's mean register insertion at slow, from its clock port's
# loads, on its own parasitics. The top trims each sector pin to it.
$(R2S)/clock_insertion.txt: $(R2S)/final.def flow/rev2_sector_insertion.tcl $(SECTOR_SDCS)
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" LIB_FILES="$(VIEW_LIBS_slow)" INPUT_DB=$(R2S)/final.odb \
	SPEF_FILE=$(R2S)/final.spef SDC_FILE=$(SECTOR_SDC) CORNER=slow OUT_FILE=$@ \
	$(call pnr,flow/rev2_sector_insertion.tcl,$(R2S)/logs/clock_insertion.log)

# ============================================================================
# Top layout
# ============================================================================

# The top is laid out on the routed sector's abstract and views.
REV2_TOP_NETLIST ?= $(REV2_TOP)/synth.v
REV2_TOP_OUT     ?= $(REV2_TOP)
R2T              := $(REV2_TOP_OUT)
REV2_TOP_SYNTH   := $(filter $(REV2_TOP)/synth.v,$(REV2_TOP_NETLIST))

REV2_SETTINGS_TOP := flow/settings/rev2/mtp_top.tcl
REV2_SECTOR_VIEWS  = $(R2S)/mtp_sector.lef $(R2S)/mtp_sector_slow.lib $(R2S)/mtp_sector_fast.lib
REV2_TOP_LAYOUT_ENV = $(TOP_ENV) OUT_DIR=$(R2T) \
                      LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(R2S)/mtp_sector.lef"
REV2_TOP_PNR_ENV    = $(REV2_TOP_LAYOUT_ENV) PLATFORM_DIR=$(PLATFORM) \
                      LIB_FILES="$(LIB_SLOW) $(SRAM_LIB_SLOW) $(R2S)/mtp_sector_slow.lib" \
                      FAST_LIB_FILES="$(LIB_FAST) $(SRAM_LIB_FAST) $(R2S)/mtp_sector_fast.lib" \
                      REV2_SETTINGS=$(REV2_SETTINGS_TOP) VIEWS_TCL=flow/top_views.tcl
REV2_TOP_INPUTS     = flow/top_views.tcl $(wildcard flow/settings/mtp_top.*.tcl) $(TOP_SDCS)
REV2_TOP_OWN_INPUTS = $(REV2_TOP_INPUTS) $(REV2_SETTINGS_TOP) flow/rev2_stage_report.tcl

rev2-top-floorplan: $(R2T)/1_floorplan.odb
rev2-top-place:     $(R2T)/4_place.odb
rev2-top-gates:     $(R2T)/4_gates.odb
rev2-top-cts:       $(R2T)/5_cts.odb
rev2-top-groute:    $(R2T)/6_groute.odb
rev2-top-route:     $(R2T)/7_route.odb
rev2-top-eco:       $(R2T)/8_eco.odb
rev2-top-spares:    $(R2T)/9_spares.odb
rev2-top-final:     $(R2T)/final.def
rev2-top:           $(R2T)/final.gds $(R2T)/check.pass
.PHONY: rev2-top-floorplan rev2-top-place rev2-top-gates rev2-top-cts rev2-top-groute rev2-top-route \
        rev2-top-eco rev2-top-spares rev2-top-final rev2-top

# --------------------------------------------------- floorplan, scan, grid
# As in the sector, the pins are release 1.3's.
REV2_TOP_PINS := $(ECO2_TOP)/final.def

$(R2T)/1_floorplan.md5: $(REV2_TOP_SYNTH) $(REV2_TOP_PINS) $(R2S)/mtp_sector.lef FORCE
	$(call stamp,$(REV2_TOP_NETLIST) $(REV2_TOP_PINS) $(R2S)/mtp_sector.lef flow/views.tcl \
	        flow/settings/mtp_top.floorplan.tcl flow/top_floorplan.tcl flow/rev2_floorplan.tcl $(TOP_SDCS))

$(R2T)/1_floorplan.odb: $(R2T)/1_floorplan.md5
	@mkdir -p $(R2T)/logs
	$(REV2_TOP_LAYOUT_ENV) NETLIST=$(REV2_TOP_NETLIST) BASE_STAGE=flow/top_floorplan.tcl \
	PIN_DEF=$(REV2_TOP_PINS) \
	$(call pnr,flow/rev2_floorplan.tcl,$(R2T)/logs/1_floorplan.log)

$(R2T)/2_scan.md5: $(R2T)/1_floorplan.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_top.scan.tcl flow/top_scan.tcl flow/top_clock_root.tcl)

$(R2T)/2_scan.odb: $(R2T)/2_scan.md5
	$(REV2_TOP_LAYOUT_ENV) INPUT_DB=$(R2T)/1_floorplan.odb \
	$(call pnr,flow/top_scan.tcl,$(R2T)/logs/2_scan.log)

$(R2T)/3_pdn.md5: $(R2T)/2_scan.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_top.pdn.tcl flow/top_pdn.tcl)

$(R2T)/3_pdn.odb: $(R2T)/3_pdn.md5
	$(REV2_TOP_LAYOUT_ENV) INPUT_DB=$(R2T)/2_scan.odb \
	$(call pnr,flow/top_pdn.tcl,$(R2T)/logs/3_pdn.log)

# ---------------------------------------------------------------- placement
$(R2T)/4_place.md5: $(R2T)/3_pdn.odb $(REV2_SECTOR_VIEWS) FORCE
	$(call stamp,$^ $(REV2_TOP_INPUTS) flow/top_place.tcl flow/top_clock_root.tcl)

$(R2T)/4_place.odb: $(R2T)/4_place.md5
	$(REV2_TOP_PNR_ENV) INPUT_DB=$(R2T)/3_pdn.odb \
	$(call pnr,flow/top_place.tcl,$(R2T)/logs/4_place.log)

# ------------------------------------------------------- gates, clock tree
$(R2T)/4_gates.md5: $(R2T)/4_place.odb FORCE
	$(call stamp,$^ flow/rev2_clock_gates.tcl $(REV2_TOP_OWN_INPUTS))

$(R2T)/4_gates.odb: $(R2T)/4_gates.md5
	$(REV2_TOP_PNR_ENV) INPUT_DB=$(R2T)/4_place.odb \
	$(call pnr,flow/rev2_clock_gates.tcl,$(R2T)/logs/4_gates.log)

$(R2T)/5_cts.md5: $(R2T)/4_gates.odb FORCE
	$(call stamp,$^ flow/rev2_top_cts.tcl flow/rev2_spare_points.tcl flow/settings/spares.tcl \
	        flow/settings/spares_top.tcl $(REV2_TOP_OWN_INPUTS))

$(R2T)/5_cts.odb: $(R2T)/5_cts.md5
	$(REV2_TOP_PNR_ENV) INPUT_DB=$(R2T)/4_gates.odb SPARE_SETTINGS=flow/settings/spares_top.tcl \
	$(call pnr,flow/rev2_top_cts.tcl,$(R2T)/logs/5_cts.log)

# ------------------------------------------------------------------ routes
$(R2T)/6_groute.md5: $(R2T)/5_cts.odb FORCE
	$(call stamp,$^ flow/top_global_route.tcl flow/rev2_global_route.tcl $(REV2_TOP_OWN_INPUTS))

$(R2T)/6_groute.odb: $(R2T)/6_groute.md5
	$(REV2_TOP_PNR_ENV) INPUT_DB=$(R2T)/5_cts.odb BASE_STAGE=flow/top_global_route.tcl \
	$(call pnr,flow/rev2_global_route.tcl,$(R2T)/logs/6_groute.log)

$(R2T)/7_route.md5: $(R2T)/6_groute.odb FORCE
	$(call stamp,$^ flow/top_detail_route.tcl $(REV2_TOP_INPUTS))

$(R2T)/7_route.odb: $(R2T)/7_route.md5
	$(REV2_TOP_PNR_ENV) INPUT_DB=$(R2T)/6_groute.odb GUIDE_FILE=$(R2T)/6_groute.guide \
	$(call pnr,flow/top_detail_route.tcl,$(R2T)/logs/7_route.log)

# The repair on extracted wires, then each sector pin trimmed to the
# sector's own insertion ahead of the top's registers
$(R2T)/8_eco.md5: $(R2T)/7_route.odb $(R2S)/clock_insertion.txt FORCE
	$(call stamp,$^ flow/top_eco.tcl flow/rev2_top_eco.tcl $(REV2_TOP_OWN_INPUTS))

$(R2T)/8_eco.odb: $(R2T)/8_eco.md5
	$(REV2_TOP_PNR_ENV) INPUT_DB=$(R2T)/7_route.odb BASE_STAGE=flow/top_eco.tcl \
	SECTOR_INSERTION=$(R2S)/clock_insertion.txt \
	$(call pnr,flow/rev2_top_eco.tcl,$(R2T)/logs/8_eco.log)

# ---------------------------------------------------------- spares, final
$(R2T)/9_spares.md5: $(R2T)/8_eco.odb FORCE
	$(call stamp,$^ $(SPARE_INPUTS) flow/settings/spares_top.tcl $(REV2_TOP_INPUTS))

$(R2T)/9_spares.odb: $(R2T)/9_spares.md5
	$(REV2_TOP_PNR_ENV) INPUT_DB=$(R2T)/8_eco.odb SPARE_SETTINGS=flow/settings/spares_top.tcl \
	$(call pnr,flow/spares.tcl,$(R2T)/logs/9_spares.log)

$(R2T)/final.md5: $(R2T)/9_spares.odb FORCE
	$(call stamp,$^ flow/top_final.tcl $(REV2_TOP_INPUTS))

$(R2T)/final.def: $(R2T)/final.md5
	$(REV2_TOP_PNR_ENV) INPUT_DB=$(R2T)/9_spares.odb \
	$(call pnr,flow/top_final.tcl,$(R2T)/logs/final.log)

$(R2T)/final.v $(R2T)/final.odb $(R2T)/final.spef: $(R2T)/final.def

# The sector's cell in the top's stream is replaced by the sector's own GDS.
$(R2T)/final.gds: $(R2T)/final.def $(R2S)/final.gds $(R2S)/mtp_sector.lef flow/top_merge_gds.py
	klayout -zz -r flow/top_merge_gds.py -rd def_file=$(R2T)/final.def -rd gds_file=$@ \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(R2S)/mtp_sector.lef" \
	    -rd cell_gds="$(CELL_GDS) $(SRAM_GDS)" -rd sector_gds=$(R2S)/final.gds \
	    -rd layer_map=$(PLATFORM)/sg13g2.map > $(R2T)/logs/merge_gds.log 2>&1 || \
	    { tail -5 $(R2T)/logs/merge_gds.log; rm -f $@; exit 1; }

# ============================================================================
# Clock tree report
# ============================================================================

# Each level's tree in release 2.0 and in release 1.3, measured on the
# final database and parasitics, one corner a session. Release 1.3's top
# is release 1.2's layout with release 1.3's sector views.
REV2_CLOCKS ?= $(R2T)/clock_report
REV2_CLOCK_CORNERS := slow typ fast

REV2_CLOCK_OLD_SECTOR := $(ECO2_SECTOR)/final.odb $(ECO2_SECTOR)/final.spef
REV2_CLOCK_OLD_TOP    := $(SPARE_TOP)/final.odb $(SPARE_TOP)/final.spef
REV2_CLOCK_LEFS_SECTOR = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# $(call clock_measure,DESIGN,DB SPEF,LEFS,LIBS,SDC,CORNER,OUT)
clock_measure = DESIGN=$(1) INPUT_DB=$(word 1,$(2)) SPEF_FILE=$(word 2,$(2)) LEF_FILES="$(3)" LIB_FILES="$(4)" \
    SDC_FILE=$(5) CORNER=$(6) OUT_FILE=$(7) GATE_MASTER=sg13g2_slgcp_1 THREADS=$(THREADS) \
    $(call pnr,flow/rev2_clock_report.tcl,$(7:.tsv=.log))

rev2-clock-report: $(R2S)/final.def $(R2T)/final.def flow/rev2_clock_report.tcl flow/rev2_clock_report.py
	@mkdir -p $(REV2_CLOCKS)
	@for corner in $(REV2_CLOCK_CORNERS); do \
	    case $$corner in slow) libs="$(VIEW_LIBS_slow)";; typ) libs="$(VIEW_LIBS_typ)";; fast) libs="$(VIEW_LIBS_fast)";; esac; \
	    $(call clock_measure,mtp_sector,$(REV2_CLOCK_OLD_SECTOR),$(REV2_CLOCK_LEFS_SECTOR),$$libs,$(SECTOR_SDC),$$corner,$(REV2_CLOCKS)/mtp_sector_1.3_$$corner.tsv) || exit 1; \
	    $(call clock_measure,mtp_sector,$(R2S)/final.odb $(R2S)/final.spef,$(REV2_CLOCK_LEFS_SECTOR),$$libs,$(SECTOR_SDC),$$corner,$(REV2_CLOCKS)/mtp_sector_2.0_$$corner.tsv) || exit 1; \
	    $(call clock_measure,mtp_top,$(REV2_CLOCK_OLD_TOP),$(REV2_CLOCK_LEFS_SECTOR) $(ECO2_SECTOR)/mtp_sector.lef,$$libs $(ECO2_SECTOR)/mtp_sector_$$corner.lib,$(TOP_SDC),$$corner,$(REV2_CLOCKS)/mtp_top_1.3_$$corner.tsv) || exit 1; \
	    $(call clock_measure,mtp_top,$(R2T)/final.odb $(R2T)/final.spef,$(REV2_CLOCK_LEFS_SECTOR) $(R2S)/mtp_sector.lef,$$libs $(R2S)/mtp_sector_$$corner.lib,$(TOP_SDC),$$corner,$(REV2_CLOCKS)/mtp_top_2.0_$$corner.tsv) || exit 1; \
	done
	python3 flow/rev2_clock_report.py --out $(REV2_CLOCKS)/clock_report.txt --corners $(REV2_CLOCK_CORNERS) \
	    $(foreach level,mtp_sector mtp_top,--level $(level) $(foreach release,1.3 2.0,$(foreach corner,$(REV2_CLOCK_CORNERS),$(REV2_CLOCKS)/$(level)_$(release)_$(corner).tsv)))
.PHONY: rev2-clock-report

# ============================================================================
# Checks
# ============================================================================

# Each final level against its guard (slack at both corners, slew,
# capacitance and fanout, scan_en tree) on its own parasitics, the leaves
# nearest its spare grid points, and release 1.3's outline and pins.
REV2_CHECK_INPUTS := flow/rev2_check.tcl flow/rev2_spare_points.tcl flow/rev2_stage_report.tcl flow/rev2_frozen.py

# $(call rev2_check,ENV,DB,SPEF,SPARE_SETTINGS,LABEL,PARTS,LOG)
rev2_check = $(1) INPUT_DB=$(2) SPEF_FILE=$(3) SPARE_SETTINGS=$(4) CHECK_LABEL=$(5) CHECK_PARTS="$(6)" \
             $(call pnr,flow/rev2_check.tcl,$(7))

rev2-sector-check: $(R2S)/check.pass
rev2-top-check:    $(R2T)/check.pass
.PHONY: rev2-sector-check rev2-top-check

$(R2S)/check.pass: $(R2S)/final.def $(REV2_CHECK_INPUTS) $(REV2_SETTINGS_SECTOR)
	@rm -f $@
	$(call rev2_check,$(REV2_SECTOR_BACK_ENV),$(R2S)/final.odb,$(R2S)/final.spef,flow/settings/spares_sector.tcl,final,leaves guard,$(R2S)/logs/check.log)
	python3 flow/rev2_frozen.py --level mtp_sector --start $(REV2_SECTOR_PINS) --def $(R2S)/final.def
	@touch $@

$(R2T)/check.pass: $(R2T)/final.def $(REV2_CHECK_INPUTS) $(REV2_SETTINGS_TOP)
	@rm -f $@
	$(call rev2_check,$(REV2_TOP_PNR_ENV),$(R2T)/final.odb,$(R2T)/final.spef,flow/settings/spares_top.tcl,final,leaves guard,$(R2T)/logs/check.log)
	python3 flow/rev2_frozen.py --level mtp_top --start $(REV2_TOP_PINS) --def $(R2T)/final.def
	@touch $@

# ------------------------------------------------------------- bad cases
# Each check must fail on its own bad input with its own message: the
# spare leaves on release 1.3's sector, whose tree fills its leaves; the
# guard on the sector before its tree, whose clock net drives every
# register; the frozen pins on the sector against release 1.3's top; the
# clock report on a missing parasitics file and on an empty measurement;
# the sector's insertion on a missing parasitics file; the top's sector
# trim on an insertion file without the figure, on an insertion of 3 ns,
# which every pin already passes, and on one of 0.5 ns, which four
# rounds of trim cannot reach.
REV2_BAD := $(REV2_SECTOR_OUT)/tests

# $(call trim_case,NAME,INSERTION_FILE) runs the top's repair and trim into a folder of its own
trim_case = $(REV2_TOP_PNR_ENV) OUT_DIR=$(REV2_BAD)/$(1) INPUT_DB=$(R2T)/7_route.odb BASE_STAGE=flow/top_eco.tcl \
    SECTOR_INSERTION=$(2) $(call pnr,flow/rev2_top_eco.tcl,$(REV2_BAD)/$(1).log)

rev2-check-bad: $(R2S)/4_gates.odb $(R2S)/final.def $(R2T)/7_route.odb $(REV2_CHECK_INPUTS) flow/rev2_clock_report.tcl \
                flow/rev2_clock_report.py flow/rev2_sector_insertion.tcl flow/rev2_top_eco.tcl
	@mkdir -p $(REV2_BAD)
	@if $(call rev2_check,$(REV2_SECTOR_BACK_ENV) OUT_DIR=$(REV2_BAD),$(ECO2_SECTOR)/final.odb,,flow/settings/spares_sector.tcl,leaves_bad,leaves,$(REV2_BAD)/leaves_bad.log) \
	    2> $(REV2_BAD)/leaves_bad.err; then echo "spare leaves passed release 1.3's full leaves"; exit 1; fi
	@grep -h '^spare leaves: FAIL' $(REV2_BAD)/leaves_bad.log
	@if $(call rev2_check,$(REV2_SECTOR_BACK_ENV) OUT_DIR=$(REV2_BAD),$(R2S)/4_gates.odb,,flow/settings/spares_sector.tcl,guard_bad,guard,$(REV2_BAD)/guard_bad.log) \
	    2> $(REV2_BAD)/guard_bad.err; then echo "the guard passed the sector without a tree"; exit 1; fi
	@grep -h -o 'guard_bad: .*fanout violations.*' $(REV2_BAD)/guard_bad.log | cut -c1-160
	@if python3 flow/rev2_frozen.py --level mtp_sector --start $(ECO2_TOP)/final.def --def $(R2S)/final.def \
	    > $(REV2_BAD)/frozen_bad.log; then echo "the frozen check passed the sector against the top"; exit 1; fi
	@grep -h '^frozen: FAIL' $(REV2_BAD)/frozen_bad.log
	@if $(call clock_measure,mtp_sector,$(R2S)/final.odb $(REV2_BAD)/missing.spef,$(REV2_CLOCK_LEFS_SECTOR),$(VIEW_LIBS_slow),$(SECTOR_SDC),slow,$(REV2_BAD)/clock_bad.tsv) \
	    2> $(REV2_BAD)/clock_bad.err; then echo "the clock report ran without parasitics"; exit 1; fi
	@grep -h '^clock report: cannot run' $(REV2_BAD)/clock_bad.log
	@: > $(REV2_BAD)/clock_empty.tsv
	@if python3 flow/rev2_clock_report.py --out $(REV2_BAD)/clock_empty.txt --corners slow fast --level mtp_sector \
	    $(REV2_BAD)/clock_empty.tsv $(REV2_BAD)/clock_empty.tsv $(REV2_BAD)/clock_empty.tsv $(REV2_BAD)/clock_empty.tsv \
	    2> $(REV2_BAD)/clock_empty.err; then echo "the clock report passed an empty measurement"; exit 1; fi
	@cat $(REV2_BAD)/clock_empty.err
	@if LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" LIB_FILES="$(VIEW_LIBS_slow)" INPUT_DB=$(R2S)/final.odb \
	    SPEF_FILE=$(REV2_BAD)/missing.spef SDC_FILE=$(SECTOR_SDC) CORNER=slow OUT_FILE=$(REV2_BAD)/insertion_bad.txt \
	    $(call pnr,flow/rev2_sector_insertion.tcl,$(REV2_BAD)/insertion_bad.log) 2> $(REV2_BAD)/insertion_bad.err; then \
	    echo "the sector insertion ran without parasitics"; exit 1; fi
	@grep -h '^sector insertion: cannot run' $(REV2_BAD)/insertion_bad.log
	@mkdir -p $(REV2_BAD)/trim_empty $(REV2_BAD)/trim_late $(REV2_BAD)/trim_short
	@echo "corner                 slow" > $(REV2_BAD)/trim_empty.txt
	@if $(call trim_case,trim_empty,$(REV2_BAD)/trim_empty.txt) 2> $(REV2_BAD)/trim_empty.err; then \
	    echo "the sector trim ran without an insertion"; exit 1; fi
	@grep -h -o 'sector trim: .* gives no insertion_ns' $(REV2_BAD)/trim_empty.log | head -1
	@printf 'corner                 slow\ninsertion_ns           3.0000\n' > $(REV2_BAD)/trim_late.txt
	@if $(call trim_case,trim_late,$(REV2_BAD)/trim_late.txt) 2> $(REV2_BAD)/trim_late.err; then \
	    echo "the sector trim passed pins later than its aim"; exit 1; fi
	@grep -h -o 'sector trim: .* no trim takes a pin back' $(REV2_BAD)/trim_late.log | head -1
	@printf 'corner                 slow\ninsertion_ns           0.5000\n' > $(REV2_BAD)/trim_short.txt
	@if $(call trim_case,trim_short,$(REV2_BAD)/trim_short.txt) 2> $(REV2_BAD)/trim_short.err; then \
	    echo "the sector trim passed pins that four rounds left short of its aim"; exit 1; fi
	@grep -h -o 'eco: u_sector.* ns before the mean arrival, outside 0.500 +/- 0.10 ns' $(REV2_BAD)/trim_short.log | head -1 | cut -c1-160
	@echo "rev2 checks fail on each bad input as they should"
.PHONY: rev2-check-bad


# ============================================================================
# Pictures
# ============================================================================

# Both routed levels of release 2.0, generated by flow/picture.tcl from the
# final DEFs and committed
rev2-pictures: doc/mtp_sector_rev2_layout.png doc/mtp_top_rev2_layout.png
.PHONY: rev2-pictures

doc/mtp_sector_rev2_layout.png: $(REV2_SECTOR)/final.def flow/picture.tcl
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF_FILE=$(REV2_SECTOR)/final.def \
	IMAGE_FILE=$@ IMAGE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(REV2_SECTOR)/logs/picture.log 2>&1

doc/mtp_top_rev2_layout.png: $(REV2_TOP)/final.def $(REV2_SECTOR)/mtp_sector.lef flow/picture.tcl
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(REV2_SECTOR)/mtp_sector.lef" DEF_FILE=$(REV2_TOP)/final.def \
	IMAGE_FILE=$@ IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(REV2_TOP)/logs/picture.log 2>&1
