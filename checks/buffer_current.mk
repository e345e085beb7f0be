# ============================================================================
# buffer_current.mk   readout buffer power from access counts
# ============================================================================

# The layouts and sign-off runs are those of checks.mk, so that
# $(CHECK_VARS_releaseX) on make's command line picks a release.
BUFFER_OUT        ?= $(CHECKS)/buffer_current
BUFFER_SIGNOFF    ?= $(SIGNOFF_DIR_mtp_top)
BUFFER_INNER      ?= $(SIGNOFF_DIR_mtp_sector)
BUFFER_TOP_DEF    ?= $(CHECK_TOP)/final.def
BUFFER_SECTOR_DEF ?= $(CHECK_SECTOR)/final.def
BUFFER_SECTOR_LEF ?= $(CHECK_SECTOR)/mtp_sector.lef
BUFFER_LIBERTY    ?= $(TOP_SRAM_LIB_TYP)
BUFFER_MACRO      ?= $(TOP_SRAM_NAME)
BUFFER_LEF        ?= $(PLATFORM)/lef/$(BUFFER_MACRO).lef
BUFFER_SCOPE      := mtp_tb.dut
BUFFER_NETS       := VDD VSS
BUFFER_THREADS    := 2

# The bench copy that each release's sign-off ran, by its top layout
BUFFER_BENCH_build/mtp_top        := .
BUFFER_BENCH_build/eco1/mtp_top   := build/eco1/src
BUFFER_BENCH_build/spares/mtp_top := build/eco1/src
BUFFER_BENCH_build/eco2/mtp_top   := build/eco2/src
BUFFER_BENCH_build/rev2/mtp_top   := build/rev2/src
BUFFER_BENCH_build/deep/mtp_top   := build/deep/src
BUFFER_BENCH_build/speed/mtp_top  := build/speed/src
BUFFER_BENCH                      ?= $(BUFFER_BENCH_$(CHECK_TOP))

