# ============================================================================
# speed.mk   release 4.0 speed grade synthesis and sector layout
# ============================================================================

SPEED         := build/speed
SPEED_SECTOR  := $(SPEED)/mtp_sector
SPEED_TOP     := $(SPEED)/mtp_top

# Release 1.3's RTL and bench: change 1's and change 2's patches, the top's
# repair, then the bench patch of the speed grade, each applied exactly to
# a copy of rtl/ and tb/. The bench patch touches tb/ alone, which
# speed-src checks.
SPEED_BENCH_PATCH  := eco/speed_bench.patch
SPEED_SRC          := $(SPEED)/src
SPEED_SECTOR_FILES  = $(patsubst rtl/%,$(SPEED_SRC)/rtl/%,$(SECTOR_FILES))
SPEED_TOP_FILES     = $(patsubst rtl/%,$(SPEED_SRC)/rtl/%,$(TOP_FILES))

speed-src: $(SPEED_SRC)/applied
.PHONY: speed-src

$(SPEED)/src.md5: STAMP_WORDS = $(ECO_PATCH) $(ECO2_PATCH) $(REPAIR_PATCH) $(SPEED_BENCH_PATCH)
$(SPEED)/src.md5: $(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*)) $(ECO_PATCH) $(ECO2_PATCH) $(REPAIR_PATCH) $(SPEED_BENCH_PATCH) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(SPEED_SRC)/applied: $(SPEED)/src.md5
	@files=$$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(SPEED_BENCH_PATCH)); \
	test -n "$$files" || { echo "speed: $(SPEED_BENCH_PATCH) names no file"; exit 1; }; \
	for file in $$files; do \
	    case $$file in tb/*) ;; *) echo "speed: $(SPEED_BENCH_PATCH) changes $$file outside tb/"; exit 1;; esac; \
	done
	@$(call apply_patch,$(ECO_PATCH),$(SPEED_SRC),$(SPEED)/patch1.log)
	@$(call apply_next,$(ECO2_PATCH),$(SPEED_SRC),$(SPEED)/patch2.log)
	@$(call repair_apply,$(SPEED_SRC),$(SPEED)/patch_repair.log)
	@$(call apply_next,$(SPEED_BENCH_PATCH),$(SPEED_SRC),$(SPEED)/patch3.log)
	@touch $@

# ------------------------------------------------------------------ bench
# Release 1.3's runs at the speed grade's period, and a lane queue filled
# from the ports
SPEED_BENCH_RUNS := $(ECO2_BENCH_RUNS) full_queue
SPEED_PERIOD     := 7.5606

speed-bench: $(SPEED_SRC)/applied
	$(MAKE) --no-print-directory -C $(SPEED_SRC) -f tb/bench.mk bench CORE_PERIOD=$(SPEED_PERIOD) \
	    BENCH_DIR=$(abspath $(SPEED))/bench BENCH_RUNS="$(SPEED_BENCH_RUNS)"

speed-bench-four-state: $(SPEED_SRC)/applied
	$(MAKE) --no-print-directory -C $(SPEED_SRC) -f tb/bench.mk -f $(abspath tools/four_state_sim.mk) bench-four-state \
	    CORE_PERIOD=$(SPEED_PERIOD) FOUR_STATE_DIR=$(abspath $(SPEED))/bench/four_state BENCH_RUNS="$(SPEED_BENCH_RUNS)"
.PHONY: speed-bench speed-bench-four-state

# Two broken copies of the sources must fail full_queue in the four-state
# simulator, each on its own lines:
#   held   the FULL counters keep their value at a full event, so no
#          sector shows its lane-1 discards
#   clear  a FULL counter is cleared by a write to any other control
#          register, so the FULL1 read after the other counters' clears
#          finds 0 in every sector
SPEED_BENCH_BAD := $(SPEED)/bench_bad
SPEED_FULL_CONTROL = $(SPEED_BENCH_BAD)/$(1)/rtl/mtp_control_port.sv

# $(call speed_full_copy,CASE,SED,CHANGED) copies the sources, applies SED
# to the control port and fails unless exactly one line now reads CHANGED
speed_full_copy = rm -rf $(SPEED_BENCH_BAD)/$(1); mkdir -p $(SPEED_BENCH_BAD)/$(1); \
    cp -r $(SPEED_SRC)/rtl $(SPEED_SRC)/tb $(SPEED_BENCH_BAD)/$(1)/; \
    sed -i $(2) $(call SPEED_FULL_CONTROL,$(1)); \
    [ $$(grep -c -F $(3) $(call SPEED_FULL_CONTROL,$(1))) -eq 1 ] || \
        { echo "speed: the $(1) copy of the control port was not made"; exit 1; }

# $(call speed_full_run,CASE) runs full_queue on the copy and leaves its
# log in $$log. It fails when the run passes or did not run at the period.
speed_full_run = log=$(SPEED_BENCH_BAD)/$(1)/four_state/full_queue.log; rm -f $$log; \
    if $(MAKE) --no-print-directory -C $(SPEED_BENCH_BAD)/$(1) -f tb/bench.mk -f $(abspath tools/four_state_sim.mk) \
           bench-four-state CORE_PERIOD=$(SPEED_PERIOD) FOUR_STATE_DIR=$(abspath $(SPEED_BENCH_BAD))/$(1)/four_state \
           BENCH_RUNS=full_queue > $(SPEED_BENCH_BAD)/$(1)/bench.log 2>&1; then \
        cat $(SPEED_BENCH_BAD)/$(1)/bench.log; echo "speed: full_queue passed the $(1) copy"; exit 1; \
    fi; \
    grep -q 'core period $(SPEED_PERIOD) ns' $$log && grep -q '^BENCH FAIL' $$log || \
        { tail -5 $(SPEED_BENCH_BAD)/$(1)/bench.log; echo "speed: full_queue on the $(1) copy did not run to BENCH FAIL at $(SPEED_PERIOD) ns"; exit 1; }

speed-bench-full-bad: $(SPEED_SRC)/applied
	@$(call speed_full_copy,held,'s/full_counter\[l\] <= full_increment;/full_counter[l] <= full_counter[l];/',\
	    'full_counter[l] <= full_counter[l];')
	@$(call speed_full_run,held); \
	for sector in 0 1 2 3; do \
	    grep -h "ERROR no full-queue discard in sector $$sector lane 1" $$log || \
	        { echo "speed: full_queue on the held copy passed FULL1 of sector $$sector"; exit 1; }; \
	done
	@$(call speed_full_copy,clear,"s/full_clear     = register_write \&\& register_index ==/full_clear     = register_write \&\& register_index !=/",\
	    'full_clear     = register_write && register_index !=')
	@$(call speed_full_run,clear); \
	for register in 1013 3013 5013 7013; do \
	    grep -h -m 1 "ERROR register $$register read 00000000, model" $$log || \
	        { echo "speed: full_queue on the clear copy passed register $$register"; exit 1; }; \
	done; \
	! grep -q 'ERROR no full-queue discard' $$log || \
	    { echo "speed: full_queue on the clear copy lost discards as well"; exit 1; }
	@echo "speed: full_queue fails on both broken copies of the FULL counters"
.PHONY: speed-bench-full-bad

SPEED_SECTOR_SDC   := constraints/mtp_sector_speed.func.sdc
SPEED_TOP_SDC      := constraints/mtp_top_speed.func.sdc
SPEED_SECTOR_SDCS  := $(SPEED_SECTOR_SDC) constraints/mtp_sector_speed.common.sdc
SPEED_TOP_SDCS     := $(SPEED_TOP_SDC) constraints/mtp_top.common.sdc

# ---------------------------------------------------------------- synthesis
speed-synth: $(SPEED_SECTOR)/synth.v $(SPEED_TOP)/synth.v
.PHONY: speed-synth

$(SPEED_SECTOR)/synth.md5: STAMP_WORDS = $(SECTOR_FILES) $(THREADS)
$(SPEED_SECTOR)/synth.md5: $(SPEED_SRC)/applied $(SPEED_SECTOR_SDCS) tools/synth.tcl FORCE
	$(call stamp,$(SPEED_SECTOR_FILES) $(SPEED_SECTOR_SDCS) tools/synth.tcl)

$(SPEED_SECTOR)/synth.v: $(SPEED_SECTOR)/synth.md5
	@mkdir -p $(SPEED_SECTOR)/logs
	rm -rf $(SPEED_SECTOR)/stages
	$(SYNTH_ENV) DESIGN=mtp_sector OUT_DIR=$(SPEED_SECTOR) BLACKBOXES="" \
	RTL_FILES="$(SPEED_SECTOR_FILES)" SDC_FILE=$(SPEED_SECTOR_SDC) \
	$(call synthesize,$(SPEED_SECTOR)/logs/synth.log)

$(SPEED_TOP)/synth.md5: STAMP_WORDS = $(TOP_FILES) $(THREADS)
$(SPEED_TOP)/synth.md5: $(SPEED_SRC)/applied $(SPEED_TOP_SDCS) tools/synth.tcl FORCE
	$(call stamp,$(SPEED_TOP_FILES) $(SPEED_TOP_SDCS) tools/synth.tcl)

$(SPEED_TOP)/synth.v: $(SPEED_TOP)/synth.md5
	@mkdir -p $(SPEED_TOP)/logs
	rm -rf $(SPEED_TOP)/stages
	$(SYNTH_ENV) DESIGN=mtp_top OUT_DIR=$(SPEED_TOP) BLACKBOXES=mtp_sector \
	RTL_FILES="$(SPEED_TOP_FILES)" SDC_FILE=$(SPEED_TOP_SDC) \
	$(call synthesize,$(SPEED_TOP)/logs/synth.log)

# ============================================================================
# Sector layout
# ============================================================================

# Release 1.3's floorplan, pins, banks and grid on the new synthesis, with
# the speed grade's constraints and settings
SPS                   := $(SPEED_SECTOR)
SPEED_SECTOR_PINS     := $(ECO2_SECTOR)/final.def
SPEED_SETTINGS_SECTOR := flow/settings/speed/mtp_sector.tcl
SPEED_SCAN_SECTOR     := flow/settings/speed/mtp_sector.scan.tcl
SPEED_REGIONS_SECTOR  := flow/settings/speed/mtp_sector.regions.tcl
SPEED_SECTOR_ENV       = $(SECTOR_ENV) OUT_DIR=$(SPS) SDC_FILE=$(SPEED_SECTOR_SDC) \
                         REV2_SETTINGS=$(SPEED_SETTINGS_SECTOR)
SPEED_SECTOR_BACK_ENV  = $(SECTOR_BACK_ENV) OUT_DIR=$(SPS) SDC_FILE=$(SPEED_SECTOR_SDC) \
                         REV2_SETTINGS=$(SPEED_SETTINGS_SECTOR) VIEWS_TCL=flow/corner_views.tcl
SPEED_SECTOR_INPUTS    = flow/corner_views.tcl $(wildcard flow/settings/mtp_sector.*.tcl) $(SPEED_SECTOR_SDCS) \
                         $(SPEED_SETTINGS_SECTOR) flow/rev2_stage_report.tcl

speed-sector-floorplan: $(SPS)/1_floorplan.odb
speed-sector-place:     $(SPS)/4_place.odb $(SPS)/4_place_timing.rpt
speed-sector-cts:       $(SPS)/5_cts.odb
speed-sector-groute:    $(SPS)/6_groute.odb
speed-sector-route:     $(SPS)/7_route.odb
speed-sector-eco:       $(SPS)/8_eco.odb
speed-sector-spares:    $(SPS)/9_spares.odb
speed-sector-final:     $(SPS)/final.def
speed-sector:           $(SPS)/final.gds $(SPS)/mtp_sector.lef $(SPS)/mtp_sector_slow.lib \
                        $(SPS)/mtp_sector_typ.lib $(SPS)/mtp_sector_fast.lib $(SPS)/clock_insertion.txt \
                        $(SPS)/check.pass
.PHONY: speed-sector-floorplan speed-sector-place speed-sector-cts speed-sector-groute \
        speed-sector-route speed-sector-eco speed-sector-spares speed-sector-final speed-sector

# --------------------------------------------------- floorplan, scan, grid
$(SPS)/1_floorplan.md5: $(SPS)/synth.v FORCE
	$(call stamp,$(SPS)/synth.v $(SPEED_SECTOR_PINS) flow/views.tcl flow/settings/mtp_sector.floorplan.tcl \
	        flow/sector_floorplan.tcl flow/rev2_floorplan.tcl $(SPEED_SECTOR_SDCS))

$(SPS)/1_floorplan.odb: $(SPS)/1_floorplan.md5
	@mkdir -p $(SPS)/logs
	$(SPEED_SECTOR_ENV) NETLIST=$(SPS)/synth.v BASE_STAGE=flow/sector_floorplan.tcl \
	PIN_DEF=$(SPEED_SECTOR_PINS) \
	$(call pnr,flow/rev2_floorplan.tcl,$(SPS)/logs/1_floorplan.log)

$(SPS)/2_scan.md5: $(SPS)/1_floorplan.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_sector.scan.tcl flow/scan_swap.tcl)

$(SPS)/2_scan.odb: $(SPS)/2_scan.md5
	$(SPEED_SECTOR_ENV) INPUT_DB=$(SPS)/1_floorplan.odb \
	$(call pnr,flow/scan_swap.tcl,$(SPS)/logs/2_scan.log)

$(SPS)/3_pdn.md5: $(SPS)/2_scan.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_sector.pdn.tcl flow/pdn.tcl)

$(SPS)/3_pdn.odb: $(SPS)/3_pdn.md5
	$(SPEED_SECTOR_ENV) INPUT_DB=$(SPS)/2_scan.odb \
	$(call pnr,flow/pdn.tcl,$(SPS)/logs/3_pdn.log)

# ---------------------------------------------------------------- placement
$(SPS)/4_place.md5: $(SPS)/3_pdn.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_sector.place.tcl flow/settings/mtp_sector.timing.tcl \
	        flow/speed_place.tcl flow/place_regions.tcl $(SPEED_SCAN_SECTOR) $(SPEED_REGIONS_SECTOR) \
	        $(SPEED_SECTOR_SDCS))

$(SPS)/4_place.odb: $(SPS)/4_place.md5
	$(SPEED_SECTOR_ENV) INPUT_DB=$(SPS)/3_pdn.odb SCAN_SETTINGS=$(SPEED_SCAN_SECTOR) \
	REGION_SETTINGS=$(SPEED_REGIONS_SECTOR) \
	$(call pnr,flow/speed_place.tcl,$(SPS)/logs/4_place.log)

$(SPS)/4_place_timing.rpt: $(SPS)/4_place.odb flow/timing.tcl flow/settings/mtp_sector.timing.tcl $(SPEED_SECTOR_SDCS)
	$(SPEED_SECTOR_ENV) INPUT_DB=$(SPS)/4_place.odb STAGE=4_place \
	$(call pnr,flow/timing.tcl,$(SPS)/logs/4_place_timing.log)

# --------------------------------------------------------------- clock tree
$(SPS)/5_cts.md5: $(SPS)/4_place.odb FORCE
	$(call stamp,$^ flow/speed_cts.tcl flow/rev2_spare_points.tcl flow/settings/spares.tcl \
	        flow/settings/spares_sector.tcl $(SPEED_SECTOR_INPUTS))

$(SPS)/5_cts.odb: $(SPS)/5_cts.md5
	$(SPEED_SECTOR_BACK_ENV) INPUT_DB=$(SPS)/4_place.odb SPARE_SETTINGS=flow/settings/spares_sector.tcl \
	$(call pnr,flow/speed_cts.tcl,$(SPS)/logs/5_cts.log)

# ------------------------------------------------------------- global route
$(SPS)/6_groute.md5: $(SPS)/5_cts.odb FORCE
	$(call stamp,$^ flow/global_route.tcl flow/speed_global_route.tcl flow/rev2_spare_points.tcl \
	        flow/settings/spares.tcl flow/settings/spares_sector.tcl $(SPEED_SECTOR_INPUTS))

$(SPS)/6_groute.odb: $(SPS)/6_groute.md5
	$(SPEED_SECTOR_BACK_ENV) INPUT_DB=$(SPS)/5_cts.odb BASE_STAGE=flow/global_route.tcl \
	SPARE_SETTINGS=flow/settings/spares_sector.tcl \
	$(call pnr,flow/speed_global_route.tcl,$(SPS)/logs/6_groute.log)

# ----------------------------------------------------------- detailed route
$(SPS)/7_route.md5: $(SPS)/6_groute.odb FORCE
	$(call stamp,$^ flow/detail_route.tcl $(SPEED_SECTOR_INPUTS))

$(SPS)/7_route.odb: $(SPS)/7_route.md5
	$(SPEED_SECTOR_BACK_ENV) INPUT_DB=$(SPS)/6_groute.odb GUIDE_FILE=$(SPS)/6_groute.guide \
	$(call pnr,flow/detail_route.tcl,$(SPS)/logs/7_route.log)

# ---------------------------------------------------------------------- ECO
$(SPS)/8_eco.md5: $(SPS)/7_route.odb FORCE
	$(call stamp,$^ flow/eco.tcl $(SPEED_SECTOR_INPUTS))

$(SPS)/8_eco.odb: $(SPS)/8_eco.md5
	$(SPEED_SECTOR_BACK_ENV) INPUT_DB=$(SPS)/7_route.odb \
	$(call pnr,flow/eco.tcl,$(SPS)/logs/8_eco.log)

# ------------------------------------------------------------------ spares
$(SPS)/9_spares.md5: $(SPS)/8_eco.odb FORCE
	$(call stamp,$^ $(SPARE_INPUTS) flow/settings/spares_sector.tcl $(SPEED_SECTOR_INPUTS))

$(SPS)/9_spares.odb: $(SPS)/9_spares.md5
	$(SPEED_SECTOR_BACK_ENV) INPUT_DB=$(SPS)/8_eco.odb SPARE_SETTINGS=flow/settings/spares_sector.tcl \
	$(call pnr,flow/spares.tcl,$(SPS)/logs/9_spares.log)

# ------------------------------------------------------------- reroute ECO
$(SPS)/9_reroute.md5: $(SPS)/9_spares.odb FORCE
	$(call stamp,$^ flow/speed_reroute.tcl $(SPEED_SECTOR_INPUTS))

$(SPS)/9_reroute.odb: $(SPS)/9_reroute.md5
	$(SPEED_SECTOR_BACK_ENV) INPUT_DB=$(SPS)/9_spares.odb \
	$(call pnr,flow/speed_reroute.tcl,$(SPS)/logs/9_reroute.log)

# ---------------------------------------------------- fill and final views
$(SPS)/final.md5: $(SPS)/9_reroute.odb FORCE
	$(call stamp,$^ flow/fill.tcl $(SPEED_SECTOR_INPUTS))

$(SPS)/final.def: $(SPS)/final.md5
	$(SPEED_SECTOR_BACK_ENV) INPUT_DB=$(SPS)/9_reroute.odb \
	$(call pnr,flow/fill.tcl,$(SPS)/logs/10_final.log)

$(SPS)/final.odb $(SPS)/final.v $(SPS)/final.spef: $(SPS)/final.def

$(SPS)/final.gds: $(SPS)/final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(SPS)/final.def --out $@ \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --map $(PLATFORM)/sg13g2.map > $(SPS)/logs/gds_merge.log 2>&1 || \
	    { tail -5 $(SPS)/logs/gds_merge.log; rm -f $@; exit 1; }

$(SPS)/mtp_sector.lef: $(SPS)/final.def flow/abstract.tcl
	$(SPEED_SECTOR_ENV) INPUT_DB=$(SPS)/final.odb \
	$(call pnr,flow/abstract.tcl,$(SPS)/logs/abstract.log)

# Each corner's view in a session of its own
$(SPS)/mtp_sector_%.lib: $(SPS)/final.def flow/timing_view.tcl $(SPEED_SECTOR_SDCS)
	$(SPEED_SECTOR_BACK_ENV) INPUT_DB=$(SPS)/final.odb VIEW_CORNER=$* \
	VIEW_LIB_FILES="$(VIEW_LIBS_$*)" SPEF_FILE=$(SPS)/final.spef VIEW_CAP_SCALE=$(VIEW_CAP_SCALE_$*) \
	$(call pnr,flow/timing_view.tcl,$(SPS)/logs/view_$*.log)

$(SPS)/clock_insertion.txt: $(SPS)/final.def flow/rev2_sector_insertion.tcl $(SPEED_SECTOR_SDCS)
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" LIB_FILES="$(VIEW_LIBS_slow)" INPUT_DB=$(SPS)/final.odb \
	SPEF_FILE=$(SPS)/final.spef SDC_FILE=$(SPEED_SECTOR_SDC) CORNER=slow OUT_FILE=$@ \
	$(call pnr,flow/rev2_sector_insertion.tcl,$(SPS)/logs/clock_insertion.log)

# ------------------------------------------------------------------ check
$(SPS)/check.pass: $(SPS)/final.def $(REV2_CHECK_INPUTS) $(SPEED_SETTINGS_SECTOR)
	@rm -f $@
	$(call rev2_check,$(SPEED_SECTOR_BACK_ENV),$(SPS)/final.odb,$(SPS)/final.spef,flow/settings/spares_sector.tcl,final,leaves guard,$(SPS)/logs/check.log)
	python3 flow/rev2_frozen.py --level mtp_sector --start $(SPEED_SECTOR_PINS) --def $(SPS)/final.def
	@touch $@

# ------------------------------------------------------------- path classes
# The worst setup path of each class of start and end registers, with its
# cell and wire delay, at slow on a stage's estimates or on the final
# parasitics. $(call speed_paths,ENV,DB,PARASITICS,SPEF,OUT,LABEL)
speed_paths = $(1) INPUT_DB=$(2) PARASITICS=$(3) SPEF_FILE=$(4) PATH_COUNT=4000 OUT_FILE=$(5).json \
    $(call pnr,flow/speed_paths.tcl,$(5).log) && \
    python3 flow/speed_paths.py --paths $(5).json --label "$(6)" --out $(5).txt

SPEED_PATH_ENV = LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" LIB_FILES="$(VIEW_LIBS_slow)" \
                 PLATFORM_DIR=$(PLATFORM) SIGNAL_LAYER=Metal3 CLOCK_LAYER=Metal4 \
                 THREADS=$(THREADS)

speed-sector-paths-%: $(SPS)/%.odb flow/speed_paths.tcl flow/speed_paths.py
	@mkdir -p $(SPS)/paths
	$(call speed_paths,$(SPEED_PATH_ENV) SDC_FILE=$(SPEED_SECTOR_SDC),$<,$(if $(filter 4_place,$*),placement,global_routing),,$(SPS)/paths/$*,release 4.0 sector $*)

# ============================================================================
# Top layout
# ============================================================================

# Release 1.3's floorplan, pins, column and grid on the new synthesis and
# the release 4.0 sector's views. From placement on, the stages of release
# 3.0 run with this level's settings: DESIGN=speed/mtp_top gives the shared
# stage scripts the settings in flow/settings/speed/.
SPT               := $(SPEED_TOP)
SPEED_TOP_PINS    := $(ECO2_TOP)/final.def
SPEED_TOP_LEFS     = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SPS)/mtp_sector.lef
SPEED_SECTOR_VIEWS = $(SPS)/mtp_sector.lef $(SPS)/mtp_sector_slow.lib $(SPS)/mtp_sector_fast.lib \
                     $(SPS)/clock_insertion.txt
SPEED_TOP_SETTINGS := $(wildcard flow/settings/speed/mtp_top.*.tcl) $(wildcard flow/settings/mtp_top.*.tcl)

SPEED_TOP_ENV      = $(TOP_ENV) OUT_DIR=$(SPT) SDC_FILE=$(SPEED_TOP_SDC) LEF_FILES="$(SPEED_TOP_LEFS)"
SPEED_TOP_PNR_ENV  = $(SPEED_TOP_ENV) DESIGN=speed/mtp_top DESIGN_TOP=mtp_top PLATFORM_DIR=$(PLATFORM) \
                     LIB_FILES="$(LIB_SLOW) $(SRAM_LIB_SLOW) $(SPS)/mtp_sector_slow.lib" \
                     FAST_LIB_FILES="$(LIB_FAST) $(SRAM_LIB_FAST) $(SPS)/mtp_sector_fast.lib" \
                     TOP_SETTINGS=flow/settings/speed/mtp_top.tcl SECTOR_INSERTION=$(SPS)/clock_insertion.txt
SPEED_TOP_INPUTS   = flow/views.tcl flow/top_views.tcl flow/rev2_stage_report.tcl $(SPEED_TOP_SETTINGS) \
                     $(SPEED_TOP_SDCS) $(SPEED_SECTOR_VIEWS)

speed-top-floorplan: $(SPT)/1_floorplan.odb
speed-top-place:     $(SPT)/4_place.odb
speed-top-cts:       $(SPT)/5_cts.odb
speed-top-groute:    $(SPT)/6_groute.odb
speed-top-route:     $(SPT)/7_route.odb
speed-top-eco:       $(SPT)/8_eco.odb
speed-top-spares:    $(SPT)/9_spares.odb
speed-top-final:     $(SPT)/final.def
speed-top:           $(SPT)/final.gds $(SPT)/check.pass
.PHONY: speed-top-floorplan speed-top-place speed-top-cts speed-top-groute speed-top-route \
        speed-top-eco speed-top-spares speed-top-final speed-top

# --------------------------------------------------- floorplan, scan, grid
$(SPT)/1_floorplan.md5: $(SPT)/synth.v $(SPS)/mtp_sector.lef FORCE
	$(call stamp,$(SPT)/synth.v $(SPEED_TOP_PINS) $(SPS)/mtp_sector.lef flow/views.tcl \
	        flow/settings/mtp_top.floorplan.tcl flow/top_floorplan.tcl flow/rev2_floorplan.tcl $(SPEED_TOP_SDCS))

$(SPT)/1_floorplan.odb: $(SPT)/1_floorplan.md5
	@mkdir -p $(SPT)/logs
	$(SPEED_TOP_ENV) NETLIST=$(SPT)/synth.v BASE_STAGE=flow/top_floorplan.tcl PIN_DEF=$(SPEED_TOP_PINS) \
	$(call pnr,flow/rev2_floorplan.tcl,$(SPT)/logs/1_floorplan.log)

$(SPT)/2_scan.md5: $(SPT)/1_floorplan.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_top.scan.tcl flow/top_scan.tcl flow/top_clock_root.tcl)

$(SPT)/2_scan.odb: $(SPT)/2_scan.md5
	$(SPEED_TOP_ENV) INPUT_DB=$(SPT)/1_floorplan.odb \
	$(call pnr,flow/top_scan.tcl,$(SPT)/logs/2_scan.log)

$(SPT)/3_pdn.md5: $(SPT)/2_scan.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_top.pdn.tcl flow/top_pdn.tcl)

$(SPT)/3_pdn.odb: $(SPT)/3_pdn.md5
	$(SPEED_TOP_ENV) INPUT_DB=$(SPT)/2_scan.odb \
	$(call pnr,flow/top_pdn.tcl,$(SPT)/logs/3_pdn.log)

# ---------------------------------------------------------------- placement
# Regions for the merge's first stage and the control path, the top's core
# chains ending on reset registers, then the read registers at the
# readout buffers' pins as in release 3.0
SPEED_REGIONS_TOP := flow/settings/speed/mtp_top.regions.tcl

$(SPT)/4_place.md5: $(SPT)/3_pdn.odb FORCE
	$(call stamp,$^ flow/deep_place.tcl flow/speed_top_place.tcl flow/place_regions.tcl flow/top_clock_root.tcl \
	        $(SPEED_REGIONS_TOP) $(SPEED_TOP_INPUTS))

$(SPT)/4_place.odb: $(SPT)/4_place.md5
	$(SPEED_TOP_PNR_ENV) INPUT_DB=$(SPT)/3_pdn.odb BASE_STAGE=flow/speed_top_place.tcl \
	REGION_SETTINGS=$(SPEED_REGIONS_TOP) \
	$(call pnr,flow/deep_place.tcl,$(SPT)/logs/4_place.log)

# -------------------------------------------------------------- clock tree
$(SPT)/5_cts.md5: $(SPT)/4_place.odb FORCE
	$(call stamp,$^ flow/deep_cts.tcl $(SPEED_TOP_INPUTS))

$(SPT)/5_cts.odb: $(SPT)/5_cts.md5
	$(SPEED_TOP_PNR_ENV) INPUT_DB=$(SPT)/4_place.odb \
	$(call pnr,flow/deep_cts.tcl,$(SPT)/logs/5_cts.log)

# ------------------------------------------------------------------ routes
$(SPT)/6_groute.md5: $(SPT)/5_cts.odb FORCE
	$(call stamp,$^ flow/deep_global_route.tcl flow/top_global_route.tcl $(SPEED_TOP_INPUTS))

$(SPT)/6_groute.odb: $(SPT)/6_groute.md5
	$(SPEED_TOP_PNR_ENV) INPUT_DB=$(SPT)/5_cts.odb BASE_STAGE=flow/top_global_route.tcl \
	$(call pnr,flow/deep_global_route.tcl,$(SPT)/logs/6_groute.log)

$(SPT)/7_route.md5: $(SPT)/6_groute.odb FORCE
	$(call stamp,$^ flow/top_detail_route.tcl $(SPEED_TOP_INPUTS))

$(SPT)/7_route.odb: $(SPT)/7_route.md5
	$(SPEED_TOP_PNR_ENV) INPUT_DB=$(SPT)/6_groute.odb GUIDE_FILE=$(SPT)/6_groute.guide \
	$(call pnr,flow/top_detail_route.tcl,$(SPT)/logs/7_route.log)

# The repair on extracted wires, then the buffers' lead and each sector pin
# trimmed to their offsets, as in release 3.0
$(SPT)/8_eco.md5: $(SPT)/7_route.odb FORCE
	$(call stamp,$^ flow/deep_eco.tcl flow/top_eco.tcl $(SPEED_TOP_INPUTS))

$(SPT)/8_eco.odb: $(SPT)/8_eco.md5
	$(SPEED_TOP_PNR_ENV) INPUT_DB=$(SPT)/7_route.odb BASE_STAGE=flow/top_eco.tcl \
	$(call pnr,flow/deep_eco.tcl,$(SPT)/logs/8_eco.log)

# ---------------------------------------------------------- spares, final
$(SPT)/9_spares.md5: $(SPT)/8_eco.odb FORCE
	$(call stamp,$^ $(SPARE_INPUTS) flow/settings/spares_top.tcl $(SPEED_TOP_INPUTS))

$(SPT)/9_spares.odb: $(SPT)/9_spares.md5
	$(SPEED_TOP_PNR_ENV) INPUT_DB=$(SPT)/8_eco.odb \
	VIEWS_TCL=flow/top_views.tcl SPARE_SETTINGS=flow/settings/spares_top.tcl \
	$(call pnr,flow/spares.tcl,$(SPT)/logs/9_spares.log)

$(SPT)/final.md5: $(SPT)/9_spares.odb FORCE
	$(call stamp,$^ flow/top_final.tcl $(SPEED_TOP_INPUTS))

$(SPT)/final.def: $(SPT)/final.md5
	$(SPEED_TOP_PNR_ENV) INPUT_DB=$(SPT)/9_spares.odb \
	$(call pnr,flow/top_final.tcl,$(SPT)/logs/final.log)

$(SPT)/final.v $(SPT)/final.odb $(SPT)/final.spef: $(SPT)/final.def

# The sector's cell in the top's stream is replaced by the sector's own GDS.
$(SPT)/final.gds: $(SPT)/final.def $(SPS)/final.gds $(SPS)/mtp_sector.lef flow/top_merge_gds.py
	klayout -zz -r flow/top_merge_gds.py -rd def_file=$(SPT)/final.def -rd gds_file=$@ \
	    -rd lef_files="$(SPEED_TOP_LEFS)" -rd cell_gds="$(CELL_GDS) $(SRAM_GDS)" -rd sector_gds=$(SPS)/final.gds \
	    -rd layer_map=$(PLATFORM)/sg13g2.map > $(SPT)/logs/merge_gds.log 2>&1 || \
	    { tail -5 $(SPT)/logs/merge_gds.log; rm -f $@; exit 1; }

# -------------------------------------------------------------------- check
# The final top on its own parasitics: slack at both corners, slew,
# capacitance, fanout and the scan_en tree, the buffers' lead and paths at
# both corners, and release 1.3's pins
SPEED_LEAD_SETTINGS := flow/settings/speed/mtp_top.floorplan.tcl flow/settings/speed/mtp_top.cts.tcl

# $(call speed_lead,CORNER,NETLIST,SPEF[,SETTINGS[,INSERTION]]) as release
# 3.0's lead report, the sector pins judged against the sector's insertion
# on the same kind of parasitics as the top's
speed_lead = CORNER=$(1) NETLIST=$(2) SPEF_FILE=$(3) LIB_FILES="$(SPEED_LIBS_$(1))" SDC_FILE=$(SPEED_TOP_SDC) \
             DESIGN_TOP=mtp_top SECTOR_INSERTION=$(or $(5),$(SPS)/clock_insertion.txt) \
             LEAD_SETTINGS="$(SPEED_LEAD_SETTINGS) $(4)" sta -no_init -no_splash -exit flow/deep_clock_lead.tcl
SPEED_LIBS_slow = $(LIB_SLOW) $(SRAM_LIB_SLOW) $(SPS)/mtp_sector_slow.lib
SPEED_LIBS_fast = $(LIB_FAST) $(SRAM_LIB_FAST) $(SPS)/mtp_sector_fast.lib

$(SPT)/check.pass: $(SPT)/final.def $(DEEP_CHECK_INPUTS) $(SPEED_TOP_SETTINGS)
	@rm -f $@
	$(SPEED_TOP_PNR_ENV) INPUT_DB=$(SPT)/final.odb SPEF_FILE=$(SPT)/final.spef VIEWS_TCL=flow/top_views.tcl \
	REV2_SETTINGS=flow/settings/speed/mtp_top.tcl SPARE_SETTINGS=flow/settings/spares_top.tcl \
	CHECK_LABEL=final CHECK_PARTS=guard $(call pnr,flow/rev2_check.tcl,$(SPT)/logs/check.log)
	@grep -h 'final: guard passed' $(SPT)/logs/check.log
	@$(foreach corner,slow fast,$(call speed_lead,$(corner),$(SPT)/final.v,$(SPT)/final.spef) \
	    > $(SPT)/logs/check_lead_$(corner).log 2>&1 || { cat $(SPT)/logs/check_lead_$(corner).log; exit 1; }; \
	    grep -h '^clock lead: PASS' $(SPT)/logs/check_lead_$(corner).log;)
	python3 flow/rev2_frozen.py --level mtp_top --start $(SPEED_TOP_PINS) --def $(SPT)/final.def
	@touch $@

speed-top-paths-%: $(SPT)/%.odb flow/speed_paths.tcl flow/speed_paths.py
	@mkdir -p $(SPT)/paths
	$(call speed_paths,$(SPEED_PATH_ENV) LEF_FILES="$(SPEED_TOP_LEFS)" LIB_FILES="$(SPEED_LIBS_slow)" \
	    SDC_FILE=$(SPEED_TOP_SDC),$<,$(if $(filter 4_place,$*),placement,global_routing),,$(SPT)/paths/$*,release 4.0 top $*)

# ============================================================================
# Lead report and strict antenna deck
# ============================================================================

# Each memory's lead and the worst setup and hold slack of its read,
# address, data and enable paths at both levels, and the sector clock
# pins at the top, on each level's sign-off netlist and parasitics, one
# corner a session
SPEED_LEAD_RUN        ?= $(SPEED)/signoff/mtp_top
SPEED_SECTOR_LEAD_RUN ?= $(SPEED)/signoff/mtp_sector
SPEED_LEAD_OUT        := $(SPT)/lead_report

# $(call speed_sector_lead,CORNER,NETLIST,SPEF)
speed_sector_lead = CORNER=$(1) NETLIST=$(2) SPEF_FILE=$(3) LIB_FILES="$(VIEW_LIBS_$(1))" SDC_FILE=$(SPEED_SECTOR_SDC) \
    DESIGN_TOP=mtp_sector LEAD_SETTINGS=flow/settings/speed/mtp_sector.lead.tcl \
    sta -no_init -no_splash -exit flow/deep_clock_lead.tcl

speed-lead-report:
	@mkdir -p $(SPEED_LEAD_OUT)
	@LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" LIB_FILES="$(VIEW_LIBS_slow)" INPUT_DB=$(SPS)/final.odb \
	SPEF_FILE=$(SPEED_SECTOR_LEAD_RUN)/parasitics/$(DEEP_SPEF_slow) SDC_FILE=$(SPEED_SECTOR_SDC) CORNER=slow \
	OUT_FILE=$(SPEED_LEAD_OUT)/sector_insertion.txt THREADS=$(THREADS) \
	$(call pnr,flow/rev2_sector_insertion.tcl,$(SPEED_LEAD_OUT)/sector_insertion.log) || \
	    { tail -3 $(SPEED_LEAD_OUT)/sector_insertion.log; exit 1; }
	@grep -h '^insertion_ns' $(SPEED_LEAD_OUT)/sector_insertion.txt | sed 's/^/sector, on its sign-off parasitics: /'
	@$(foreach corner,slow fast,$(call speed_sector_lead,$(corner),$(SPEED_SECTOR_LEAD_RUN)/layout/final.v,$(SPEED_SECTOR_LEAD_RUN)/parasitics/$(DEEP_SPEF_$(corner))) \
	    > $(SPEED_LEAD_OUT)/mtp_sector_$(corner).log 2>&1; status=$$?; grep -v '^Warning 1010' $(SPEED_LEAD_OUT)/mtp_sector_$(corner).log; \
	    [ $$status -eq 0 ] || exit $$status;)
	@$(foreach corner,slow fast,$(call speed_lead,$(corner),$(SPEED_LEAD_RUN)/layout/final.v,$(SPEED_LEAD_RUN)/parasitics/$(DEEP_SPEF_$(corner)),,$(SPEED_LEAD_OUT)/sector_insertion.txt) \
	    > $(SPEED_LEAD_OUT)/mtp_top_$(corner).log 2>&1; status=$$?; grep -v '^Warning 1010' $(SPEED_LEAD_OUT)/mtp_top_$(corner).log; \
	    [ $$status -eq 0 ] || exit $$status;)
.PHONY: speed-lead-report

# The kit's antenna deck with its driver rule made strict, on the top's GDS
speed-antenna-strict: $(SPT)/final.gds
	$(MAKE) --no-print-directory antenna-strict GDS=$(SPT)/final.gds TOP=mtp_top OUT=$(SPEED)/antenna_strict
.PHONY: speed-antenna-strict

# ============================================================================
# Pictures
# ============================================================================

# Both routed levels of release 4.0, generated by flow/picture.tcl from the
# final DEFs and committed
speed-pictures: doc/mtp_sector_speed_layout.png doc/mtp_top_speed_layout.png
.PHONY: speed-pictures

doc/mtp_sector_speed_layout.png: $(SPS)/final.def flow/picture.tcl
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF_FILE=$(SPS)/final.def \
	IMAGE_FILE=$@ IMAGE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(SPS)/logs/picture.log 2>&1

doc/mtp_top_speed_layout.png: $(SPT)/final.def $(SPS)/mtp_sector.lef flow/picture.tcl
	LEF_FILES="$(SPEED_TOP_LEFS)" DEF_FILE=$(SPT)/final.def \
	IMAGE_FILE=$@ IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(SPT)/logs/picture.log 2>&1
