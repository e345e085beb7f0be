# ============================================================================
# rev2_mutants.mk   clock gate enables stuck, caught by the bench
# ============================================================================

# Every gate of the Lenana-MTP Specification, section 14.2, with its enable stuck at 1 and at 0, one
# mutant a run, must fail the bench with the gate monitors. One build of
# the bench with tests/cases/gate_enable_mutants.sv serves every mutant and
# the control runs, which force nothing and must pass. A mutant that no
# monitor can see may survive only with a line 'GATE VALUE reason' in
# eco/gate_mutants.known.
REV2_MUTANTS        := $(REV2)/gate_mutants
REV2_MUTANT_CASE    := tests/cases/gate_enable_mutants.sv
REV2_MUTANT_BINARY  := $(REV2_MUTANTS)/obj/Vmtp_tb
REV2_MUTANT_KNOWN   := eco/gate_mutants.known
REV2_MUTANT_TABLE   := $(REV2_MUTANTS)/mutants.txt
REV2_MUTANT_JOBS    := 4
REV2_MUTANT_TIMEOUT := 600

# Gate and a run with its own events. A gate stuck shut fails its monitor
# already in the first checked cycles, while the sector resets are still
# held by their synchronizers, so each run is chosen for the events after.
REV2_MUTANT_GATES := \
    u_sector0.u_sorter.g_set[0].u_data_gate:workload \
    u_sector0.u_sorter.g_set[1].u_data_gate:workload \
    u_sector0.u_sorter.g_set[2].u_data_gate:workload \
    u_sector0.u_sorter.g_set[3].u_data_gate:workload \
    u_sector0.u_sorter.u_result_gate:workload \
    u_sector0.u_link_input.u_crossing_gate:bc0 \
    u_sector0.g_lane[0].u_queue.u_pointer_gate:collisions \
    u_sector0.g_lane[1].u_queue.u_pointer_gate:collisions \
    u_sector0.u_control_port.u_lane_enable_gate:lane \
    u_sector0.u_control_port.g_counter[0].u_stale_gate:tables \
    u_sector0.u_control_port.g_counter[1].u_stale_gate:tables \
    u_sector0.u_control_port.g_counter[0].u_full_gate:tables \
    u_sector0.u_control_port.g_counter[1].u_full_gate:tables \
    u_sector0.u_bist_collar.u_fail_gate:bist \
    u_crossing.u_crossing_gate:bc0 \
    u_crossing.u_close_gate:bc0 \
    u_readout.u_pointer_gate:readout \
    u_readout.u_fill_gate:readout \
    u_readout.u_bcid_gate:readout \
    u_readout.u_fail_gate:bist \
    u_reg_file.u_sequence_gate:tables \
    u_reg_file.u_rdata_gate:tables \
    u_reg_file.u_latency_gate:tables \
    u_reg_file.u_discard_gate:saturation \
    u_reg_file.u_overrun_gate:saturation \
    u_mbist.u_sequence_gate:bist \
    u_mbist.u_status_gate:bist \
    u_bridge.u_core_gate:tables \
    u_tap.u_dr_gate:bist \
    u_tap.u_ir_gate:bist

REV2_MUTANT_RUNS    := $(sort $(foreach entry,$(REV2_MUTANT_GATES),$(lastword $(subst :, ,$(entry)))))
REV2_MUTANT_UNKNOWN := u_sector0.u_no_such_gate

# $(call mutant_job,LOG,RUN,PLUSARGS) is one line of the job list: the log
# and the bench's arguments. xargs joins a line that ends in a blank to the
# next, hence the strip.
mutant_job = '$(strip $(REV2_MUTANTS)/runs/$(1).log $(call bench_args,$(2)) +period_ns=$(CORE_PERIOD) $(3))'

REV2_MUTANT_JOB_LIST = \
    $(foreach run,$(REV2_MUTANT_RUNS),$(call mutant_job,control.$(run),$(run),)) \
    $(foreach entry,$(REV2_MUTANT_GATES),$(foreach value,1 0, \
        $(call mutant_job,$(firstword $(subst :, ,$(entry))).$(value),$(lastword $(subst :, ,$(entry))), \
               +mutant_gate=$(firstword $(subst :, ,$(entry))) +mutant_value=$(value)))) \
    $(call mutant_job,unknown_gate,readout,+mutant_gate=$(REV2_MUTANT_UNKNOWN) +mutant_value=1)

# ---------------------------------------------------------------- the build
$(REV2_MUTANT_BINARY): $(REV2_SRC)/applied $(REV2_MUTANT_CASE)
	$(MAKE) --no-print-directory -C $(REV2_SRC) -f tb/bench.mk $(abspath $@) \
	    BENCH_DIR=$(abspath $(REV2_MUTANTS)) \
	    BENCH_TB="tb/mtp_model_pkg.sv tb/mtp_tb.sv $(abspath $(REV2_MUTANT_CASE))"

