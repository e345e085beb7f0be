# ============================================================================
# top.mk   top level from scan swap to routed GDS
# ============================================================================

top-scan:    $(TOP)/2_scan.odb
top-pdn:     $(TOP)/3_pdn.odb
top-place:   $(TOP)/4_place.odb
top-cts:     $(TOP)/5_cts.odb
top-groute:  $(TOP)/6_groute.odb
top-route:   $(TOP)/7_route.odb
top-eco:     $(TOP)/8_eco.odb
top-final:   $(TOP)/final.def
top-gds:     $(TOP)/final.gds
top-picture: doc/mtp_top_layout.png
.PHONY: top-scan top-pdn top-place top-cts top-groute top-route top-eco top-final top-gds top-picture

LIB_FAST      := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_FAST := $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
LIB_TYP       := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIB_TYP  := $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
CELL_GDS      := $(PLATFORM)/gds/sg13g2_stdcell.gds
SRAM_GDS      := $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# ------------------------------------------------------------ sector views
# The estimate is the placed sector's abstract and a timing model taken
# with a clock tree built in that session only. It serves placement and
# the grid while the sector is routed, and is never handed on. It reads
# the sector's databases as they stand and never rebuilds them.
SECTOR_ESTIMATE := $(TOP)/estimate
ifeq ($(SECTOR_VIEWS),estimate)
SECTOR_LIB_SLOW := $(SECTOR_ESTIMATE)/mtp_sector_slow.lib
SECTOR_LIB_FAST := $(SECTOR_ESTIMATE)/mtp_sector_fast.lib
else
SECTOR_LIB_SLOW := $(SECTOR)/mtp_sector_slow.lib
SECTOR_LIB_FAST := $(SECTOR)/mtp_sector_fast.lib
endif
SECTOR_GDS      := $(SECTOR)/final.gds

# Floorplan, scan swap and grid need no timing view of the sector.
TOP_LEFS       = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SECTOR_LEF)
TOP_LAYOUT_ENV = $(TOP_ENV) LEF_FILES="$(TOP_LEFS)"
TOP_PNR_ENV    = $(TOP_LAYOUT_ENV) \
                 LIB_FILES="$(LIB_SLOW) $(SRAM_LIB_SLOW) $(SECTOR_LIB_SLOW)" \
                 FAST_LIB_FILES="$(LIB_FAST) $(SRAM_LIB_FAST) $(SECTOR_LIB_FAST)" \
                 PLATFORM_DIR=$(PLATFORM)

$(SECTOR_ESTIMATE)/mtp_sector.lef: flow/abstract.tcl
	@mkdir -p $(SECTOR_ESTIMATE)/logs
	$(SECTOR_ENV) OUT_DIR=$(SECTOR_ESTIMATE) INPUT_DB=$(SECTOR)/3_pdn.odb \
	$(call pnr,flow/abstract.tcl,$(SECTOR_ESTIMATE)/logs/abstract.log)

$(SECTOR_ESTIMATE)/mtp_sector_slow.lib: flow/top_sector_model.tcl
	@mkdir -p $(SECTOR_ESTIMATE)/logs
	$(SECTOR_ENV) OUT_DIR=$(SECTOR_ESTIMATE) INPUT_DB=$(SECTOR)/4_place.odb MODEL=$@ \
	$(call pnr,flow/top_sector_model.tcl,$(SECTOR_ESTIMATE)/logs/model_slow.log)

$(SECTOR_ESTIMATE)/mtp_sector_typ.lib: flow/top_sector_model.tcl
	@mkdir -p $(SECTOR_ESTIMATE)/logs
	$(SECTOR_ENV) OUT_DIR=$(SECTOR_ESTIMATE) INPUT_DB=$(SECTOR)/4_place.odb MODEL=$@ \
	LIB_FILES="$(LIB_TYP) $(SRAM_LIB_TYP)" \
	$(call pnr,flow/top_sector_model.tcl,$(SECTOR_ESTIMATE)/logs/model_typ.log)

$(SECTOR_ESTIMATE)/mtp_sector_fast.lib: flow/top_sector_model.tcl
	@mkdir -p $(SECTOR_ESTIMATE)/logs
	$(SECTOR_ENV) OUT_DIR=$(SECTOR_ESTIMATE) INPUT_DB=$(SECTOR)/4_place.odb MODEL=$@ \
	LIB_FILES="$(LIB_FAST) $(SRAM_LIB_FAST)" \
	$(call pnr,flow/top_sector_model.tcl,$(SECTOR_ESTIMATE)/logs/model_fast.log)

# --------------------------------------------------------------------- scan
$(TOP)/2_scan.md5: $(TOP)/1_floorplan.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_top.scan.tcl flow/top_scan.tcl flow/top_clock_root.tcl)

$(TOP)/2_scan.odb: $(TOP)/2_scan.md5
	$(TOP_LAYOUT_ENV) INPUT_DB=$(TOP)/1_floorplan.odb \
	$(call pnr,flow/top_scan.tcl,$(TOP)/logs/2_scan.log)

