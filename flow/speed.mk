# ============================================================================
# speed.mk   release 4.0 speed grade synthesis and sector layout
# ============================================================================

SPEED         := build/speed
SPEED_SECTOR  := $(SPEED)/mtp_sector
SPEED_TOP     := $(SPEED)/mtp_top

# Release 1.3's RTL and bench, as make patches them for release 1.3
SPEED_SRC          := $(ECO2_SRC)
SPEED_SECTOR_FILES  = $(ECO2_SECTOR_FILES)
SPEED_TOP_FILES     = $(patsubst rtl/%,$(SPEED_SRC)/rtl/%,$(TOP_FILES))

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

# ---------------------------------------------------- fill and final views
$(SPS)/final.md5: $(SPS)/9_spares.odb FORCE
	$(call stamp,$^ flow/fill.tcl $(SPEED_SECTOR_INPUTS))

$(SPS)/final.def: $(SPS)/final.md5
	$(SPEED_SECTOR_BACK_ENV) INPUT_DB=$(SPS)/9_spares.odb \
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