# ----------------------------------------------------------------- the runs
# A mutant is caught when its run fails a check; a run that ends without
# BENCH PASS and without a failed check has no verdict and fails the target.
rev2-gate-mutants: $(REV2_MUTANT_BINARY)
	@rm -rf $(REV2_MUTANTS)/runs $(REV2_MUTANT_TABLE)
	@mkdir -p $(REV2_MUTANTS)/runs

# Mutants and control runs, four at a time
	@printf '%s\n' $(REV2_MUTANT_JOB_LIST) | \
	    xargs -P $(REV2_MUTANT_JOBS) -L 1 sh -c 'log=$$0; \
	        timeout $(REV2_MUTANT_TIMEOUT) $(abspath $(REV2_MUTANT_BINARY)) "$$@" > "$$log" 2>&1; true'

# Control runs and the unknown name
	@set -f; failed=0; \
	for run in $(REV2_MUTANT_RUNS); do \
	    log=$(REV2_MUTANTS)/runs/control.$$run.log; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && \
	       ! grep -q -e 'BENCH FAIL' -e 'ERROR' -e '%Error' -e 'gate_enable_mutants' $$log; then \
	        echo "control $$run: pass"; \
	    else \
	        echo "control $$run: FAIL ($$log)"; failed=1; \
	    fi; \
	done; \
	log=$(REV2_MUTANTS)/runs/unknown_gate.log; \
	if grep -q 'gate_enable_mutants: unknown gate $(REV2_MUTANT_UNKNOWN)' $$log && ! grep -q '^BENCH' $$log; then \
	    echo "unknown gate $(REV2_MUTANT_UNKNOWN): run stopped"; \
	else \
	    echo "unknown gate $(REV2_MUTANT_UNKNOWN): FAIL, the run went on ($$log)"; failed=1; \
	fi; \
	[ $$failed -eq 0 ] || { echo "rev2: the mutant bench fails without a mutant, see $(REV2_MUTANTS)/runs"; exit 1; }

# Verdicts and the table
	@set -f; caught=0; survived=0; known=0; stale=0; unsettled=0; \
	printf '%-52s %-5s %-10s %-8s %s\n' gate value run verdict "first failing line" > $(REV2_MUTANT_TABLE); \
	for entry in $(REV2_MUTANT_GATES); do \
	    gate=$${entry%%:*}; run=$${entry#*:}; \
	    for value in 1 0; do \
	        log=$(REV2_MUTANTS)/runs/$$gate.$$value.log; \
	        first=$$(grep -m 1 -e 'BENCH FAIL' -e 'ERROR' -e '%Error' -e '%Fatal' $$log); \
	        reason=$$(test -f $(REV2_MUTANT_KNOWN) && awk -v gate=$$gate -v value=$$value \
	            '$$1 == gate && $$2 == value { $$1 = ""; $$2 = ""; sub(/^ +/, ""); print }' $(REV2_MUTANT_KNOWN)); \
	        if ! grep -F -q -x "gate_enable_mutants: $$gate enable stuck at $$value" $$log; then \
	            verdict=none; first="not forced: $$(tail -1 $$log)"; unsettled=$$((unsettled + 1)); \
	        elif [ -n "$$first" ]; then \
	            verdict=caught; caught=$$((caught + 1)); \
	            if [ -n "$$reason" ]; then \
	                echo "$$gate $$value is caught but listed in $(REV2_MUTANT_KNOWN)"; stale=$$((stale + 1)); \
	            fi; \
	        elif [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	            verdict=survived; \
	            if [ -n "$$reason" ]; then first="known: $$reason"; known=$$((known + 1)); \
	            else first=-; survived=$$((survived + 1)); fi; \
	        else \
	            verdict=none; first="no verdict: $$(tail -1 $$log)"; unsettled=$$((unsettled + 1)); \
	        fi; \
	        printf '%-52s %-5s %-10s %-8s %s\n' $$gate $$value $$run $$verdict "$$first" >> $(REV2_MUTANT_TABLE); \
	    done; \
	done; \
	cat $(REV2_MUTANT_TABLE); \
	echo "rev2: $$caught mutants caught, $$survived survived, $$known known survivors, $$unsettled without a verdict"; \
	[ $$stale -eq 0 ] || { echo "rev2: $(REV2_MUTANT_KNOWN) lists $$stale caught mutants"; exit 1; }; \
	[ $$survived -eq 0 ] && [ $$unsettled -eq 0 ] || \
	    { echo "rev2: gate mutants not caught, see $(REV2_MUTANT_TABLE)"; exit 1; }
.PHONY: rev2-gate-mutants
