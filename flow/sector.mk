# ============================================================================
# sector.mk   sector from clock tree to routed GDS and views
# ============================================================================

sector-cts:     $(SECTOR)/5_cts.odb
sector-groute:  $(SECTOR)/6_groute.odb
sector-route:   $(SECTOR)/7_route.odb
sector-eco:     $(SECTOR)/8_eco.odb
sector-final:   $(SECTOR)/final.def
sector-gds:     $(SECTOR)/final.gds
sector-views:   $(SECTOR)/mtp_sector.lef $(SECTOR)/mtp_sector_slow.lib \
                $(SECTOR)/mtp_sector_typ.lib $(SECTOR)/mtp_sector_fast.lib
sector-picture: doc/mtp_sector_layout.png
.PHONY: sector-cts sector-groute sector-route sector-eco sector-final sector-gds \
        sector-views sector-picture

# ------------------------------------------------------------- corner views
LIB_TYP       := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST      := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_TYP  := $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SRAM_LIB_FAST := $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
CELL_GDS      := $(PLATFORM)/gds/sg13g2_stdcell.gds
SRAM_GDS      := $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

SECTOR_BACK_ENV = $(SECTOR_ENV) PLATFORM_DIR=$(PLATFORM) \
                  FAST_LIB_FILES="$(LIB_FAST) $(SRAM_LIB_FAST)"

SECTOR_BACK_INPUTS = flow/corner_views.tcl $(wildcard flow/settings/mtp_sector.*.tcl) $(SECTOR_SDCS)

# --------------------------------------------------------------- clock tree
$(SECTOR)/5_cts.md5: $(SECTOR)/4_place.odb FORCE
	$(call stamp,$^ flow/cts.tcl $(SECTOR_BACK_INPUTS))

$(SECTOR)/5_cts.odb: $(SECTOR)/5_cts.md5
	$(SECTOR_BACK_ENV) INPUT_DB=$(SECTOR)/4_place.odb \
	$(call pnr,flow/cts.tcl,$(SECTOR)/logs/5_cts.log)

# ------------------------------------------------------------- global route
$(SECTOR)/6_groute.md5: $(SECTOR)/5_cts.odb FORCE
	$(call stamp,$^ flow/global_route.tcl $(SECTOR_BACK_INPUTS))

$(SECTOR)/6_groute.odb: $(SECTOR)/6_groute.md5
	$(SECTOR_BACK_ENV) INPUT_DB=$(SECTOR)/5_cts.odb \
	$(call pnr,flow/global_route.tcl,$(SECTOR)/logs/6_groute.log)

# ----------------------------------------------------------- detailed route
$(SECTOR)/7_route.md5: $(SECTOR)/6_groute.odb FORCE
	$(call stamp,$^ flow/detail_route.tcl $(SECTOR_BACK_INPUTS))

$(SECTOR)/7_route.odb: $(SECTOR)/7_route.md5
	$(SECTOR_BACK_ENV) INPUT_DB=$(SECTOR)/6_groute.odb GUIDE_FILE=$(SECTOR)/6_groute.guide \
	$(call pnr,flow/detail_route.tcl,$(SECTOR)/logs/7_route.log)

# ---------------------------------------------------------------------- ECO
$(SECTOR)/8_eco.md5: $(SECTOR)/7_route.odb FORCE
	$(call stamp,$^ flow/eco.tcl $(SECTOR_BACK_INPUTS))

$(SECTOR)/8_eco.odb: $(SECTOR)/8_eco.md5
	$(SECTOR_BACK_ENV) INPUT_DB=$(SECTOR)/7_route.odb \
	$(call pnr,flow/eco.tcl,$(SECTOR)/logs/8_eco.log)

# ---------------------------------------------------- fill and final views
$(SECTOR)/final.md5: $(SECTOR)/8_eco.odb FORCE
	$(call stamp,$^ flow/fill.tcl $(SECTOR_BACK_INPUTS))

