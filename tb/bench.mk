# ============================================================================
# bench.mk   build and run the top-level testbench
# ============================================================================

BENCH_DIR     := build/bench
BENCH_THREADS ?= 3
PDK_ROOT      ?= /opt/pdk
SRAM_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CORE_PERIOD   := 8.3167

# ------------------------------------------------------------------- sources
BENCH_RTL     := rtl/mtp_pkg.sv $(filter-out rtl/mtp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS  := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 $(sort $(wildcard tb/cells/*.v))
BENCH_TB      := tb/mtp_model_pkg.sv tb/mtp_tb.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)

# ---------------------------------------------------------------------- runs
# NAME or NAME.SEED, run as +test=NAME +seed=SEED
BENCH_RUNS    := workload collisions tables resets bist bc0 readout saturation random.1 random.2

bench_args     = +test=$(word 1,$(subst ., ,$(1))) $(if $(word 2,$(subst ., ,$(1))),+seed=$(word 2,$(subst ., ,$(1))))

# -------------------------------------------------------------------- build
$(BENCH_DIR)/obj/Vmtp_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mtp_tb \
	    -j $(BENCH_THREADS) +define+FUNCTIONAL -I$(SRAM_MODELS) \
	    -Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# ---------------------------------------------------------------------- runs
# A run passes when its last line is BENCH PASS and nothing failed before it.
bench: $(BENCH_DIR)/obj/Vmtp_tb
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    name=$${run%%.*}; args="+test=$$name"; \
	    case $$run in *.*) args="$$args +seed=$${run#*.}";; esac; \
	    log=$(BENCH_DIR)/$$run.log; \
	    $(BENCH_DIR)/obj/Vmtp_tb $$args +period_ns=$(CORE_PERIOD) > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && \
	       ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	        passed=$$((passed + 1)); status=pass; \
	    else \
	        failed=$$((failed + 1)); status=FAIL; \
	    fi; \
	    grep '^FIGURE' $$log | sed "s/^/    /"; \
	    echo "$$status  $$args  ($$log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-one: $(BENCH_DIR)/obj/Vmtp_tb
	@test -n "$(TEST)" || { echo "bench-one needs TEST=NAME or TEST=NAME.SEED"; exit 1; }
	$(BENCH_DIR)/obj/Vmtp_tb $(call bench_args,$(TEST)) +period_ns=$(CORE_PERIOD)

.PHONY: bench bench-one
