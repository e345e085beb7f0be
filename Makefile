# ============================================================================
# Makefile   Lenana-MTP implementation flow
# ============================================================================

THREADS       := 8
PLATFORM      := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF      := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEF      := $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
LIB_SLOW      := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

SECTOR        := build/mtp_sector
TOP           := build/mtp_top

include tools/tools.mk
include tb/bench.mk
include tools/four_state_sim.mk
include checks/checks.mk
include flow/power_reports.mk

.DELETE_ON_ERROR:
.PHONY: FORCE

# ------------------------------------------------------------ content stamps
# $(call stamp,FILES) rewrites $@ only when the content of FILES or the
# words of STAMP_WORDS change, so a stage reruns on content, not on dates.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$(1)); echo '$(STAMP_WORDS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# ----------------------------------------------------------------------- RTL
RTL_COMMON    := rtl/mtp_pkg.sv rtl/mtp_sram_512x64.sv rtl/mtp_clock_gate.sv \
                 rtl/mtp_sync.sv rtl/mtp_reset_sync.sv
SECTOR_RTL    ?= rtl/mtp_sector.sv
SECTOR_EXTRA  ?= $(filter-out rtl/mtp_pkg.sv rtl/mtp_sram_512x64.sv rtl/mtp_clock_gate.sv \
                 rtl/mtp_sync.sv rtl/mtp_reset_sync.sv rtl/mtp_sector.sv rtl/mtp_top.sv, \
                 $(wildcard rtl/*.sv))
SECTOR_FILES  := rtl/mtp_pkg.sv $(SECTOR_EXTRA) $(SECTOR_RTL) $(filter-out rtl/mtp_pkg.sv,$(RTL_COMMON))
TOP_RTL       ?= rtl/mtp_top.sv
TOP_FILES     := $(SECTOR_FILES) $(TOP_RTL)

SECTOR_SDC    ?= constraints/mtp_sector.func.sdc
TOP_SDC       ?= constraints/mtp_top.func.sdc
SECTOR_SDCS   := $(SECTOR_SDC) $(wildcard constraints/mtp_sector.common.sdc)
TOP_SDCS      := $(TOP_SDC) $(wildcard constraints/mtp_top.common.sdc)

# ------------------------------------------------------------ stage settings
SECTOR_ENV = DESIGN=mtp_sector OUT_DIR=$(SECTOR) THREADS=$(THREADS) \
             SDC_FILE=$(SECTOR_SDC) \
             LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
             LIB_FILES="$(LIB_SLOW) $(SRAM_LIB_SLOW)"
TOP_ENV    = DESIGN=mtp_top OUT_DIR=$(TOP) THREADS=$(THREADS) \
             SDC_FILE=$(TOP_SDC) \
             LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SECTOR)/mtp_sector.lef" \
             LIB_FILES="$(LIB_SLOW) $(SRAM_LIB_SLOW)"
SYNTH_ENV  = THREADS=$(THREADS) TECH_LEF=$(TECH_LEF) LIB_SLOW=$(LIB_SLOW) \
             SRAM_LIB_SLOW=$(SRAM_LIB_SLOW)

# ============================================================================
# Sector
# ============================================================================

sector-synth:     $(SECTOR)/synth.v
sector-floorplan: $(SECTOR)/1_floorplan.odb
sector-scan:      $(SECTOR)/2_scan.odb
sector-pdn:       $(SECTOR)/3_pdn.odb
sector-place:     $(SECTOR)/4_place.odb
sector-timing:    $(SECTOR)/4_place_timing.rpt
sector-abstract:  $(SECTOR)/mtp_sector.lef
sector-equiv:     $(SECTOR)/equiv.pass
sector-check:     $(SECTOR)/floorplan_check.pass
.PHONY: sector-synth sector-floorplan sector-scan sector-pdn sector-place \
        sector-timing sector-abstract sector-equiv sector-check

# ---------------------------------------------------------------- synthesis
$(SECTOR)/synth.md5: STAMP_WORDS = $(SECTOR_FILES) $(THREADS)
$(SECTOR)/synth.md5: $(SECTOR_FILES) $(SECTOR_SDCS) tools/synth.tcl FORCE
	$(call stamp,$(SECTOR_FILES) $(SECTOR_SDCS) tools/synth.tcl)

$(SECTOR)/synth.v: $(SECTOR)/synth.md5
	@mkdir -p $(SECTOR)/logs
	rm -rf $(SECTOR)/stages
	$(SYNTH_ENV) DESIGN=mtp_sector OUT_DIR=$(SECTOR) BLACKBOXES="" \
	RTL_FILES="$(SECTOR_FILES)" SDC_FILE=$(SECTOR_SDC) \
	$(call synthesize,$(SECTOR)/logs/synth.log)

# ---------------------------------------------------------------- floorplan
$(SECTOR)/1_floorplan.md5: $(SECTOR)/synth.v FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_sector.floorplan.tcl flow/sector_floorplan.tcl $(SECTOR_SDCS))

$(SECTOR)/1_floorplan.odb: $(SECTOR)/1_floorplan.md5
	$(SECTOR_ENV) NETLIST=$(SECTOR)/synth.v \
	$(call pnr,flow/sector_floorplan.tcl,$(SECTOR)/logs/1_floorplan.log)

# --------------------------------------------------------------------- scan
$(SECTOR)/2_scan.md5: $(SECTOR)/1_floorplan.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_sector.scan.tcl flow/scan_swap.tcl)

$(SECTOR)/2_scan.odb: $(SECTOR)/2_scan.md5
	$(SECTOR_ENV) INPUT_DB=$(SECTOR)/1_floorplan.odb \
	$(call pnr,flow/scan_swap.tcl,$(SECTOR)/logs/2_scan.log)

# --------------------------------------------------------------- power grid
$(SECTOR)/3_pdn.md5: $(SECTOR)/2_scan.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_sector.pdn.tcl flow/pdn.tcl)

$(SECTOR)/3_pdn.odb: $(SECTOR)/3_pdn.md5
	$(SECTOR_ENV) INPUT_DB=$(SECTOR)/2_scan.odb \
	$(call pnr,flow/pdn.tcl,$(SECTOR)/logs/3_pdn.log)

# ---------------------------------------------------------------- placement
$(SECTOR)/4_place.md5: $(SECTOR)/3_pdn.odb FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_sector.place.tcl flow/settings/mtp_sector.timing.tcl flow/place.tcl $(SECTOR_SDCS))

$(SECTOR)/4_place.odb: $(SECTOR)/4_place.md5
	$(SECTOR_ENV) INPUT_DB=$(SECTOR)/3_pdn.odb \
	$(call pnr,flow/place.tcl,$(SECTOR)/logs/4_place.log)

$(SECTOR)/4_place_timing.rpt: $(SECTOR)/4_place.odb flow/timing.tcl flow/settings/mtp_sector.timing.tcl \
                              $(SECTOR_SDCS)
	$(SECTOR_ENV) INPUT_DB=$(SECTOR)/4_place.odb STAGE=4_place \
	$(call pnr,flow/timing.tcl,$(SECTOR)/logs/4_place_timing.log)

# ----------------------------------------------------------------- abstract
$(SECTOR)/mtp_sector.lef: $(SECTOR)/final.def flow/abstract.tcl
	$(SECTOR_ENV) INPUT_DB=$(SECTOR)/final.odb \
	$(call pnr,flow/abstract.tcl,$(SECTOR)/logs/abstract.log)

# -------------------------------------------------------------- equivalence
$(SECTOR)/equiv.pass: $(SECTOR)/4_place.odb tools/equiv.sh
	rm -f $@
	DESIGN=mtp_sector RTL_FILES="$(SECTOR_FILES)" BLACKBOXES="" \
	LIB_SLOW=$(LIB_SLOW) SRAM_LIB_SLOW=$(SRAM_LIB_SLOW) THREADS=$(THREADS) \
	CLOCKS=core_clk REMOVE_PORTS=scan_out HELD_INPUTS="scan_en=0" \
	STAGES_DIR=$(SECTOR)/stages \
	$(call equivalence,$(SECTOR)/4_place_equiv.v,$(SECTOR)/equiv,$(SECTOR)/logs/equiv.log)
	touch $@

# The equivalence check must find one changed gate in the placed netlist.
sector-equiv-bad: $(SECTOR)/4_place.odb tools/equiv.sh
	@mkdir -p $(SECTOR)/tests/equiv_bad
	$(SECTOR_ENV) OUT_DIR=$(SECTOR)/tests/equiv_bad INPUT_DB=$(SECTOR)/4_place.odb \
	$(call pnr,tests/cases/sector_equiv_bad.tcl,$(SECTOR)/tests/equiv_bad/make_case.log)
	EXPECT_DIFFERENCE=1 DESIGN=mtp_sector RTL_FILES="$(SECTOR_FILES)" BLACKBOXES="" \
	LIB_SLOW=$(LIB_SLOW) SRAM_LIB_SLOW=$(SRAM_LIB_SLOW) THREADS=$(THREADS) \
	CLOCKS=core_clk REMOVE_PORTS=scan_out HELD_INPUTS="scan_en=0" \
	STAGES_DIR=$(SECTOR)/stages \
	$(call equivalence,$(SECTOR)/tests/equiv_bad/4_place_equiv_bad.v,$(SECTOR)/tests/equiv_bad/work,$(SECTOR)/tests/equiv_bad/equiv.log)
	@echo "equivalence check finds the changed gate as it should"
.PHONY: sector-equiv-bad

# ------------------------------------------------------------ floorplan check
CHECK_ENV = LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DESIGN=mtp_sector

$(SECTOR)/floorplan_check.pass: $(SECTOR)/4_place.def flow/check_floorplan.tcl $(wildcard flow/settings/mtp_sector.*.tcl)
	rm -f $@
	$(CHECK_ENV) DEF_FILE=$(SECTOR)/4_place.def \
	openroad -no_init -no_splash -exit flow/check_floorplan.tcl 2>&1 | tee $(SECTOR)/logs/floorplan_check.log
	grep -q '^floorplan check: PASS' $(SECTOR)/logs/floorplan_check.log
	touch $@

$(SECTOR)/4_place.def: $(SECTOR)/4_place.odb

# The check must fail on a placed sector with a turned bank, an open gap,
# a candidate pin on the east edge and a chain that ends on a synchronizer.
BAD_RULES := orientation keepout pins scan

sector-check-bad: $(SECTOR)/4_place.def
	$(CHECK_ENV) DEF_FILE=$(SECTOR)/4_place.def BAD_DEF=$(SECTOR)/tests/floorplan_bad.def \
	openroad -no_init -no_splash -exit tests/cases/sector_floorplan_bad.tcl > $(SECTOR)/logs/floorplan_bad.log 2>&1
	! $(CHECK_ENV) DEF_FILE=$(SECTOR)/tests/floorplan_bad.def \
	openroad -no_init -no_splash -exit flow/check_floorplan.tcl > $(SECTOR)/logs/floorplan_check_bad.log 2>&1
	@for rule in $(BAD_RULES); do \
	    grep -q "^FAIL $$rule:" $(SECTOR)/logs/floorplan_check_bad.log || \
	    { echo "floorplan check missed the broken $$rule"; exit 1; }; \
	done
	@grep "^FAIL" $(SECTOR)/logs/floorplan_check_bad.log
	@echo "floorplan check fails on the broken sector as it should"
.PHONY: sector-check-bad

# ============================================================================
# Top
# ============================================================================

top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/1_floorplan.odb
.PHONY: top-synth top-floorplan

# The top is synthesized with the sector as a black box of its RTL ports.
$(TOP)/synth.md5: STAMP_WORDS = $(TOP_FILES) $(THREADS)
$(TOP)/synth.md5: $(TOP_FILES) $(TOP_SDCS) tools/synth.tcl FORCE
	$(call stamp,$(TOP_FILES) $(TOP_SDCS) tools/synth.tcl)

$(TOP)/synth.v: $(TOP)/synth.md5
	@mkdir -p $(TOP)/logs
	rm -rf $(TOP)/stages
	$(SYNTH_ENV) DESIGN=mtp_top OUT_DIR=$(TOP) BLACKBOXES=mtp_sector \
	RTL_FILES="$(TOP_FILES)" SDC_FILE=$(TOP_SDC) \
	$(call synthesize,$(TOP)/logs/synth.log)

# The top reads the routed sector's abstract, or with SECTOR_VIEWS=estimate
# the placed sector's abstract and an estimated timing model (flow/top.mk).
SECTOR_VIEWS ?= final
SECTOR_LEF   := $(if $(filter estimate,$(SECTOR_VIEWS)),$(TOP)/estimate/mtp_sector.lef,$(SECTOR)/mtp_sector.lef)

$(TOP)/1_floorplan.md5: $(TOP)/synth.v $(SECTOR_LEF) FORCE
	$(call stamp,$^ flow/views.tcl flow/settings/mtp_top.floorplan.tcl flow/top_floorplan.tcl $(TOP_SDCS))

$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.md5
	$(TOP_LAYOUT_ENV) NETLIST=$(TOP)/synth.v \
	$(call pnr,flow/top_floorplan.tcl,$(TOP)/logs/1_floorplan.log)

include flow/sector.mk
include flow/top.mk
include flow/utilization.mk
include flow/handoff.mk
include flow/eco.mk
include flow/spares.mk
include flow/eco2.mk
include flow/rev2.mk
include flow/rev2_mutants.mk
include flow/repair.mk
include flow/deep_src.mk
include flow/deep.mk
include flow/deep_bench.mk
include flow/speed.mk
include checks/spares.mk
include checks/eco2.mk
include checks/buffer_current.mk
include checks/lane_fill.mk
include checks/antenna_strict.mk
include checks/tap_status.mk

# ============================================================================
# Hand-off
# ============================================================================

# Views for chip integration, collected from the last build and its whole
# sign-off runs. Nothing is rebuilt: make signoff writes the hand-off
# constraints and the drop and current reports, and the collection fails
# when a view is missing or comes from another build than the runs read.
# Release 3.0 is the default, with release 1.3's sector. Release 1.3
# comes with the mask layers that changed from release 1.2, and
# RELEASE=2.1, 1.3, 1.2, 1.1 or 1.0 collects another release's views.
HANDOFF := build/handoff
RELEASE ?= 3.0

HANDOFF_FOLDERS_4.0 := --build build/speed --signoff build/speed/signoff --reports build/speed/handoff_reports
HANDOFF_FOLDERS_3.0 := --build build/deep --signoff build/deep/signoff --reports build/deep/handoff_reports \
                       --sector-build build/eco2 --sector-signoff build/eco2/signoff
HANDOFF_FOLDERS_2.1 := --build build/rev2 --signoff build/rev2/signoff --reports build/rev2/handoff_reports

HANDOFF_FOLDERS_1.0 := --build build --signoff build/signoff --reports build/handoff_reports
HANDOFF_FOLDERS_1.1 := --build build/eco1 --signoff build/eco1/signoff --reports build/eco1/handoff_reports
HANDOFF_FOLDERS_1.2 := --build build/spares --signoff build/spares/signoff --reports build/spares/handoff_reports
HANDOFF_FOLDERS_1.3 := --build build/eco2 --signoff build/eco2/signoff --reports build/eco2/handoff_reports \
                       --mask-layers build/eco2/checks/layer_diff

handoff:
	@test -n "$(HANDOFF_FOLDERS_$(RELEASE))" || { echo "handoff: no release $(RELEASE); 1.0, 1.1, 1.2, 1.3, 2.1, 3.0 and 4.0 exist"; exit 1; }
	python3 flow/handoff_collect.py $(HANDOFF_FOLDERS_$(RELEASE)) --out $(HANDOFF)/release$(RELEASE)

# The collection must refuse a top GDS that differs from the one that the
# top's sign-off run read, and a missing report.
HANDOFF_BAD := build/checks/handoff_bad

handoff-bad:
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)/build/mtp_top $(HANDOFF_BAD)/reports
	@ln -s $(abspath $(SECTOR)) $(HANDOFF_BAD)/build/mtp_sector
	@for file in $(TOP)/*; do ln -s $(abspath $$file) $(HANDOFF_BAD)/build/mtp_top/; done
	@rm $(HANDOFF_BAD)/build/mtp_top/final.gds
	@{ cat $(TOP)/final.gds; printf 'x'; } > $(HANDOFF_BAD)/build/mtp_top/final.gds
	@for file in $(POWER_REPORTS)/*; do ln -s $(abspath $$file) $(HANDOFF_BAD)/reports/; done
	@rm $(HANDOFF_BAD)/reports/mtp_sector_em.rst
	@if python3 flow/handoff_collect.py --build $(HANDOFF_BAD)/build --recorded-as build --signoff $(SIGNOFF_OUT) \
	    --reports $(HANDOFF_BAD)/reports --out $(HANDOFF_BAD)/out > $(HANDOFF_BAD)/collect.log 2>&1; then \
	    cat $(HANDOFF_BAD)/collect.log; echo "handoff collected a changed GDS"; exit 1; \
	fi
	@grep -q 'mtp_top/final.gds differs from the file that the mtp_top sign-off run read' $(HANDOFF_BAD)/collect.log && \
	 grep -q 'mtp_sector_em.rst is missing' $(HANDOFF_BAD)/collect.log && \
	 [ ! -e $(HANDOFF_BAD)/out ] || { cat $(HANDOFF_BAD)/collect.log; echo "handoff did not name both faults"; exit 1; }
	@grep '^handoff: ' $(HANDOFF_BAD)/collect.log
	@echo "handoff refuses the changed GDS and the missing report as it should"
.PHONY: handoff handoff-bad

# An OPEN verdict is taken only where every open check stands on a 'tool:'
# row of signoff/pending. Release 1.3's runs with the top's slack set open,
# a check that has no such row, must be refused for that check alone.
HANDOFF_OPEN_BAD := build/checks/handoff_open_bad

handoff-open-bad:
	@rm -rf $(HANDOFF_OPEN_BAD)
	@for level in mtp_sector mtp_top; do \
	    mkdir -p $(HANDOFF_OPEN_BAD)/signoff/$$level; \
	    for file in build/eco2/signoff/$$level/*; do ln -s $(abspath .)/$$file $(HANDOFF_OPEN_BAD)/signoff/$$level/; done; \
	done
	@rm $(HANDOFF_OPEN_BAD)/signoff/mtp_top/report.json
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["verdict"] = "OPEN"; report["checks"]["slack"]["status"] = "open"; \
	    json.dump(report, open(sys.argv[2], "w"))' \
	    build/eco2/signoff/mtp_top/report.json $(HANDOFF_OPEN_BAD)/signoff/mtp_top/report.json
	@if python3 flow/handoff_collect.py --build build/eco2 --signoff $(HANDOFF_OPEN_BAD)/signoff \
	    --reports build/eco2/handoff_reports --mask-layers build/eco2/checks/layer_diff \
	    --out $(HANDOFF_OPEN_BAD)/out > $(HANDOFF_OPEN_BAD)/collect.log 2>&1; then \
	    cat $(HANDOFF_OPEN_BAD)/collect.log; echo "handoff took an OPEN verdict with slack open"; exit 1; \
	fi
	@grep -q "mtp_top sign-off verdict is OPEN, with slack open on no 'tool:' row" $(HANDOFF_OPEN_BAD)/collect.log && \
	 grep -q '^handoff: FAIL, 1 problems' $(HANDOFF_OPEN_BAD)/collect.log && [ ! -e $(HANDOFF_OPEN_BAD)/out ] || \
	    { cat $(HANDOFF_OPEN_BAD)/collect.log; echo "handoff did not refuse the open slack alone"; exit 1; }
	@grep '^handoff: ' $(HANDOFF_OPEN_BAD)/collect.log
	@echo "handoff refuses an OPEN verdict whose open check has no 'tool:' row as it should"
.PHONY: handoff-open-bad

# ============================================================================
# CI
# ============================================================================

# Levels whose sign-off configuration CI runs, in two lists of about the
# same length. Each list runs its levels one at a time.
SIGNOFF_LEVELS_A := mtp_top_deep mtp_top_rev2 mtp_sector_eco2
SIGNOFF_LEVELS_B := mtp_sector_rev2 mtp_top_eco2

# The five groups share no output folder, so they run three at a time.
ci:
	@$(MAKE) --no-print-directory -j 3 ci-steps
	@echo "ci: every step passed"

ci-steps: ci-signoff-a ci-signoff-b ci-flow ci-early ci-speed

# Sign-off's lock, design, bench, coverage and mutant checks on release
# 3.0's patched top and bench, on release 2.1's triply patched sources
# and on release 1.3's. Releases 1.0 to 1.2 have them in make
# signoff-release1.
CI_SIGNOFF_SOURCES := eco2-src rev2-src deep-src deep-bench-src speed-src

# $(call ci_signoff,LEVELS)
ci_signoff = for level in $(1); do \
        echo "== signoff $$level: lock, design, bench, coverage, mutants"; \
        signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants \
            --out build/signoff/ci_$$level || exit 1; \
    done

ci-signoff-a: $(CI_SIGNOFF_SOURCES)
	@$(call ci_signoff,$(SIGNOFF_LEVELS_A))

ci-signoff-b: $(CI_SIGNOFF_SOURCES)
	@$(call ci_signoff,$(SIGNOFF_LEVELS_B))

ci-signoff: ci-signoff-a ci-signoff-b

# Release 2.0's sector through global placement and its clock gate
# copies, proved equal to its RTL and held to its floorplan and scan
# targets. The placement stage's stops, the floorplan check, the
# equivalence check and the utilization ceiling are shown on their bad
# cases on release 1.0's placed sector, since release 2.0 runs the same
# stage scripts. The routing stages, the ECOs and the spare stage of
# release 1 run in make signoff-release1.
ci-flow: rev2-sector-place rev2-sector-equiv rev2-sector-equiv-bad rev2-sector-floorplan-check \
         sector-place sector-equiv-bad sector-check-bad sector-utilization sector-utilization-bad \
         sector-place-bad

# Release 2.0's placed sector against the floorplan and scan targets,
# which it shares with release 1.0
rev2-sector-floorplan-check: $(REV2_SECTOR)/floorplan_check.pass
.PHONY: rev2-sector-floorplan-check

$(REV2_SECTOR)/floorplan_check.pass: $(REV2_SECTOR)/4_place.odb flow/check_floorplan.tcl $(wildcard flow/settings/mtp_sector.*.tcl)
	rm -f $@
	$(CHECK_ENV) DEF_FILE=$(REV2_SECTOR)/4_place.def \
	openroad -no_init -no_splash -exit flow/check_floorplan.tcl 2>&1 | tee $(REV2_SECTOR)/logs/floorplan_check.log
	grep -q '^floorplan check: PASS' $(REV2_SECTOR)/logs/floorplan_check.log
	touch $@

# Constraints and taps before routing: release 2.1's placed sector and
# synthesized top, and release 3.0's synthesized top
ci-early: rev2-sector-place rev2-synth deep-synth
	signoff run signoff/mtp_sector_rev2.toml --early $(REV2_SECTOR)/4_place.def
	signoff run signoff/mtp_top_rev2.toml --early $(REV2_TOP)/synth.v
	signoff run signoff/mtp_top_deep.toml --early $(DEEP_TOP)/synth.v

# Release 4.0: sign-off's lock and design checks of both speed levels,
# the bench at 7.5606 ns, and the early check of both synthesized
# netlists. Both levels' design files run the same bench on the same RTL,
# the whole chip with the same runs, so the bench runs once, on the top.
ci-speed: speed-src speed-synth repair-src-bad tap-status-crossing tap-status-crossing-bad
	signoff run signoff/mtp_sector_speed.toml --only lock,design --out build/signoff/ci_mtp_sector_speed
	signoff run signoff/mtp_top_speed.toml --only lock,design,bench --out build/signoff/ci_mtp_top_speed
	signoff run signoff/mtp_sector_speed.toml --early $(SPEED_SECTOR)/synth.v --out build/signoff/ci_early_mtp_sector_speed
	signoff run signoff/mtp_top_speed.toml --early $(SPEED_TOP)/synth.v --out build/signoff/ci_early_mtp_top_speed

.PHONY: ci ci-steps ci-signoff ci-signoff-a ci-signoff-b ci-flow ci-early ci-speed

# The placement stage must stop on an overlapping or off-grid macro, an
# open supply pin, a constraint that matches nothing and an unconstrained
# end. The first three break the grid database, the last two the
# constraints, and each case expects its own message.
PLACE_BAD_DATABASES := macro_overlap:.overlaps. macro_off_grid:manufacturing.grid \
                       supply_open:supply.pins.are.unconnected
PLACE_BAD_CONSTRAINTS := sector_no_match:no-match sector_unconstrained:res_valid

sector-place-bad: $(SECTOR)/3_pdn.odb
	@for entry in $(PLACE_BAD_DATABASES); do \
	    case=$${entry%%:*}; message=$${entry#*:}; dir=$(SECTOR)/tests/$$case; \
	    mkdir -p $$dir; \
	    $(SECTOR_ENV) OUT_DIR=$$dir INPUT_DB=$(SECTOR)/3_pdn.odb CASE=$$case \
	    $(call pnr,tests/cases/sector_place_bad.tcl,$$dir/make_case.log) || exit 1; \
	    if $(SECTOR_ENV) OUT_DIR=$$dir INPUT_DB=$$dir/3_pdn_bad.odb \
	        $(call pnr,flow/place.tcl,$$dir/4_place.log) 2> $$dir/check.log; then \
	        echo "placement passed the broken case $$case"; exit 1; \
	    fi; \
	    grep -h -E "$$message" $$dir/4_place.log $$dir/check.log > $$dir/found.log || \
	        { echo "placement failed $$case without '$$message'"; exit 1; }; \
	    echo "placement stops on $$case: $$(head -1 $$dir/found.log)"; \
	done
	@for entry in $(PLACE_BAD_CONSTRAINTS); do \
	    case=$${entry%%:*}; message=$${entry#*:}; dir=$(SECTOR)/tests/$$case; \
	    mkdir -p $$dir; \
	    if $(SECTOR_ENV) OUT_DIR=$$dir INPUT_DB=$(SECTOR)/3_pdn.odb SDC_FILE=tests/cases/$$case.sdc \
	        $(call pnr,flow/place.tcl,$$dir/4_place.log) 2> $$dir/check.log; then \
	        echo "placement passed the broken case $$case"; exit 1; \
	    fi; \
	    grep -h -E "$$message" $$dir/check.log $$dir/4_place_unconstrained.rpt > $$dir/found.log 2> /dev/null || \
	        { echo "placement failed $$case without '$$message'"; exit 1; }; \
	    echo "placement stops on $$case: $$(head -1 $$dir/found.log)"; \
	done
.PHONY: sector-place-bad
