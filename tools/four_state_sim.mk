# ============================================================================
# four_state_sim.mk   top-level testbench in the four-state simulator
# ============================================================================

# Needs BENCH_SOURCES, BENCH_RUNS, SRAM_MODELS and CORE_PERIOD from tb/bench.mk.
POPPY         ?= poppy
POPPY_THREADS ?= 3
FOUR_STATE_DIR := build/bench/four_state

$(FOUR_STATE_DIR)/files.f: $(BENCH_SOURCES)
	@mkdir -p $(FOUR_STATE_DIR)
	@{ echo "+define+FUNCTIONAL"; echo "-I$(SRAM_MODELS)"; \
	   for file in $(BENCH_SOURCES); do echo "$$file"; done; } > $@

# Same pass rule as the Verilator runs, and poppy's own exit status
bench-four-state: $(FOUR_STATE_DIR)/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    name=$${run%%.*}; args="+test=$$name"; seed=1; \
	    case $$run in *.*) seed=$${run#*.}; args="$$args +seed=$$seed";; esac; \
	    log=$(FOUR_STATE_DIR)/$$run.log; \
	    $(POPPY) sim -f $(FOUR_STATE_DIR)/files.f --top mtp_tb --seed $$seed --threads $(POPPY_THREADS) \
	        --cache $(FOUR_STATE_DIR)/cache $$args +period_ns=$(CORE_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        passed=$$((passed + 1)); echo "pass  $$args  ($$log)"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$args  ($$log)"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: bench-four-state

# ------------------------------------------------------------- RTL benches
# $(call four_state_simulate,FILELIST,TOP,LOG,ARGUMENTS,THREADS) compiles
# and runs a bench of its own in the four-state simulator, on THREADS
# threads for both steps.
four_state_simulate = $(POPPY) sim -f $(1) --top $(2) --threads $(5) --build-threads $(5) \
                      --cache $(dir $(1))cache $(4) > $(3) 2>&1

# ------------------------------------------------------------ gate netlists
# $(call gate_simulate,FILELIST,TOP,LOG,ARGUMENTS) runs a gate netlist with
# the kit's cell models. Their specify blocks are left out, so the run is
# zero-delay and the timing checks are sign-off's.
gate_simulate = $(POPPY) sim -nospecify -f $(1) --top $(2) --threads $(POPPY_THREADS) \
                --cache $(dir $(1))cache $(4) > $(3) 2>&1
