# ============================================================================
# tools.mk   how each flow step calls the team's tools
# ============================================================================

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

# ---------------------------------------------------------------- synthesis
# $(call synthesize,LOG)
synthesize = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# ---------------------------------------------------------- place and route
# $(call pnr,SCRIPT,LOG) runs one stage script and fails on its exit
# status or on a message of its log that tools/log_rules.txt lists.
pnr = $(PNR_TOOL) -exit $(1) > $(2) 2>&1; tools/check_log.sh $(2) $$?

# --------------------------------------------------------------- simulation
# $(call simulate,FILELIST,TOP,SEED)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# -------------------------------------------------------------- equivalence
# $(call equivalence,NETLIST,WORK_DIR,LOG)
equivalence = tools/equiv.sh $(1) $(2) > $(3) 2>&1

tool-versions:
	@$(SYNTH_TOOL) --version | head -1
	@$(PNR_TOOL) --version | head -1
	@$(SIM_TOOL) --version | head -1
	@$(EQUIV_TOOL) --version | head -1
.PHONY: tool-versions
