# ============================================================================
# checks.mk   the project's own sign-off checks
# ============================================================================

CHECKS        := build/checks
CHECK_LEVELS  := mtp_sector mtp_top
SIGNOFF_OUT   := build/signoff

# The layouts that the checks read: release 1.0's, or with CHECK_SECTOR,
# CHECK_TOP, SIGNOFF_OUT and CHECKS on make's command line, an ECO's
CHECK_SECTOR  := $(SECTOR)
CHECK_TOP     := $(TOP)
LEF_DIR       := $(PLATFORM)/lef

# ============================================================================
# Memories of each level
# ============================================================================

# The sectors' banks are the Makefile's SRAM_*. The top's two readout
# buffers are the same macro unless TOP_SRAM_NAME names another, as in
# release 3.0, which also sets the BIST run length, ID and die that go
# with it. Every file below can be given on make's command line.
TOP_SRAM_NAME     := $(basename $(notdir $(SRAM_LEF)))
TOP_SRAM_LEF      := $(LEF_DIR)/$(TOP_SRAM_NAME).lef
TOP_SRAM_LIB_SLOW := $(PLATFORM)/lib/$(TOP_SRAM_NAME)_slow_1p08V_125C.lib
TOP_SRAM_LIB_TYP  := $(PLATFORM)/lib/$(TOP_SRAM_NAME)_typ_1p20V_25C.lib
TOP_SRAM_LIB_FAST := $(PLATFORM)/lib/$(TOP_SRAM_NAME)_fast_1p32V_m55C.lib
TOP_SRAM_MODEL    := $(SRAM_MODELS)/$(TOP_SRAM_NAME).v
TOP_BIST_CYCLES   := 10240
TOP_CHIP_ID       := 4D545031
TOP_DIE_UM        := 3067.20x2906.82
TOP_CORE_PERIOD   := 8.3167
CHECK_SDC_mtp_sector := constraints/mtp_sector
CHECK_SDC_mtp_top    := constraints/mtp_top

# $(call both_memories,SECTOR_FILE,TOP_FILE) names the top's file only
# where it is not the sector's
both_memories = $(strip $(1) $(filter-out $(1),$(2)))

CHECK_LEFS    := $(TECH_LEF) $(CELL_LEF) $(call both_memories,$(SRAM_LEF),$(TOP_SRAM_LEF))

# Final views of each level. Each can be pointed at an earlier stage's
# view on make's command line, such as FINAL_DEF_mtp_sector=build/mtp_sector/4_place.def.
FINAL_DEF_mtp_sector     ?= $(CHECK_SECTOR)/final.def
FINAL_DEF_mtp_top        ?= $(CHECK_TOP)/final.def
FINAL_GDS_mtp_top        ?= $(CHECK_TOP)/final.gds
FINAL_NETLIST_mtp_sector ?= $(CHECK_SECTOR)/final.v
FINAL_NETLIST_mtp_top    ?= $(CHECK_TOP)/final.v
final_def      = $(FINAL_DEF_$(1))
final_gds      = $(FINAL_GDS_$(1))
final_netlist  = $(FINAL_NETLIST_$(1))
level_lefs     = $(CHECK_LEFS) $(if $(filter mtp_top,$(1)),$(CHECK_SECTOR)/mtp_sector.lef)

# Each level's whole sign-off run, whose layout, drop analysis and
# parasitics some checks read
SIGNOFF_DIR_mtp_sector   ?= $(SIGNOFF_OUT)/mtp_sector
SIGNOFF_DIR_mtp_top      ?= $(SIGNOFF_OUT)/mtp_top

# ============================================================================
# Current density
# ============================================================================

