# ============================================================================
# lane_fill.mk   lane-queue fill run on release 1.3's top
# ============================================================================

LANE_FILL         := build/lane_fill
LANE_FILL_TB      := tests/lane_fill/lane_fill_tb.sv
LANE_FILL_CASE    := tests/cases/lane_fill_hold.sv
LANE_FILL_SEED    ?= 1
LANE_FILL_MIXES   ?= 6000
LANE_FILL_THREADS := 2

# Release 1.3's RTL and cell models as make patches them, the kit's SRAM
# models as the bench takes them
LANE_FILL_SOURCES = $(addprefix $(ECO2_SRC)/,$(BENCH_RTL) $(filter tb/%,$(BENCH_MODELS))) \
                    $(filter-out tb/%,$(BENCH_MODELS)) $(LANE_FILL_TB)

# ------------------------------------------------------------- file lists
# $(call lane_fill_list,LIST,SOURCES)
lane_fill_list = mkdir -p $(dir $(1)); \
    { echo "+define+FUNCTIONAL"; echo "-I$(SRAM_MODELS)"; \
      for file in $(2); do echo "$$file"; done; } > $(1)

$(LANE_FILL)/good/files.f: $(ECO2_SRC)/applied $(LANE_FILL_TB)
	@$(call lane_fill_list,$@,$(LANE_FILL_SOURCES))

$(LANE_FILL)/hold/files.f: $(ECO2_SRC)/applied $(LANE_FILL_TB) $(LANE_FILL_CASE)
	@$(call lane_fill_list,$@,$(LANE_FILL_SOURCES) $(LANE_FILL_CASE))

# ---------------------------------------------------------------- verdict
# $(call lane_fill_verdict,LOG,SEED,MIXES) passes a log whose run ended
# with its summary for SEED and MIXES, no lane-0 full edge and LANE FILL
# PASS last.
lane_fill_verdict = \
    if ! grep -q '^lane_fill: seed $(2), $(3) mixes, [1-9][0-9]* core edges' $(1); then \
        echo "lane fill: $(1) has no summary of seed $(2) with $(3) mixes"; false; \
    elif ! grep -q '^lane_fill: lane 0 full edges 0,' $(1); then \
        echo "lane fill: $(1) shows lane 0 full"; false; \
    elif grep -q '^ERROR' $(1); then \
        echo "lane fill: $(1) holds an error"; false; \
    elif [ "$$(tail -1 $(1))" != "LANE FILL PASS" ]; then \
        echo "lane fill: $(1) does not end with LANE FILL PASS"; false; \
    fi

# $(call lane_fill_run,LIST,LOG,ARGUMENTS) compiles and runs the bench in
# the four-state simulator, shows its summary and errors, and gives the
# run's exit status and wall time. A failed assertion or $$fatal ends the
# run with a non-zero status.
lane_fill_run = started=$$(date +%s); \
    $(call four_state_simulate,$(1),lane_fill_tb,$(2),$(3),$(LANE_FILL_THREADS)); status=$$?; \
    grep -e '^lane_fill:' -e '^ERROR' -e '^LANE FILL' $(2) | sed 's/^/    /'; \
    echo "    exit status $$status, $$(( $$(date +%s) - started )) s"

# ------------------------------------------------------------------- run
# Random mixes of traffic, banks, ttc_bc0 and table accesses through the
# register port. No edge may find lane 0's queue full in any sector.
lane-fill: $(LANE_FILL)/good/files.f
	@log=$(LANE_FILL)/good/seed$(LANE_FILL_SEED).log; \
	$(call lane_fill_run,$<,$$log,+seed=$(LANE_FILL_SEED) +mixes=$(LANE_FILL_MIXES)); \
	if [ $$status -eq 0 ] && { $(call lane_fill_verdict,$$log,$(LANE_FILL_SEED),$(LANE_FILL_MIXES)); }; then \
	    echo "lane fill: pass, seed $(LANE_FILL_SEED), $(LANE_FILL_MIXES) mixes ($$log)"; \
	else \
	    echo "lane fill: FAIL, seed $(LANE_FILL_SEED) ($$log)"; exit 1; \
	fi

