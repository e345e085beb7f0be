# ============================================================================
# checks.mk   the project's own sign-off checks
# ============================================================================

CHECKS        := build/checks
CHECK_LEVELS  := mtp_sector mtp_top
SIGNOFF_OUT   := build/signoff
LEF_DIR       := $(PLATFORM)/lef
CHECK_LEFS    := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# Final views of each level
final_def      = build/$(1)/final.def
final_gds      = build/$(1)/final.gds
final_netlist  = build/$(1)/final.v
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
	        --def build/$$level/final.def $$currents > $$log 2>&1 || failed=1; \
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