# Every supply segment that the sign-off drop analysis wrote, at both levels
current-density:
	@mkdir -p $(CHECKS)/current_density
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	    case $$level in \
	        mtp_sector) run=$(SIGNOFF_DIR_mtp_sector) ;; \
	        mtp_top)    run=$(SIGNOFF_DIR_mtp_top) ;; \
	    esac; \
	    currents=$$(ls $$run/ir/*.current.csv 2> /dev/null); \
	    log=$(CHECKS)/current_density/$$level.log; \
	    if [ -z "$$currents" ]; then \
	        echo "current density: cannot run: $$level has no $$run/ir/*.current.csv" | tee $$log; \
	        failed=1; continue; \
	    fi; \
	    lefs=""; \
	    for lef in $(CHECK_LEFS) $$([ $$level = mtp_top ] && echo $(CHECK_SECTOR)/mtp_sector.lef); do \
	        lefs="$$lefs --lef $$lef"; \
	    done; \
	    python3 checks/current_density.py --tech-lef $(TECH_LEF) $$lefs \
	        --def $$run/layout/final.def $$currents > $$log 2>&1 || failed=1; \
	    grep -v '^Warning' $$log; \
	done; \
	exit $$failed

# A 2 um Metal5 strap carrying 3.2 mA, 80 % of its limit
current-density-bad:
	@mkdir -p $(CHECKS)/current_density
	@if python3 checks/current_density.py --tech-lef $(TECH_LEF) --lef $(TECH_LEF) \
	    --def tests/cases/current_density_bad/strap.def \
	    tests/cases/current_density_bad/VDD.current.csv > $(CHECKS)/current_density/bad.log 2>&1; then \
	    cat $(CHECKS)/current_density/bad.log; echo "current density passed the overloaded strap"; exit 1; \
	fi
	@grep -E '^  Metal5 .* over$$' $(CHECKS)/current_density/bad.log
	@echo "current density fails on the overloaded strap as it should"

.PHONY: current-density current-density-bad

# ============================================================================
# TopMetal2 spacing
# ============================================================================

topmetal2-spacing:
	@mkdir -p $(CHECKS)/topmetal2
	@python3 checks/topmetal2_spacing.py $(call final_gds,mtp_top) > $(CHECKS)/topmetal2/mtp_top.log 2>&1; \
	status=$$?; cat $(CHECKS)/topmetal2/mtp_top.log; exit $$status

# One 3 um line 4 um beside a 10 um strap over 100 um, and two pairs that
# keep the rule: a shorter run and two narrow lines
topmetal2-spacing-bad:
	@mkdir -p $(CHECKS)/topmetal2
	@python3 tests/cases/topmetal2_bad.py $(CHECKS)/topmetal2/bad.gds
	@if python3 checks/topmetal2_spacing.py $(CHECKS)/topmetal2/bad.gds > $(CHECKS)/topmetal2/bad.log 2>&1; then \
	    cat $(CHECKS)/topmetal2/bad.log; echo "topmetal2 spacing passed the broken lines"; exit 1; \
	fi
	@grep -q 'FAIL (1 places' $(CHECKS)/topmetal2/bad.log || \
	    { cat $(CHECKS)/topmetal2/bad.log; echo "topmetal2 spacing did not find exactly the one broken pair"; exit 1; }
	@grep '^  space' $(CHECKS)/topmetal2/bad.log
	@echo "topmetal2 spacing fails on the broken lines as it should"

.PHONY: topmetal2-spacing topmetal2-spacing-bad

# ============================================================================
# Sector abstract antenna values
# ============================================================================

# Each signal pin of the abstract against the cells on its net in the
# routed sector, by the cell library's own antenna figures
abstract_antenna = python3 checks/abstract_antenna.py --abstract $(1) --def $(call final_def,mtp_sector) \
                   --lef $(CELL_LEF) $(SRAM_LEF) > $(2) 2>&1; \
                   status=$$?; tail -3 $(2); [ $$status -eq 0 ]

abstract-antenna:
	@mkdir -p $(CHECKS)/abstract_antenna
	@$(call abstract_antenna,$(CHECK_SECTOR)/mtp_sector.lef,$(CHECKS)/abstract_antenna/mtp_sector.log)

# The abstract without the gate area of cand0_data[0] and with a wrong
# diffusion area on res_valid
abstract-antenna-bad:
	@mkdir -p $(CHECKS)/abstract_antenna
	@sed -f tests/cases/abstract_antenna_bad.sed $(CHECK_SECTOR)/mtp_sector.lef > $(CHECKS)/abstract_antenna/bad.lef
	@if $(call abstract_antenna,$(CHECKS)/abstract_antenna/bad.lef,$(CHECKS)/abstract_antenna/bad.log); then \
	    echo "abstract antenna passed the broken abstract"; exit 1; \
	fi
	@grep -q '^FAIL cand0_data\[0\] has no ANTENNAGATEAREA' $(CHECKS)/abstract_antenna/bad.log && \
	grep -q '^FAIL res_valid states ANTENNADIFFAREA' $(CHECKS)/abstract_antenna/bad.log || \
	    { echo "abstract antenna did not name both broken pins"; exit 1; }
	@echo "abstract antenna fails on the broken abstract as it should"

.PHONY: abstract-antenna abstract-antenna-bad

# ============================================================================
# Outline: the sector's utilization and shape, the top's die and channels
# ============================================================================

# $(call outline,LEVEL,DEF,LEFS,LOG[,DIE])
outline = LEVEL=$(1) DEF_FILE=$(2) LEF_FILES="$(3)" DIE_UM=$(5) \
          openroad -no_init -no_splash -exit checks/outline.tcl > $(4) 2>&1; \
          status=$$?; grep -v '^\[INFO' $(4); \
          [ $$status -eq 0 ] && [ "$$(tail -1 $(4))" = "outline: PASS" ]

outline:
	@mkdir -p $(CHECKS)/outline
	@failed=0; \
	$(call outline,mtp_sector,$(call final_def,mtp_sector),$(call level_lefs,mtp_sector),$(CHECKS)/outline/mtp_sector.log) || failed=1; \
	$(call outline,mtp_top,$(call final_def,mtp_top),$(call level_lefs,mtp_top),$(CHECKS)/outline/mtp_top.log,$(TOP_DIE_UM)) || failed=1; \
	exit $$failed

# A square sector at 15 %, a top with a 40 um channel, and the same top
# held to release 3.0's die
outline-bad:
	@mkdir -p $(CHECKS)/outline
	@if $(call outline,mtp_sector,tests/cases/outline_bad/sector.def,$(CHECK_LEFS),$(CHECKS)/outline/bad_sector.log); then \
	    echo "outline passed the square sector"; exit 1; \
	fi
	@if $(call outline,mtp_top,tests/cases/outline_bad/top.def,$(TECH_LEF) tests/cases/outline_bad/sector.lef,$(CHECKS)/outline/bad_top.log,500.00x520.00); then \
	    echo "outline passed the wide channel"; exit 1; \
	fi
	@if $(call outline,mtp_top,tests/cases/outline_bad/top.def,$(TECH_LEF) tests/cases/outline_bad/sector.lef,$(CHECKS)/outline/bad_die.log,3212.64x2906.82); then \
	    echo "outline passed the small die"; exit 1; \
	fi
	@grep -q '^FAIL utilization' $(CHECKS)/outline/bad_sector.log && \
	 grep -q '^FAIL aspect' $(CHECKS)/outline/bad_sector.log && \
	 grep -q '^FAIL channel: u_sector1 to u_sector2 40.00' $(CHECKS)/outline/bad_top.log && \
	 [ $$(grep -c '^FAIL' $(CHECKS)/outline/bad_top.log) -eq 1 ] && \
	 grep -q '^FAIL die: 500.00 x 520.00 um, expected 3212.64 x 2906.82 um' $(CHECKS)/outline/bad_die.log || \
	    { echo "outline missed a broken rule"; exit 1; }
	@echo "outline fails on the square sector, the wide channel and the small die as it should"

.PHONY: outline outline-bad

# ============================================================================
# Flat timing and clock arrival across both levels
# ============================================================================

CHECK_THREADS    := 3
FLAT_MODES       := func shift bist
FLAT_CORNERS     := slow fast
FLAT_LIBS_slow    = $(LIB_SLOW) $(call both_memories,$(SRAM_LIB_SLOW),$(TOP_SRAM_LIB_SLOW))
FLAT_LIBS_fast    = $(LIB_FAST) $(call both_memories,$(SRAM_LIB_FAST),$(TOP_SRAM_LIB_FAST))
SECTOR_INSTANCES := u_sector0 u_sector1 u_sector2 u_sector3

# Netlist and parasitics of each level as sign-off writes them from its
# final layout, so that their names agree, with one parasitics file a corner
FLAT_NETLIST_mtp_sector ?= $(SIGNOFF_DIR_mtp_sector)/layout/final.v
FLAT_NETLIST_mtp_top    ?= $(SIGNOFF_DIR_mtp_top)/layout/final.v
PARASITICS_mtp_sector   ?= $(SIGNOFF_DIR_mtp_sector)/parasitics
PARASITICS_mtp_top      ?= $(SIGNOFF_DIR_mtp_top)/parasitics
FLAT_SPEF_slow          := slow_1p08V_125C.spef
FLAT_SPEF_fast          := fast_1p32V_m40C.spef

# $(call flat_session,MODE,CORNER,LOG) times one mode at one corner
flat_session = CORNER=$(2) MODE=$(1) THREADS=$(CHECK_THREADS) LIB_FILES="$(FLAT_LIBS_$(2))" \
    NETLISTS="$(FLAT_NETLIST_mtp_sector) $(FLAT_NETLIST_mtp_top)" TOP_MODULE=mtp_top \
    SDC_FILE=$(CHECK_SDC_mtp_top).$(1).sdc REPORT=$(CHECKS)/flat/$(1).$(2).rpt \
    SPEF_FILES="top=$(PARASITICS_mtp_top)/$(FLAT_SPEF_$(2)) $(foreach instance,$(SECTOR_INSTANCES),$(instance)=$(PARASITICS_mtp_sector)/$(FLAT_SPEF_$(2)))" \
    sta -no_init -no_splash -exit checks/flat_timing.tcl > $(3) 2>&1

# $(call verdicts,CHECK,LOGS) prints each log's verdict and fails unless all pass
verdicts = failed=0; \
    for log in $(2); do \
        line=$$(grep -h -E '^$(1): (PASS|FAIL)|: cannot run:' $$log 2> /dev/null | head -1); \
        [ -n "$$line" ] || line="$(1): FAIL (no verdict in $$log)"; \
        echo "$$line"; \
        case "$$line" in "$(1): PASS"*) ;; *) failed=1 ;; esac; \
    done; \
    [ $$failed -eq 0 ]

FLAT_LOGS   := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat/$(mode).$(corner).log))
FLAT_INPUTS  = $(FLAT_NETLIST_mtp_sector) $(FLAT_NETLIST_mtp_top) \
               $(foreach corner,$(FLAT_CORNERS),$(PARASITICS_mtp_sector)/$(FLAT_SPEF_$(corner)) $(PARASITICS_mtp_top)/$(FLAT_SPEF_$(corner))) \
               $(foreach corner,$(FLAT_CORNERS),$(FLAT_LIBS_$(corner))) \
               $(wildcard $(CHECK_SDC_mtp_top).*.sdc constraints/mtp_top.common.sdc) checks/flat_load.tcl checks/flat_timing.tcl

# The sessions rerun when an input's content or path changes, or one that
# was missing appears.
$(CHECKS)/flat/inputs.md5: STAMP_WORDS = $(FLAT_INPUTS)
$(CHECKS)/flat/inputs.md5: FORCE
	$(call stamp,$(wildcard $(FLAT_INPUTS)))

# One session a mode and corner, named MODE.CORNER.log
$(CHECKS)/flat/%.log: $(CHECKS)/flat/inputs.md5
	@$(call flat_session,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$@) || true

flat-sessions: $(FLAT_LOGS)

flat-timing: flat-sessions
	@grep -h '^slack' $(FLAT_LOGS) 2> /dev/null; \
	$(call verdicts,flat timing,$(FLAT_LOGS))

clock-skew: flat-sessions
	@for log in $(FLAT_LOGS); do \
	    grep -h -E '^(FAIL|clock slew:|clock tree )|  registers  ' $$log 2> /dev/null | sed "s|^|$$(basename $$log .log)  |"; \
	done; \
	$(call verdicts,clock skew,$(FLAT_LOGS))

# Two copies of a small partition between top registers, each with its own
# parasitics: lightly loaded, with a 3 pF output, with a 2 ns clock wire,
# and one whose file is missing. A copy with a buffer on its clock takes
# the slow wire ahead of the buffer.
FLAT_CASE := tests/cases/flat_timing_bad

# $(call flat_case,SECOND_SPEF,SDC,LOG[,BLOCK_NETLIST,FIRST_SPEF])
flat_case = CORNER=slow MODE=case THREADS=1 LIB_FILES="$(LIB_SLOW)" \
    NETLISTS="$(FLAT_CASE)/$(or $(4),block.v) $(FLAT_CASE)/top.v" TOP_MODULE=flat_top SDC_FILE=$(2) \
    REPORT=$(basename $(3)).rpt \
    SPEF_FILES="top=$(FLAT_CASE)/top.spef u_block0=$(FLAT_CASE)/$(or $(5),block.spef) u_block1=$(1)" \
    sta -no_init -no_splash -exit checks/flat_timing.tcl > $(3) 2>&1

flat-timing-bad:
	@mkdir -p $(CHECKS)/flat_bad
	@$(call flat_case,$(FLAT_CASE)/block.spef,$(FLAT_CASE)/constraints.sdc,$(CHECKS)/flat_bad/light.log); \
	grep -q '^flat timing: PASS' $(CHECKS)/flat_bad/light.log || \
	    { cat $(CHECKS)/flat_bad/light.log; echo "flat timing failed the lightly loaded case"; exit 1; }
	@$(call flat_case,$(FLAT_CASE)/block_loaded.spef,$(FLAT_CASE)/constraints.sdc,$(CHECKS)/flat_bad/loaded.log); \
	grep -q '^flat timing: FAIL' $(CHECKS)/flat_bad/loaded.log || \
	    { cat $(CHECKS)/flat_bad/loaded.log; echo "flat timing passed the loaded output"; exit 1; }
	@grep -h '^slack' $(CHECKS)/flat_bad/loaded.log
	@if $(call flat_case,$(FLAT_CASE)/absent.spef,$(FLAT_CASE)/constraints.sdc,$(CHECKS)/flat_bad/absent.log); then \
	    cat $(CHECKS)/flat_bad/absent.log; echo "flat timing ran without the second partition's parasitics"; exit 1; \
	fi
	@grep -h 'cannot run' $(CHECKS)/flat_bad/absent.log
	@$(call flat_case,$(FLAT_CASE)/block.spef,$(FLAT_CASE)/constraints.sdc,$(CHECKS)/flat_bad/spare.log,block_spare.v); \
	grep -q '^flat timing: PASS' $(CHECKS)/flat_bad/spare.log && \
	grep -q '^flat timing: 2 spare cell outputs drive no net' $(CHECKS)/flat_bad/spare.log || \
	    { cat $(CHECKS)/flat_bad/spare.log; echo "flat timing failed the open spare output"; exit 1; }
	@if $(call flat_case,$(FLAT_CASE)/block.spef,$(FLAT_CASE)/constraints.sdc,$(CHECKS)/flat_bad/open.log,block_open.v); then \
	    cat $(CHECKS)/flat_bad/open.log; echo "flat timing ran with a driver that has no parasitics"; exit 1; \
	fi
	@grep -h 'cannot run: 2 drivers have no parasitics' $(CHECKS)/flat_bad/open.log || \
	    { cat $(CHECKS)/flat_bad/open.log; echo "flat timing stopped on the unextracted driver without naming it"; exit 1; }
	@echo "flat timing fails on the loaded output and the missing parasitics, and counts an open spare output apart, as it should"

clock-skew-bad:
	@mkdir -p $(CHECKS)/flat_bad
	@$(call flat_case,$(FLAT_CASE)/block_late_clock.spef,$(FLAT_CASE)/constraints.sdc,$(CHECKS)/flat_bad/late_clock.log); \
	grep -q '^clock skew: FAIL' $(CHECKS)/flat_bad/late_clock.log && \
	grep -q '^FAIL skew clock u_block1/capture/CLK' $(CHECKS)/flat_bad/late_clock.log || \
	    { cat $(CHECKS)/flat_bad/late_clock.log; echo "clock skew passed the late clock"; exit 1; }
	@grep -h '^FAIL skew' $(CHECKS)/flat_bad/late_clock.log
	@$(call flat_case,$(FLAT_CASE)/block_late_clock.spef,$(FLAT_CASE)/clock_slew.sdc,$(CHECKS)/flat_bad/clock_slew.log); \
	grep -q '^FAIL clock slew u_block1/capture/CLK' $(CHECKS)/flat_bad/clock_slew.log && \
	grep -q '^clock skew: FAIL' $(CHECKS)/flat_bad/clock_slew.log || \
	    { cat $(CHECKS)/flat_bad/clock_slew.log; echo "clock slew passed the slow clock edge"; exit 1; }
	@grep -h '^FAIL clock slew' $(CHECKS)/flat_bad/clock_slew.log
	@$(call flat_case,$(FLAT_CASE)/block_tree_slow.spef,$(FLAT_CASE)/clock_slew.sdc,$(CHECKS)/flat_bad/tree_slew.log,block_tree.v,block_tree.spef); \
	grep -q '^FAIL clock slew u_block1/clock_buffer/A' $(CHECKS)/flat_bad/tree_slew.log && \
	[ $$(grep -c '^FAIL clock slew' $(CHECKS)/flat_bad/tree_slew.log) -eq 1 ] && \
	grep -q '^clock skew: FAIL' $(CHECKS)/flat_bad/tree_slew.log || \
	    { cat $(CHECKS)/flat_bad/tree_slew.log; echo "clock slew passed the slow edge at a clock buffer"; exit 1; }
	@grep -h '^FAIL clock slew' $(CHECKS)/flat_bad/tree_slew.log
	@echo "clock skew fails on the late clock and the slow clock edge at a register and at a buffer as it should"

.PHONY: flat-sessions flat-timing clock-skew flat-timing-bad clock-skew-bad

# ============================================================================
# Gate-level simulation of the final netlists
# ============================================================================

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(call both_memories,$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v,$(TOP_SRAM_MODEL))
level_netlists = $(call final_netlist,mtp_sector) $(if $(filter mtp_top,$(1)),$(call final_netlist,mtp_top))

# $(call gate_files,FILELIST,FILES,DEFINES)
gate_files = mkdir -p $(dir $(1)); \
    { echo "+define+FUNCTIONAL"; $(foreach define,$(3),echo "+define+$(define)";) \
      echo "-I$(SRAM_MODELS)"; echo "-I$(dir $(1))"; \
      for file in $(GATE_MODELS) $(2); do echo "$$file"; done; } > $(1)

# $(call require_files,CHECK,FILES) names every missing file and fails
require_files = missing=""; \
    for file in $(2); do [ -f "$$file" ] || missing="$$missing $$file"; done; \
    [ -z "$$missing" ] || { echo "$(1): cannot run: missing$$missing"; false; }

# $(call gate_run,CHECK,FILELIST,TOP,LOG,ARGUMENTS) passes on the
# simulator's exit status and the bench's last verdict line
gate_run = $(call gate_simulate,$(2),$(3),$(4),$(5)); status=$$?; \
    grep -E '^(FAIL|chain |control |MBIST_STATUS|ID register|march )' $(4); \
    verdict=$$(grep -E '^[a-z ]+: (PASS|FAIL)' $(4) | tail -1); \
    [ -n "$$verdict" ] || { grep -i -m 5 error $(4); verdict="$(1): FAIL (no verdict in $(4))"; }; \
    echo "$$verdict"; \
    [ $$status -eq 0 ] && case "$$verdict" in *": PASS"*) true ;; *) false ;; esac

# ============================================================================
# Scan shift through every chain
# ============================================================================

SCAN_CHAINS_mtp_sector := 4
SCAN_CHAINS_mtp_top    := 20

# $(call scan_shift,LEVEL,NETLISTS,DIR,DEFINES): chain lengths traced in
# the netlist, then a shift of that many cycles through each chain. Every
# cell is kept, since opt_clean would drop a flop whose output drives
# nothing (a spare), and the chain check must count it.
scan_shift = mkdir -p $(3); \
    { $(call require_files,scan shift $(1),$(2)); } && \
    { yosys -q -l $(3)/netlist.log -p "read_liberty -lib $(LIB_SLOW); \
          $(foreach lib,$(call both_memories,$(SRAM_LIB_SLOW),$(TOP_SRAM_LIB_SLOW)),read_liberty -lib $(lib);) \
          read_verilog $(2); hierarchy -top $(1); setattr -set keep 1 t:*; opt_clean; \
          write_json $(3)/netlist.json" > /dev/null 2>&1 || \
      { echo "scan shift $(1): cannot run: the netlist does not read ($(3)/netlist.log)"; false; }; } && \
    { python3 checks/scan_chains.py --json $(3)/netlist.json --top $(1) --chains $(SCAN_CHAINS_$(1)) \
          --liberty $(LIB_SLOW) --include $(3)/chains.svh > $(3)/chains.log 2>&1; \
      status=$$?; cat $(3)/chains.log; [ $$status -eq 0 ]; } && \
    { $(call gate_files,$(3)/files.f,$(2) checks/sim/scan_shift_tb.sv,$(4)); \
      $(call gate_run,scan shift,$(3)/files.f,scan_shift_tb,$(3)/shift.log); }

scan-shift:
	@failed=0; \
	$(call scan_shift,mtp_sector,$(call level_netlists,mtp_sector),$(CHECKS)/scan/mtp_sector,) || failed=1; \
	$(call scan_shift,mtp_top,$(call level_netlists,mtp_top),$(CHECKS)/scan/mtp_top,TOP_LEVEL) || failed=1; \
	[ $$failed -eq 0 ] && echo "scan shift: PASS (both levels)" || { echo "scan shift: FAIL"; false; }

# The sector netlist with chain 1's first flop held out of shift, chain 3
# cut at its first flop, a flop taken out of its chain that stays whole,
# that flop tied off like a spare beside a tied spare and a clocked one,
# a latch, and a tied spare alone, which passes. Last, the chain check
# with a missing cell library and one without flops. Spares are counted
# against the sector netlist itself, which holds groups from release 1.2 on.
SCAN_BAD := $(CHECKS)/scan_bad
base_spares = awk '$$1 == "mtp_sector" { print $$4 }' $(SCAN_BAD)/base/chains.log

scan-shift-bad:
	@rm -rf $(SCAN_BAD)
	@mkdir -p $(SCAN_BAD)
	@python3 tests/cases/scan_chain_bad.py $(call final_netlist,mtp_sector) $(SCAN_BAD)
	@{ $(call scan_shift,mtp_sector,$(call final_netlist,mtp_sector),$(SCAN_BAD)/base,); } > $(SCAN_BAD)/base.log 2>&1 || \
	    { cat $(SCAN_BAD)/base.log; echo "scan shift bad cases: the sector netlist itself fails"; exit 1; }
	@if { $(call scan_shift,mtp_sector,$(SCAN_BAD)/enable.v,$(SCAN_BAD)/enable,); } > $(SCAN_BAD)/enable.log 2>&1; then \
	    cat $(SCAN_BAD)/enable.log; echo "scan shift passed the flop held out of shift"; exit 1; \
	fi; \
	grep -q '^FAIL chain 1:' $(SCAN_BAD)/enable/shift.log && \
	[ $$(grep -c '^FAIL chain' $(SCAN_BAD)/enable/shift.log) -eq 1 ] || \
	    { cat $(SCAN_BAD)/enable.log; echo "scan shift did not find chain 1 alone"; exit 1; }; \
	grep -h '^FAIL chain' $(SCAN_BAD)/enable/shift.log
	@if { $(call scan_shift,mtp_sector,$(SCAN_BAD)/cut.v,$(SCAN_BAD)/cut,); } > $(SCAN_BAD)/cut.log 2>&1; then \
	    cat $(SCAN_BAD)/cut.log; echo "scan shift passed the cut chain"; exit 1; \
	fi; \
	grep '^FAIL mtp_sector: the chain from scan_in\[3\] ends after 0 flops' $(SCAN_BAD)/cut/chains.log || \
	    { cat $(SCAN_BAD)/cut.log; echo "scan shift did not find the cut in chain 3"; exit 1; }; \
	grep '^scan chains: FAIL' $(SCAN_BAD)/cut/chains.log
	@if { $(call scan_shift,mtp_sector,$(SCAN_BAD)/removed.v,$(SCAN_BAD)/removed,); } > $(SCAN_BAD)/removed.log 2>&1; then \
	    cat $(SCAN_BAD)/removed.log; echo "scan shift passed the flop taken out of its chain"; exit 1; \
	fi; \
	grep '^FAIL' $(SCAN_BAD)/removed/chains.log | diff $(SCAN_BAD)/removed.expect - || \
	    { cat $(SCAN_BAD)/removed.log; echo "scan shift did not find the flop taken out of its chain alone"; exit 1; }; \
	cat $(SCAN_BAD)/removed.expect
	@if { $(call scan_shift,mtp_sector,$(SCAN_BAD)/tied.v,$(SCAN_BAD)/tied,); } > $(SCAN_BAD)/tied.log 2>&1; then \
	    cat $(SCAN_BAD)/tied.log; echo "scan shift passed the tied-off flop and the clocked spare"; exit 1; \
	fi; \
	sort $(SCAN_BAD)/tied.expect > $(SCAN_BAD)/tied/expect.sorted; \
	grep '^FAIL' $(SCAN_BAD)/tied/chains.log | sort | diff $(SCAN_BAD)/tied/expect.sorted - && \
	[ "$$(awk '$$1 == "mtp_sector" { print $$4 }' $(SCAN_BAD)/tied/chains.log)" = $$(($$($(base_spares)) + 1)) ] || \
	    { cat $(SCAN_BAD)/tied.log; echo "scan shift did not find the tied-off flop and the clocked spare alone"; exit 1; }; \
	cat $(SCAN_BAD)/tied.expect
	@if { $(call scan_shift,mtp_sector,$(SCAN_BAD)/latch.v,$(SCAN_BAD)/latch,); } > $(SCAN_BAD)/latch.log 2>&1; then \
	    cat $(SCAN_BAD)/latch.log; echo "scan shift passed the latch"; exit 1; \
	fi; \
	grep '^FAIL' $(SCAN_BAD)/latch/chains.log | diff $(SCAN_BAD)/latch.expect - || \
	    { cat $(SCAN_BAD)/latch.log; echo "scan shift did not find the latch alone"; exit 1; }; \
	cat $(SCAN_BAD)/latch.expect
	@{ $(call scan_shift,mtp_sector,$(SCAN_BAD)/spare.v,$(SCAN_BAD)/spare,); } > $(SCAN_BAD)/spare.log 2>&1 || \
	    { cat $(SCAN_BAD)/spare.log; echo "scan shift failed the tied spare on no chain"; exit 1; }; \
	grep ", $$(($$($(base_spares)) + 1)) spare and 0 by design off the chains$$" $(SCAN_BAD)/spare/chains.log || \
	    { cat $(SCAN_BAD)/spare.log; echo "scan shift did not count the tied spare"; exit 1; }
	@for library in $(SCAN_BAD)/absent.lib $(SRAM_LIB_SLOW); do \
	    if python3 checks/scan_chains.py --json $(SCAN_BAD)/spare/netlist.json --top mtp_sector --chains 4 \
	        --liberty $$library --include $(SCAN_BAD)/library.svh > $(SCAN_BAD)/library.log 2>&1; then \
	        cat $(SCAN_BAD)/library.log; echo "scan chains ran without flops from $$library"; exit 1; \
	    fi; \
	    grep '^scan chains: cannot run: ' $(SCAN_BAD)/library.log || \
	        { cat $(SCAN_BAD)/library.log; echo "scan chains did not say why it cannot run"; exit 1; }; \
	done
	@echo "scan shift fails on the held flop, the cut chain, the flops and the latch off the chains," \
	    "the clocked spare and a library without flops as it should"

.PHONY: scan-shift scan-shift-bad

# ============================================================================
# Control outputs known after reset
# ============================================================================

RESET_DIR := $(CHECKS)/reset_outputs

# $(call reset_outputs,NETLISTS,DIR,ID) also reads the ID register,
# which must hold ID
reset_outputs = mkdir -p $(2); \
    { $(call require_files,reset outputs,$(1)); } && \
    { $(call gate_files,$(2)/files.f,$(1) checks/sim/top_gate_tb.sv,); \
      $(call gate_run,reset outputs,$(2)/files.f,top_gate_tb,$(2)/reset.log,+check=reset +chip_id=$(3) +core_period_ns=$(TOP_CORE_PERIOD)); }

reset-outputs:
	@$(call reset_outputs,$(call level_netlists,mtp_top),$(RESET_DIR),$(TOP_CHIP_ID))

# The top netlist with trig_valid cut from its driver, and the final
# netlists held to an ID of 0
reset-outputs-bad:
	@mkdir -p $(RESET_DIR)/bad
	@$(call require_files,reset outputs,$(call final_netlist,mtp_top))
	@python3 tests/cases/reset_outputs_bad.py $(call final_netlist,mtp_top) $(RESET_DIR)/bad/mtp_top.v
	@if $(call reset_outputs,$(call final_netlist,mtp_sector) $(RESET_DIR)/bad/mtp_top.v,$(RESET_DIR)/bad,$(TOP_CHIP_ID)); then \
	    echo "reset outputs passed the undriven trig_valid"; exit 1; \
	fi; \
	grep -q '^FAIL cycle 300 after reset: trig_valid z' $(RESET_DIR)/bad/reset.log || \
	    { echo "reset outputs did not name trig_valid"; exit 1; }
	@if $(call reset_outputs,$(call level_netlists,mtp_top),$(RESET_DIR)/bad_id,00000000); then \
	    echo "reset outputs passed the wrong ID"; exit 1; \
	fi; \
	grep -q -E '^FAIL ID register reads [0-9a-f]{8}, expected 00000000$$' $(RESET_DIR)/bad_id/reset.log && \
	[ $$(grep -c '^FAIL' $(RESET_DIR)/bad_id/reset.log) -eq 1 ] || \
	    { echo "reset outputs did not name the ID alone"; exit 1; }
	@echo "reset outputs fails on the undriven trig_valid and the wrong ID as it should"

.PHONY: reset-outputs reset-outputs-bad

# ============================================================================
# Memory BIST of all 18 macros
# ============================================================================

MBIST_DIR := $(CHECKS)/mbist

# $(call mbist,DIR,DEFINES,CYCLES[,MONITOR_OPTIONS]) runs the BIST with a
# monitor on each memory's BIST port, found in the netlists, and expects
# the run to last CYCLES
mbist = mkdir -p $(1); \
    { $(call require_files,mbist,$(call level_netlists,mtp_top)); } && \
    { python3 checks/bist_macros.py --top-netlist $(call final_netlist,mtp_top) \
          --sector-netlist $(call final_netlist,mtp_sector) --include $(1)/macros.svh $(4) > $(1)/macros.log 2>&1; \
      status=$$?; cat $(1)/macros.log; [ $$status -eq 0 ]; } && \
    { $(call gate_files,$(1)/files.f,$(call level_netlists,mtp_top) checks/sim/top_gate_tb.sv,BIST_PORTS $(2)); \
      $(call gate_run,mbist,$(1)/files.f,top_gate_tb,$(1)/bist.log,+check=bist +bist_cycles=$(3) +core_period_ns=$(TOP_CORE_PERIOD)); }

mbist:
	@$(call mbist,$(MBIST_DIR),,$(TOP_BIST_CYCLES))

# One read data bit of sector 2's bank 1 stuck at 1, a run expected to
# last twice as long, address bit 0 of readout buffer 1's BIST port stuck
# at 0, and a top netlist whose second readout buffer is misnamed
mbist-bad:
	@if $(call mbist,$(MBIST_DIR)/bad,INJECT_FAULT,$(TOP_BIST_CYCLES)); then \
	    echo "mbist passed the stuck read data bit"; exit 1; \
	fi; \
	grep -q '^FAIL macro sector 2 bank 1 (bit 9)' $(MBIST_DIR)/bad/bist.log && \
	[ $$(grep -c '^FAIL' $(MBIST_DIR)/bad/bist.log) -eq 1 ] || \
	    { echo "mbist did not report sector 2 bank 1 alone"; exit 1; }
	@if $(call mbist,$(MBIST_DIR)/bad_length,,$$(($(TOP_BIST_CYCLES) * 2))); then \
	    echo "mbist passed a run of half the length"; exit 1; \
	fi; \
	grep -q '^FAIL march: $(TOP_BIST_CYCLES) cycles from the first access to the last, expected ' $(MBIST_DIR)/bad_length/bist.log && \
	[ $$(grep -c '^FAIL' $(MBIST_DIR)/bad_length/bist.log) -eq 1 ] || \
	    { echo "mbist did not report the run's length alone"; exit 1; }
	@if $(call mbist,$(MBIST_DIR)/bad_address,,$(TOP_BIST_CYCLES),--stuck-address 17); then \
	    echo "mbist passed the stuck address bit"; exit 1; \
	fi; \
	grep -q '^FAIL port readout buffer 1: ' $(MBIST_DIR)/bad_address/bist.log && \
	grep -q '^FAIL macro readout buffer 1 (bit 17)' $(MBIST_DIR)/bad_address/bist.log && \
	[ $$(grep -c '^FAIL' $(MBIST_DIR)/bad_address/bist.log) -eq 2 ] || \
	    { echo "mbist did not report readout buffer 1 alone"; exit 1; }
	@mkdir -p $(MBIST_DIR)/bad_name
	@sed 's/\\u_robuf1\.u_macro /\\u_robuf9.u_macro /' $(call final_netlist,mtp_top) > $(MBIST_DIR)/bad_name/mtp_top.v
	@if python3 checks/bist_macros.py --top-netlist $(MBIST_DIR)/bad_name/mtp_top.v --sector-netlist $(call final_netlist,mtp_sector) \
	    --include $(MBIST_DIR)/bad_name/macros.svh > $(MBIST_DIR)/bad_name/macros.log 2>&1; then \
	    echo "mbist took a top without readout buffer 1"; exit 1; \
	fi; \
	grep '^mbist: cannot run: mtp_top holds readout buffers \[0, 9\], not 0 to 1$$' $(MBIST_DIR)/bad_name/macros.log || \
	    { cat $(MBIST_DIR)/bad_name/macros.log; echo "mbist did not name the missing readout buffer"; exit 1; }
	@echo "mbist fails on the stuck bit in sector 2 bank 1, the run's length, the stuck address bit and the missing buffer as it should"

.PHONY: mbist mbist-bad

# ============================================================================
# Whole sign-off
# ============================================================================

SIGNOFF_BUILD_RELEASE1 := sector-gds sector-views top-gds eco-sector-views eco-top spares-sector-views spares-top \
                          eco2-sector-views eco2-top
# Release 2.1 takes its pins from release 1.3's final layouts, and its
# equivalence reference is release 1.3's synthesis of each level. Release
# 3.0's top takes release 1.3's sector views and pin order, and release
# 4.0 both levels' pins. The buffer current check of each release reads
# its bench copy, release 2.1's included.
SIGNOFF_BUILD_LATEST := eco2-sector-views eco2-top speed-src speed-sector speed-top deep-src deep-bench-src deep \
                        rev2-src rev2-sector rev2-top
PROJECT_CHECKS := flat-timing clock-skew scan-shift reset-outputs mbist \
                  current-density topmetal2-spacing outline abstract-antenna \
                  handoff-sdc-check
HANDOFF_STEPS  := power-reports

# Each release's configurations, with the folder of each run, and the
# variables that point the project checks at its layouts
RELEASES_RELEASE1 := release1.0 release1.1 release1.2 release1.3
RELEASES_LATEST   := release4.0 release3.0 release2.1
RUNS_release4.0   := mtp_sector_speed:build/speed/signoff/mtp_sector mtp_top_speed:build/speed/signoff/mtp_top
RUNS_release3.0   := mtp_sector_eco2:build/eco2/signoff/mtp_sector mtp_top_deep:build/deep/signoff/mtp_top
RUNS_release2.1   := mtp_sector_rev2:build/rev2/signoff/mtp_sector mtp_top_rev2:build/rev2/signoff/mtp_top
RUNS_release1.0   := mtp_sector:build/signoff/mtp_sector mtp_top:build/signoff/mtp_top
RUNS_release1.1   := mtp_sector_eco1:build/eco1/signoff/mtp_sector mtp_top_eco1:build/eco1/signoff/mtp_top
RUNS_release1.2   := mtp_sector_spares:build/spares/signoff/mtp_sector mtp_top_spares:build/spares/signoff/mtp_top
RUNS_release1.3   := mtp_sector_eco2:build/eco2/signoff/mtp_sector mtp_top_eco2:build/eco2/signoff/mtp_top
CHECK_VARS_release2.1 := CHECK_SECTOR=build/rev2/mtp_sector CHECK_TOP=build/rev2/mtp_top \
                         SIGNOFF_OUT=build/rev2/signoff CHECKS=build/rev2/checks \
                         POWER_REPORTS=build/rev2/handoff_reports \
                         BREAKDOWN_SIGNOFF=build/rev2/signoff BREAKDOWN_OUT=build/rev2/power_breakdown
CHECK_VARS_release1.0 :=
CHECK_VARS_release1.1 := CHECK_SECTOR=build/eco1/mtp_sector CHECK_TOP=build/eco1/mtp_top \
                         SIGNOFF_OUT=build/eco1/signoff CHECKS=build/eco1/checks \
                         POWER_REPORTS=build/eco1/handoff_reports
CHECK_VARS_release1.2 := CHECK_SECTOR=build/spares/mtp_sector CHECK_TOP=build/spares/mtp_top \
                         SIGNOFF_OUT=build/spares/signoff CHECKS=build/spares/checks \
                         POWER_REPORTS=build/spares/handoff_reports
CHECK_VARS_release1.3 := CHECK_SECTOR=build/eco2/mtp_sector CHECK_TOP=build/eco2/mtp_top \
                         SIGNOFF_OUT=build/eco2/signoff CHECKS=build/eco2/checks \
                         POWER_REPORTS=build/eco2/handoff_reports SPARE_MAPPING=eco/empty_veto.map
# Release 3.0 is release 1.3's sector, with its own sign-off run, under a
# new top whose readout buffers are 1024 x 64. The top's 31 spare groups
# are those of release 1.2's grid on the wider east column.
CHECK_VARS_release3.0 := CHECK_SECTOR=build/eco2/mtp_sector CHECK_TOP=build/deep/mtp_top \
                         SIGNOFF_OUT=build/deep/signoff SIGNOFF_DIR_mtp_sector=build/eco2/signoff/mtp_sector \
                         CHECKS=build/deep/checks POWER_REPORTS=build/deep/handoff_reports \
                         SPARE_MAPPING=eco/empty_veto.map SPARE_GROUPS_mtp_top=31 \
                         TOP_SRAM_NAME=RM_IHPSG13_1P_1024x64_c2_bm_bist TOP_BIST_CYCLES=20480 \
                         TOP_CHIP_ID=4D545044 TOP_DIE_UM=3212.64x2906.82

# Release 4.0 is release 1.3's function at 7.5606 ns, both levels laid
# out anew, with the speed grade's constraints
CHECK_VARS_release4.0 := CHECK_SECTOR=build/speed/mtp_sector CHECK_TOP=build/speed/mtp_top \
                         SIGNOFF_OUT=build/speed/signoff CHECKS=build/speed/checks \
                         POWER_REPORTS=build/speed/handoff_reports TOP_CORE_PERIOD=7.5606 CORE_PERIOD=7.5606 \
                         CHECK_SDC_mtp_sector=constraints/mtp_sector_speed CHECK_SDC_mtp_top=constraints/mtp_top_speed

# Checks of one release's layouts only
RELEASE_CHECKS_release4.0 := spare-check speed-lead-report buffer-current speed-bench speed-bench-four-state \
                             speed-antenna-strict tap-status-crossing
RELEASE_CHECKS_release3.0 := spare-check deep-lead-report buffer-current deep-bench deep-bench-four-state
RELEASE_CHECKS_release2.1 := spare-check power-breakdown buffer-current
RELEASE_CHECKS_release1.0 :=
RELEASE_CHECKS_release1.1 :=
RELEASE_CHECKS_release1.2 := spare-check spares-utilization
RELEASE_CHECKS_release1.3 := spare-check eco2-base eco2-top-nets layer-diff

# The run's name and the commit that it builds, for the hand-off reports
COMMIT ?= $(shell git rev-parse --short=7 HEAD 2> /dev/null)$(shell git status --porcelain 2> /dev/null | grep -q . && echo -modified)
RUN    ?= local

# Releases 4.0, 3.0 and 2.1 to GDS, sign-off's whole run of their
# configurations (each sector first, whose run its top needs; release
# 1.3's sector for release 3.0's top), then every project check, the drop and current reports and each
# release's own checks. signoff-release1 does the same for releases 1.0
# to 1.3 and their eight configurations. Each step runs even when one before it
# failed, and the summary gives one line a step. A configuration passes
# only on SIGNOFF PASS, since an open item still leaves the exit status
# at 0.
signoff:          RELEASES      = $(RELEASES_LATEST)
signoff:          SIGNOFF_BUILD = $(SIGNOFF_BUILD_LATEST)
signoff:          SUMMARY       = build/checks/summary_latest
signoff-release1: RELEASES      = $(RELEASES_RELEASE1)
signoff-release1: SIGNOFF_BUILD = $(SIGNOFF_BUILD_RELEASE1)
signoff-release1: SUMMARY       = build/checks/summary

signoff signoff-release1:
	@rm -rf $(SUMMARY)
	@mkdir -p $(SUMMARY)
	@$(MAKE) --no-print-directory $(SIGNOFF_BUILD) > $(SUMMARY)/build.log 2>&1 || \
	    { tail -20 $(SUMMARY)/build.log; echo "signoff: FAIL (the build stopped, $(SUMMARY)/build.log)"; exit 1; }
	@for release in $(RELEASES); do \
	    case $$release in \
	        release4.0) runs="$(RUNS_release4.0)" ;; \
	        release3.0) runs="$(RUNS_release3.0)" ;; \
	        release2.1) runs="$(RUNS_release2.1)" ;; \
	        release1.0) runs="$(RUNS_release1.0)" ;; \
	        release1.1) runs="$(RUNS_release1.1)" ;; \
	        release1.2) runs="$(RUNS_release1.2)" ;; \
	        release1.3) runs="$(RUNS_release1.3)" ;; \
	    esac; \
	    for entry in $$runs; do \
	        config=$${entry%%:*}; out=$${entry#*:}; log=$(SUMMARY)/signoff_$$config.log; \
	        signoff run signoff/$$config.toml --out $$out > $$log 2>&1; \
	        echo "$$? $$(tail -1 $$log)" > $(SUMMARY)/signoff_$$config.status; \
	    done; \
	done
	@for release in $(RELEASES); do \
	    case $$release in \
	        release4.0) vars="$(CHECK_VARS_release4.0)"; extra="$(RELEASE_CHECKS_release4.0)" ;; \
	        release3.0) vars="$(CHECK_VARS_release3.0)"; extra="$(RELEASE_CHECKS_release3.0)" ;; \
	        release2.1) vars="$(CHECK_VARS_release2.1)"; extra="$(RELEASE_CHECKS_release2.1)" ;; \
	        release1.0) vars="$(CHECK_VARS_release1.0)"; extra="$(RELEASE_CHECKS_release1.0)" ;; \
	        release1.1) vars="$(CHECK_VARS_release1.1)"; extra="$(RELEASE_CHECKS_release1.1)" ;; \
	        release1.2) vars="$(CHECK_VARS_release1.2)"; extra="$(RELEASE_CHECKS_release1.2)" ;; \
	        release1.3) vars="$(CHECK_VARS_release1.3)"; extra="$(RELEASE_CHECKS_release1.3)" ;; \
	    esac; \
	    for check in $(PROJECT_CHECKS) $$extra $(HANDOFF_STEPS); do \
	        log=$(SUMMARY)/$$release.$$check.log; \
	        $(MAKE) --no-print-directory $$check $$vars RUN="$(RUN)" COMMIT="$(COMMIT)" > $$log 2>&1; \
	        echo "$$?" > $(SUMMARY)/$$release.$$check.status; \
	    done; \
	done
	@passed=0; failed=0; \
	for entry in $(foreach release,$(RELEASES),$(RUNS_$(release))); do \
	    config=$${entry%%:*}; \
	    read status verdict < $(SUMMARY)/signoff_$$config.status; \
	    if [ "$$status" -eq 0 ] && [ "$${verdict%% *}" = SIGNOFF ] && \
	       [ "$$(echo $$verdict | cut -d' ' -f2)" = PASS ]; then result=pass; passed=$$((passed + 1)); \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-5s %-34s %s\n' $$result "signoff $$config" "$$verdict"; \
	done; \
	for release in $(RELEASES); do \
	    case $$release in \
	        release4.0) extra="$(RELEASE_CHECKS_release4.0)" ;; \
	        release3.0) extra="$(RELEASE_CHECKS_release3.0)" ;; \
	        release2.1) extra="$(RELEASE_CHECKS_release2.1)" ;; \
	        release1.0) extra="$(RELEASE_CHECKS_release1.0)" ;; \
	        release1.1) extra="$(RELEASE_CHECKS_release1.1)" ;; \
	        release1.2) extra="$(RELEASE_CHECKS_release1.2)" ;; \
	        release1.3) extra="$(RELEASE_CHECKS_release1.3)" ;; \
	    esac; \
	    for check in $(PROJECT_CHECKS) $$extra $(HANDOFF_STEPS); do \
	        log=$(SUMMARY)/$$release.$$check.log; \
	        if [ "$$(cat $(SUMMARY)/$$release.$$check.status)" -eq 0 ]; then result=pass; passed=$$((passed + 1)); \
	        else result=FAIL; failed=$$((failed + 1)); fi; \
	        printf '%-5s %-34s %s\n' $$result "$$release $$check" "$$log"; \
	    done; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every project check's bad case, and the reports' own
CHECKS_BAD := $(addsuffix -bad,$(PROJECT_CHECKS) spare-check $(HANDOFF_STEPS)) handoff-bad handoff-open-bad \
              spare-check-mapping-bad eco2-base-bad layer-diff-bad eco2-top-nets-bad \
              sector-groute-bad sector-route-bad eco-src-bad power-breakdown-bad rev2-gate-monitors-bad \
              rev2-bench-patch-bad rev2-full-queue-bad deep-bench-bad speed-bench-full-bad lane-fill-bad \
              antenna-strict-bad repair-src-bad tap-status-crossing-bad

checks-bad: $(CHECKS_BAD)
	@echo "every project check fails on its bad case"

.PHONY: signoff signoff-release1 checks-bad