buffer_bench_files = $(BUFFER_BENCH)/rtl/mtp_pkg.sv \
    $(filter-out %/mtp_pkg.sv,$(sort $(wildcard $(BUFFER_BENCH)/rtl/*.sv))) \
    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(sort $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/$(BUFFER_MACRO).v) \
    $(sort $(wildcard $(BUFFER_BENCH)/tb/cells/*.v)) \
    $(BUFFER_BENCH)/tb/mtp_model_pkg.sv $(BUFFER_BENCH)/tb/mtp_tb.sv

buffer_ir_files = $(foreach net,$(BUFFER_NETS),$(addprefix $(1)/ir/$(net).,voltage.csv current.csv tcl log))

BUFFER_INPUTS = $(BUFFER_SIGNOFF)/report.json $(BUFFER_SIGNOFF)/power/instances.tsv \
    $(BUFFER_SIGNOFF)/activity/activity.tcl $(call buffer_ir_files,$(BUFFER_SIGNOFF)) \
    $(BUFFER_INNER)/report.json $(call buffer_ir_files,$(BUFFER_INNER)) \
    $(BUFFER_TOP_DEF) $(BUFFER_SECTOR_DEF) $(BUFFER_SECTOR_LEF) $(BUFFER_LIBERTY) $(BUFFER_LEF) \
    $(TECH_LEF) $(CELL_LEF) $(buffer_bench_files)

BUFFER_LEFS = $(TECH_LEF) $(CELL_LEF) $(sort $(SRAM_LEF) $(BUFFER_LEF)) $(BUFFER_SECTOR_LEF)

# $(call buffer_step,LOG,COMMAND) runs a step of the check, shows its log
# and passes its exit status on
buffer_step = $(2) > $(1) 2>&1; status=$$?; grep -v '^Warning' $(1); exit $$status

# ============================================================================
# Check
# ============================================================================

# The release's bench runs the workload again with the buffers' clock and
# enable pins dumped, the counts give each buffer's clock-pin energy, and the
# top's grid is solved twice, at sign-off's instance powers and with the
# buffers raised.
buffer-current:
	@[ -n "$(BUFFER_BENCH)" ] || \
	    { echo "buffer current: cannot run: no bench copy is known for $(CHECK_TOP); give BUFFER_BENCH"; exit 2; }
	@$(call require_files,buffer current,$(BUFFER_INPUTS)) || exit 2
	@rm -rf $(BUFFER_OUT)
	@mkdir -p $(BUFFER_OUT)/solves
	@$(call buffer_step,$(BUFFER_OUT)/probe.log,python3 checks/buffer_current.py probe --def $(BUFFER_TOP_DEF) \
	    --liberty $(BUFFER_LIBERTY) --macro $(BUFFER_MACRO) --scope $(BUFFER_SCOPE) \
	    --waveform $(BUFFER_OUT)/buffers.vcd --out $(BUFFER_OUT)/probe.sv)
	@{ echo "+define+FUNCTIONAL"; echo "-I$(SRAM_MODELS)"; \
	   for file in $(buffer_bench_files) $(BUFFER_OUT)/probe.sv; do echo "$$file"; done; \
	   echo "+test=workload"; echo "+period_ns=$(CORE_PERIOD)"; } > $(BUFFER_OUT)/bench.f
	@$(call simulate,$(BUFFER_OUT)/bench.f,mtp_tb,1) > $(BUFFER_OUT)/bench.log 2>&1 || \
	    { grep -v '^- ' $(BUFFER_OUT)/bench.log | tail -5; \
	      echo "buffer current: cannot run: the workload run failed ($(BUFFER_OUT)/bench.log)"; exit 2; }
	@$(call buffer_step,$(BUFFER_OUT)/power.log,python3 checks/buffer_current.py power \
	    --signoff $(BUFFER_SIGNOFF) --inner $(BUFFER_INNER) --def $(BUFFER_TOP_DEF) \
	    --liberty $(BUFFER_LIBERTY) --macro $(BUFFER_MACRO) --scope $(BUFFER_SCOPE) \
	    --waveform $(BUFFER_OUT)/buffers.vcd --bench-log $(BUFFER_OUT)/bench.log --out $(BUFFER_OUT))
	@volts=$$(sed -n 's/^set ::so::volts "\(.*\)"$$/\1/p' $(BUFFER_SIGNOFF)/ir/VDD.tcl); \
	[ -n "$$volts" ] || { echo "buffer current: cannot run: $(BUFFER_SIGNOFF)/ir/VDD.tcl gives no supply"; exit 2; }; \
	jobs=""; \
	for net in $(BUFFER_NETS); do \
	    LEF_FILES="$(BUFFER_LEFS)" DEF_FILE=$(BUFFER_TOP_DEF) VOLTS=$$volts NET=$$net \
	    OUT_DIR=$(BUFFER_OUT)/solves POWER_TABLES="$(BUFFER_OUT)/signoff.tsv $(BUFFER_OUT)/corrected.tsv" \
	    openroad -no_init -no_splash -threads $(BUFFER_THREADS) -exit flow/buffer_drop.tcl \
	        > $(BUFFER_OUT)/solves/$$net.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	grep -h '^buffer drop:' $(BUFFER_OUT)/solves/*.log; \
	[ $$failed -eq 0 ] || { echo "buffer current: cannot run: a solve of the top failed ($(BUFFER_OUT)/solves)"; exit 2; }
	@$(call buffer_step,$(BUFFER_OUT)/drop.log,python3 checks/buffer_current.py drop \
	    --signoff $(BUFFER_SIGNOFF) --inner $(BUFFER_INNER) --def $(BUFFER_TOP_DEF) --inner-def $(BUFFER_SECTOR_DEF) \
	    --tech-lef $(TECH_LEF) $(addprefix --lef ,$(BUFFER_LEFS)) $(addprefix --net ,$(BUFFER_NETS)) \
	    --power $(BUFFER_OUT)/power.json --solves $(BUFFER_OUT)/solves --out $(BUFFER_OUT)/drop.json)

.PHONY: buffer-current

# ============================================================================
# Bad inputs
# ============================================================================

# A small top with two buffers written and read in turn, whole and broken:
# the waveform cut inside a line, with a line that is no value change,
# without a buffer's read enable, with a buffer whose clock never runs, a
# sign-off activity from another run, no activity file and no sign-off power
# for a buffer. Then the solves of the whole case: one off sign-off's figure
# (which passes on the difference of the solves), one whose corrected drop
# breaks the rail limit, one over the current limit and one missing.
BUFFER_CASE := tests/cases/buffer_current_bad.py
BUFFER_BAD   = $(CHECKS)/buffer_current_bad

# $(call buffer_case,VARIANT) is the power step on a variant of the case
buffer_case = python3 checks/buffer_current.py power --signoff $(BUFFER_BAD)/$(1)/top \
    --inner $(BUFFER_BAD)/$(1)/sector --def $(BUFFER_BAD)/$(1)/tiny_top.def --liberty $(BUFFER_LIBERTY) \
    --macro RM_IHPSG13_1P_512x64_c2_bm_bist --scope tb.dut --waveform $(BUFFER_BAD)/$(1)/buffers.vcd \
    --bench-log $(BUFFER_BAD)/$(1)/bench.log --out $(BUFFER_BAD)/$(1)/out > $(BUFFER_BAD)/$(1).log 2>&1

# $(call buffer_solves,VARIANT) is the drop step on the whole case's power
buffer_solves = python3 $(BUFFER_CASE) solves --variant $(1) --power $(BUFFER_BAD)/whole/out/power.json \
        --out $(BUFFER_BAD)/solves_$(1) && \
    python3 checks/buffer_current.py drop --signoff $(BUFFER_BAD)/whole/top --inner $(BUFFER_BAD)/whole/sector \
    --def $(BUFFER_BAD)/whole/tiny_top.def --inner-def $(BUFFER_BAD)/whole/tiny_sector.def \
    --tech-lef $(TECH_LEF) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --net VDD \
    --power $(BUFFER_BAD)/whole/out/power.json --solves $(BUFFER_BAD)/solves_$(1) \
    --out $(BUFFER_BAD)/solves_$(1)/drop.json > $(BUFFER_BAD)/solves_$(1).log 2>&1

# $(call buffer_fails,LOG,MESSAGE,WHAT) passes when the step failed with MESSAGE
buffer_fails = then cat $(1); echo "buffer current passed $(3)"; exit 1; fi; \
    grep -F '$(2)' $(1) || { cat $(1); echo "buffer current did not name $(3)"; exit 1; }

buffer-current-bad:
	@rm -rf $(BUFFER_BAD)
	@mkdir -p $(BUFFER_BAD)
	@for variant in whole cut garbled noren idle otherrun noactivity nopower; do \
	    python3 $(BUFFER_CASE) case --variant $$variant --out $(BUFFER_BAD)/$$variant || exit 1; \
	done
	@$(call buffer_case,whole) || { cat $(BUFFER_BAD)/whole.log; echo "buffer current failed the whole case"; exit 1; }
	@grep -E '^u_buf[01].u_macro +3.000 +2.898 +4.964 ' $(BUFFER_BAD)/whole.log || \
	    { cat $(BUFFER_BAD)/whole.log; echo "buffer current miscounted the whole case"; exit 1; }
	@if $(call buffer_case,cut); $(call buffer_fails,$(BUFFER_BAD)/cut.log,the file ends inside a line,the cut waveform)
	@if $(call buffer_case,garbled); $(call buffer_fails,$(BUFFER_BAD)/garbled.log,?! 3,the unreadable line)
	@if $(call buffer_case,noren); $(call buffer_fails,$(BUFFER_BAD)/noren.log,holds no tb.dut.u_buf1.u_macro.A_REN,the missing read enable)
	@if $(call buffer_case,idle); $(call buffer_fails,$(BUFFER_BAD)/idle.log,u_buf1.u_macro has no clock edge in the window,a buffer without counts)
	@if $(call buffer_case,otherrun); $(call buffer_fails,$(BUFFER_BAD)/otherrun.log,is not the run that sign-off counted,the activity of another run)
	@if $(call buffer_case,noactivity); $(call buffer_fails,$(BUFFER_BAD)/noactivity.log,activity/activity.tcl,the missing activity file)
	@if $(call buffer_case,nopower); $(call buffer_fails,$(BUFFER_BAD)/nopower.log,gives no power of u_buf1.u_macro,the buffer without sign-off power)
	@$(call buffer_solves,whole) || { cat $(BUFFER_BAD)/solves_whole.log; echo "buffer current failed the whole solves"; exit 1; }
	@$(call buffer_solves,off) && grep -q 'difference of own solves' $(BUFFER_BAD)/solves_off.log || \
	    { cat $(BUFFER_BAD)/solves_off.log; echo "buffer current did not fall back on the difference of the solves"; exit 1; }
	@if $(call buffer_solves,over); $(call buffer_fails,$(BUFFER_BAD)/solves_over.log,FAIL the VDD rail takes 2.083 %,the broken rail limit)
	@if $(call buffer_solves,dense); $(call buffer_fails,$(BUFFER_BAD)/solves_dense.log,FAIL VDD TopVia1 carries,the overloaded via)
	@if $(call buffer_solves,nosolve); $(call buffer_fails,$(BUFFER_BAD)/solves_nosolve.log,corrected.VDD.voltage.csv,the missing solve)
	@echo "buffer current fails on the cut and the unreadable waveform, the missing pin, the buffer without counts," \
	    "another run's activity, the missing activity and power, the broken rail and current limits and the missing" \
	    "solve, and falls back on the difference of the solves, as it should"

.PHONY: buffer-current-bad
