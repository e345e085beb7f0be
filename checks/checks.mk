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