# --------------------------------------------------------------- power grid
$(TOP)/3_pdn.md5: $(TOP)/2_scan.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_top.pdn.tcl flow/top_pdn.tcl)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.md5
	$(TOP_LAYOUT_ENV) INPUT_DB=$(TOP)/2_scan.odb \
	$(call pnr,flow/top_pdn.tcl,$(TOP)/logs/3_pdn.log)

# ---------------------------------------------------------------- placement
$(TOP)/4_place.md5: $(TOP)/3_pdn.odb $(SECTOR_LIB_SLOW) $(SECTOR_LIB_FAST) FORCE
	$(call stamp,$^ flow/top_views.tcl $(wildcard flow/settings/mtp_top.*.tcl) flow/top_place.tcl \
	        flow/top_clock_root.tcl $(TOP_SDCS))

$(TOP)/4_place.odb: $(TOP)/4_place.md5
	$(TOP_PNR_ENV) INPUT_DB=$(TOP)/3_pdn.odb \
	$(call pnr,flow/top_place.tcl,$(TOP)/logs/4_place.log)

# --------------------------------------------------------------- clock tree
$(TOP)/5_cts.md5: $(TOP)/4_place.odb FORCE
	$(call stamp,$^ flow/top_views.tcl $(wildcard flow/settings/mtp_top.*.tcl) flow/top_cts.tcl $(TOP_SDCS))

$(TOP)/5_cts.odb: $(TOP)/5_cts.md5
	$(TOP_PNR_ENV) INPUT_DB=$(TOP)/4_place.odb \
	$(call pnr,flow/top_cts.tcl,$(TOP)/logs/5_cts.log)

# ------------------------------------------------------------ global route
$(TOP)/6_groute.md5: $(TOP)/5_cts.odb FORCE
	$(call stamp,$^ flow/top_views.tcl $(wildcard flow/settings/mtp_top.*.tcl) flow/top_global_route.tcl $(TOP_SDCS))

$(TOP)/6_groute.odb: $(TOP)/6_groute.md5
	$(TOP_PNR_ENV) INPUT_DB=$(TOP)/5_cts.odb \
	$(call pnr,flow/top_global_route.tcl,$(TOP)/logs/6_groute.log)

# ---------------------------------------------------------- detailed route
$(TOP)/7_route.md5: $(TOP)/6_groute.odb FORCE
	$(call stamp,$^ flow/top_views.tcl $(wildcard flow/settings/mtp_top.*.tcl) flow/top_detail_route.tcl)

$(TOP)/7_route.odb: $(TOP)/7_route.md5
	$(TOP_PNR_ENV) INPUT_DB=$(TOP)/6_groute.odb GUIDE_FILE=$(TOP)/6_groute.guide \
	$(call pnr,flow/top_detail_route.tcl,$(TOP)/logs/7_route.log)

# ---------------------------------------------------- repair after routing
$(TOP)/8_eco.md5: $(TOP)/7_route.odb FORCE
	$(call stamp,$^ flow/top_views.tcl $(wildcard flow/settings/mtp_top.*.tcl) flow/top_eco.tcl $(TOP_SDCS))

$(TOP)/8_eco.odb: $(TOP)/8_eco.md5
	$(TOP_PNR_ENV) INPUT_DB=$(TOP)/7_route.odb \
	$(call pnr,flow/top_eco.tcl,$(TOP)/logs/8_eco.log)

# ------------------------------------------------------------ final views
$(TOP)/final.md5: $(TOP)/8_eco.odb FORCE
	$(call stamp,$^ flow/top_views.tcl $(wildcard flow/settings/mtp_top.*.tcl) flow/top_final.tcl $(TOP_SDCS))

$(TOP)/final.def: $(TOP)/final.md5
	$(TOP_PNR_ENV) INPUT_DB=$(TOP)/8_eco.odb \
	$(call pnr,flow/top_final.tcl,$(TOP)/logs/final.log)

# The sector's cell in the top's stream is replaced by the sector's own
# GDS, so the merge waits for it.
$(TOP)/final.gds: $(TOP)/final.def $(SECTOR_GDS) flow/top_merge_gds.py
	klayout -zz -r flow/top_merge_gds.py -rd def_file=$(TOP)/final.def -rd gds_file=$@ \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SECTOR_LEF)" \
	    -rd cell_gds="$(CELL_GDS) $(SRAM_GDS)" -rd sector_gds=$(SECTOR_GDS) \
	    -rd layer_map=$(PLATFORM)/sg13g2.map > $(TOP)/logs/merge_gds.log 2>&1 || \
	    { tail -5 $(TOP)/logs/merge_gds.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------ picture
# Generated by flow/picture.tcl from the final DEF and committed.
doc/mtp_top_layout.png: $(TOP)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(TOP)/final.def \
	IMAGE_FILE=$@ IMAGE_WIDTH=1600 \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(TOP)/logs/picture.log 2>&1