# ------------------------------------------------------------- bad cases
# Each must fail with its own message, after the plain run has passed:
#   hold      every control port holds a table access's bank for twelve
#             edges, and lane 0 must fill in each of the four sectors
#   no_table  without table accesses no lane-1 queue fills, and the run
#             must refuse itself as one that reached no full queue
#   no_mixes  no mix at all
#   cut       the plain run's log without its last lines must be refused
LANE_FILL_BAD       := $(LANE_FILL)/bad
LANE_FILL_BAD_MIXES := 1000

lane-fill-bad: lane-fill $(LANE_FILL)/hold/files.f
	@mkdir -p $(LANE_FILL_BAD)
	@log=$(LANE_FILL_BAD)/hold.log; \
	echo "lane fill bad: hold"; \
	$(call lane_fill_run,$(LANE_FILL)/hold/files.f,$$log,+seed=$(LANE_FILL_SEED) +mixes=$(LANE_FILL_BAD_MIXES)); \
	[ $$status -eq 0 ] && grep -q '^LANE FILL FAIL' $$log || \
	    { echo "lane fill bad: the held run did not end with LANE FILL FAIL"; exit 1; }; \
	for sector in 0 1 2 3; do \
	    grep -q "^ERROR sector $$sector lane 0 queue full at edge" $$log || \
	        { echo "lane fill bad: the held run did not find sector $$sector's lane 0 full"; exit 1; }; \
	done; \
	! grep '^ERROR' $$log | grep -v -q 'lane 0 queue full at edge' || \
	    { echo "lane fill bad: the held run failed on more than lane 0"; exit 1; }
	@log=$(LANE_FILL_BAD)/no_table.log; \
	echo "lane fill bad: no_table"; \
	$(call lane_fill_run,$(LANE_FILL)/good/files.f,$$log,+seed=$(LANE_FILL_SEED) +mixes=$(LANE_FILL_BAD_MIXES) +no_table_accesses); \
	[ $$status -eq 0 ] && grep -q '^LANE FILL FAIL' $$log || \
	    { echo "lane fill bad: the run without table accesses did not end with LANE FILL FAIL"; exit 1; }; \
	for sector in 0 1 2 3; do \
	    grep -q "^ERROR sector $$sector lane 1 queue never full" $$log || \
	        { echo "lane fill bad: the run without table accesses did not refuse sector $$sector"; exit 1; }; \
	done; \
	! grep -q 'lane 0 queue full' $$log || \
	    { echo "lane fill bad: the run without table accesses found lane 0 full"; exit 1; }
	@log=$(LANE_FILL_BAD)/no_mixes.log; \
	echo "lane fill bad: no_mixes"; \
	$(call lane_fill_run,$(LANE_FILL)/good/files.f,$$log,+seed=$(LANE_FILL_SEED) +mixes=0); \
	[ $$status -eq 0 ] && grep -q '^LANE FILL FAIL' $$log && grep -q '^ERROR no traffic mix was simulated' $$log || \
	    { echo "lane fill bad: the run without mixes was not refused"; exit 1; }
	@echo "lane fill bad: cut"; \
	grep -v '^LANE FILL' $(LANE_FILL)/good/seed$(LANE_FILL_SEED).log > $(LANE_FILL_BAD)/cut.log; \
	if { $(call lane_fill_verdict,$(LANE_FILL_BAD)/cut.log,$(LANE_FILL_SEED),$(LANE_FILL_MIXES)); } > $(LANE_FILL_BAD)/cut.verdict; then \
	    echo "lane fill bad: the verdict passed a log without its last line"; exit 1; \
	fi; \
	sed 's/^/    /' $(LANE_FILL_BAD)/cut.verdict; \
	grep -q 'does not end with LANE FILL PASS' $(LANE_FILL_BAD)/cut.verdict || \
	    { echo "lane fill bad: the cut log was refused for another reason"; exit 1; }
	@echo "lane fill bad: every bad case fails with its own message"

.PHONY: lane-fill lane-fill-bad
