# ============================================================================
# checks.mk   the project's own sign-off checks
# ============================================================================

CHECKS        := build/checks
CHECK_LEVELS  := mtp_sector mtp_top
SIGNOFF_OUT   := build/signoff
LEF_DIR       := $(PLATFORM)/lef
CHECK_LEFS    := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# Final views of each level. Each can be pointed at an earlier stage's
# view on make's command line, such as FINAL_DEF_mtp_sector=build/mtp_sector/4_place.def.
FINAL_DEF_mtp_sector     ?= $(SECTOR)/final.def
FINAL_DEF_mtp_top        ?= $(TOP)/final.def
FINAL_GDS_mtp_top        ?= $(TOP)/final.gds
FINAL_NETLIST_mtp_sector ?= $(SECTOR)/final.v
FINAL_NETLIST_mtp_top    ?= $(TOP)/final.v
final_def      = $(FINAL_DEF_$(1))
final_gds      = $(FINAL_GDS_$(1))
final_netlist  = $(FINAL_NETLIST_$(1))
level_lefs     = $(CHECK_LEFS) $(if $(filter mtp_top,$(1)),$(SECTOR)/mtp_sector.lef)

# ============================================================================
# Current density
# ============================================================================

# Every supply segment that the sign-off drop analysis wrote, at both levels
current-density:
	@mkdir -p $(CHECKS)/current_density
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	    currents=$$(ls $(SIGNOFF_OUT)/$$level/ir/*.current.csv 2> /dev/null); \
	    log=$(CHECKS)/current_density/$$level.log; \
	    if [ -z "$$currents" ]; then \
	        echo "current density: $$level has no $(SIGNOFF_OUT)/$$level/ir/*.current.csv" | tee $$log; \
	        failed=1; continue; \
	    fi; \
	    lefs=""; \
	    for lef in $(CHECK_LEFS) $$([ $$level = mtp_top ] && echo $(SECTOR)/mtp_sector.lef); do \
	        lefs="$$lefs --lef $$lef"; \
	    done; \
	    python3 checks/current_density.py --tech-lef $(TECH_LEF) $$lefs \
	        --def $$([ $$level = mtp_top ] && echo $(call final_def,mtp_top) || echo $(call final_def,mtp_sector)) $$currents > $$log 2>&1 || failed=1; \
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
# Outline: the sector's utilization and shape, the top's channels
# ============================================================================

# $(call outline,LEVEL,DEF,LEFS,LOG)
outline = LEVEL=$(1) DEF_FILE=$(2) LEF_FILES="$(3)" \
          openroad -no_init -no_splash -exit checks/outline.tcl > $(4) 2>&1; \
          status=$$?; grep -v '^\[INFO' $(4); \
          [ $$status -eq 0 ] && [ "$$(tail -1 $(4))" = "outline: PASS" ]

outline:
	@mkdir -p $(CHECKS)/outline
	@failed=0; \
	$(call outline,mtp_sector,$(call final_def,mtp_sector),$(call level_lefs,mtp_sector),$(CHECKS)/outline/mtp_sector.log) || failed=1; \
	$(call outline,mtp_top,$(call final_def,mtp_top),$(call level_lefs,mtp_top),$(CHECKS)/outline/mtp_top.log) || failed=1; \
	exit $$failed

# A square sector at 15 % and a top with a 40 um channel
outline-bad:
	@mkdir -p $(CHECKS)/outline
	@if $(call outline,mtp_sector,tests/cases/outline_bad/sector.def,$(CHECK_LEFS),$(CHECKS)/outline/bad_sector.log); then \
	    echo "outline passed the square sector"; exit 1; \
	fi
	@if $(call outline,mtp_top,tests/cases/outline_bad/top.def,$(TECH_LEF) tests/cases/outline_bad/sector.lef,$(CHECKS)/outline/bad_top.log); then \
	    echo "outline passed the wide channel"; exit 1; \
	fi
	@grep -q '^FAIL utilization' $(CHECKS)/outline/bad_sector.log && \
	 grep -q '^FAIL aspect' $(CHECKS)/outline/bad_sector.log && \
	 grep -q '^FAIL channel: u_sector1 to u_sector2 40.00' $(CHECKS)/outline/bad_top.log || \
	    { echo "outline missed a broken rule"; exit 1; }
	@echo "outline fails on the square sector and the wide channel as it should"

.PHONY: outline outline-bad