$(SECTOR)/final.def: $(SECTOR)/final.md5
	$(SECTOR_BACK_ENV) INPUT_DB=$(SECTOR)/8_eco.odb \
	$(call pnr,flow/fill.tcl,$(SECTOR)/logs/9_final.log)

$(SECTOR)/final.odb $(SECTOR)/final.v $(SECTOR)/final.spef: $(SECTOR)/final.def

# --------------------------------------------------------------------- GDS
$(SECTOR)/final.gds: $(SECTOR)/final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(SECTOR)/final.def --out $@ \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --map $(PLATFORM)/sg13g2.map > $(SECTOR)/logs/gds_merge.log 2>&1 || \
	    { tail -5 $(SECTOR)/logs/gds_merge.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------- views
# Each Liberty view is written in a session of its own with one corner
# loaded, from the routed database and the SPEF of that corner.
VIEW_LIBS_slow := $(LIB_SLOW) $(SRAM_LIB_SLOW)
VIEW_LIBS_typ  := $(LIB_TYP) $(SRAM_LIB_TYP)
VIEW_LIBS_fast := $(LIB_FAST) $(SRAM_LIB_FAST)

# Capacitance of each corner against the nominal extraction, as sign-off
# takes it from the kit's rules
VIEW_CAP_SCALE_slow := 1.12
VIEW_CAP_SCALE_typ  := 1.00
VIEW_CAP_SCALE_fast := 0.88

$(SECTOR)/mtp_sector_%.lib: $(SECTOR)/final.def flow/timing_view.tcl flow/sector.mk $(SECTOR_SDCS)
	$(SECTOR_BACK_ENV) INPUT_DB=$(SECTOR)/final.odb VIEW_CORNER=$* \
	VIEW_LIB_FILES="$(VIEW_LIBS_$*)" SPEF_FILE=$(SECTOR)/final.spef VIEW_CAP_SCALE=$(VIEW_CAP_SCALE_$*) \
	$(call pnr,flow/timing_view.tcl,$(SECTOR)/logs/view_$*.log)

# ----------------------------------------------------------------- picture
doc/mtp_sector_layout.png: $(SECTOR)/final.def flow/picture.tcl
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF_FILE=$(SECTOR)/final.def \
	IMAGE_FILE=$@ IMAGE_WIDTH=2400 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(SECTOR)/logs/picture.log 2>&1

# ------------------------------------------------------------------- tests
# The global route stage must stop on a route that misses timing by far.
sector-groute-bad: $(SECTOR)/5_cts.odb
	@mkdir -p $(SECTOR)/tests/groute_bad
	@if $(SECTOR_BACK_ENV) OUT_DIR=$(SECTOR)/tests/groute_bad INPUT_DB=$(SECTOR)/5_cts.odb \
	    $(call pnr,tests/cases/sector_groute_bad.tcl,$(SECTOR)/tests/groute_bad/6_groute.log) \
	    2> $(SECTOR)/tests/groute_bad/check.log; then \
	    echo "global route passed the missed clock"; exit 1; \
	fi
	@grep -h "global route: setup" $(SECTOR)/tests/groute_bad/check.log
	@echo "global route stops on the missed clock as it should"
.PHONY: sector-groute-bad

# The detailed route stage must stop on a route that ends with violations.
sector-route-bad: $(SECTOR)/6_groute.odb
	@mkdir -p $(SECTOR)/tests/route_bad
	@if $(SECTOR_BACK_ENV) OUT_DIR=$(SECTOR)/tests/route_bad INPUT_DB=$(SECTOR)/6_groute.odb \
	    GUIDE_FILE=$(SECTOR)/6_groute.guide \
	    $(call pnr,tests/cases/sector_route_bad.tcl,$(SECTOR)/tests/route_bad/7_route.log) \
	    2> $(SECTOR)/tests/route_bad/check.log; then \
	    echo "detailed route passed the unfinished route"; exit 1; \
	fi
	@grep -h "router violations and" $(SECTOR)/tests/route_bad/check.log
	@echo "detailed route stops on the unfinished route as it should"
.PHONY: sector-route-bad
