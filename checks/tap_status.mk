# ============================================================================
# tap_status.mk   MBIST_STATUS crossing into tck with late synchronizers
# ============================================================================

# Every MBIST_STATUS that the TAP captures must be a status that the core
# held (Interface Specification 10). A zero-delay run cannot show a status
# bit that crossed one tck edge late, so the bench's tap_status run is made
# with every synchronizer replaced by a model whose first stage can resolve
# one edge late, and with bit 0 of every 512 x 64 memory's read data stuck
# at 1, so that each BIST run fails its macros. The run sweeps its capture
# edge across the start and the end of 16 runs.
#
# Releases 4.0 and 3.0 must pass. Release 1.3's RTL under the release 4.0
# bench, whose status bits cross one by one, must fail on its captures.
TAP_STATUS         := build/tap_status
TAP_STATUS_SYNC    := checks/sim/mtp_sync_metastable.sv
TAP_STATUS_SRAM    := RM_IHPSG13_1P_512x64_c2_bm_bist.v
TAP_STATUS_FAULTY   = $(TAP_STATUS)/sram/$(TAP_STATUS_SRAM)
TAP_STATUS_OLD      = $(TAP_STATUS)/release13/src
TAP_STATUS_THREADS := 2

# ------------------------------------------------------------ memory fault
# A copy of the kit's model, made at run time, with its read data taken
# through an OR with 1
$(TAP_STATUS_FAULTY): $(SRAM_MODELS)/$(TAP_STATUS_SRAM) checks/tap_status.mk
	@rm -rf $(TAP_STATUS)/sram; mkdir -p $(TAP_STATUS)/sram; \
    sed -e 's/\.A_DOUT(A_DOUT),/.A_DOUT(A_DOUT_CORE),/' \
        -e 's/^\(    input \[63:0\] A_BIST_BM;\)$$/\1\n    wire [63:0] A_DOUT_CORE;\n    assign A_DOUT = A_DOUT_CORE | 1;/' \
        $(SRAM_MODELS)/$(TAP_STATUS_SRAM) > $@.new; \
    [ $$(grep -c 'A_DOUT(A_DOUT_CORE)' $@.new) -eq 2 ] && \
    [ $$(grep -c -x -F '    assign A_DOUT = A_DOUT_CORE | 1;' $@.new) -eq 1 ] || \
        { echo "tap status: the memory model with a stuck bit was not made"; exit 1; }; \
    mv $@.new $@

# ---------------------------------------------------------------- file list
# $(call tap_status_list,SOURCES,FOLDER) writes FOLDER/status.f, the bench
# sources of SOURCES with the late synchronizer and the faulty memory in
# place of rtl/mtp_sync.sv and the kit's 512 x 64 model
tap_status_list = rm -rf $(2); mkdir -p $(2); \
    $(MAKE) --no-print-directory -s -C $(1) -f tb/bench.mk -f $(abspath tools/four_state_sim.mk) \
        FOUR_STATE_DIR=$(abspath $(2)) $(abspath $(2))/files.f || exit 1; \
    sed -e 's\#^rtl/mtp_sync.sv$$\#$(abspath $(TAP_STATUS_SYNC))\#' \
        -e 's\#^.*/$(TAP_STATUS_SRAM)$$\#$(abspath $(TAP_STATUS_FAULTY))\#' \
        -e 's\#^\(rtl\|tb\)/\#$(abspath $(1))/\1/\#' $(2)/files.f > $(2)/status.f; \
    [ $$(grep -c -x -F '$(abspath $(TAP_STATUS_SYNC))' $(2)/status.f) -eq 1 ] && \
    [ $$(grep -c -x -F '$(abspath $(TAP_STATUS_FAULTY))' $(2)/status.f) -eq 1 ] && \
    ! grep -q -e '/mtp_sync\.sv$$' -e '^rtl/' -e '^tb/' $(2)/status.f || \
        { echo "tap status: the file list of $(1) was not made"; exit 1; }

# ---------------------------------------------------------------------- run
# $(call tap_status_run,FOLDER,PERIOD,WHAT) runs tap_status on FOLDER's list
# and fails unless the run reached its end at PERIOD with the synchronizers
# of the TAP resolving late. The log is left in $$log.
tap_status_run = log=$(1)/tap_status.log; rm -f $$log; \
    $(call four_state_simulate,$(1)/status.f,mtp_tb,$$log,+test=tap_status +period_ns=$(2),$(TAP_STATUS_THREADS)); \
    status=$$?; \
    grep -q 'test tap_status, seed 1, core period $(2) ns' $$log && \
    grep -q '^FIGURE tap_status_captures [1-9]' $$log && \
    grep -q '^mtp_tb: [0-9]* core edges' $$log && \
    grep -q '^- mtp_sync .*u_tap\.u_running_sync: [1-9][0-9]* of ' $$log || \
        { tail -20 $$log; echo "tap status: $(3) did not run to its end with late synchronizers"; exit 1; }

# $(call tap_status_pass,WHAT) fails unless the run in $$log passed
tap_status_pass = if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] || \
       grep -q -e 'BENCH FAIL' -e 'ERROR' $$log; then \
        grep -m 10 'ERROR' $$log; echo "tap status: tap_status failed on $(1)"; exit 1; \
    fi; \
    grep '^tap_status: run' $$log | sed 's/^/    /'; \
    echo "tap status: tap_status passes on $(1)"

# ------------------------------------------------------------------ targets
tap-status-crossing: $(SPEED_SRC)/applied $(DEEP_BENCH_SRC)/applied $(TAP_STATUS_FAULTY)
	@$(call tap_status_list,$(SPEED_SRC),$(TAP_STATUS)/release40)
	@$(call tap_status_run,$(TAP_STATUS)/release40,$(SPEED_PERIOD),release 4.0); \
	$(call tap_status_pass,release 4.0)
	@$(call tap_status_list,$(DEEP_BENCH_SRC),$(TAP_STATUS)/release30)
	@$(call tap_status_run,$(TAP_STATUS)/release30,$(CORE_PERIOD),release 3.0); \
	$(call tap_status_pass,release 3.0)

# Release 1.3's RTL has no repair: change 1's and change 2's patches, then
# the release 4.0 bench. Only captures that show a status the core never
# held may fail it.
tap-status-crossing-bad: $(TAP_STATUS_FAULTY)
	@( $(call apply_patch,$(ECO_PATCH),$(TAP_STATUS_OLD),$(TAP_STATUS)/release13/patch1.log) ) > $(TAP_STATUS)/release13.log 2>&1 && \
	 ( $(call apply_next,$(ECO2_PATCH),$(TAP_STATUS_OLD),$(TAP_STATUS)/release13/patch2.log) ) >> $(TAP_STATUS)/release13.log 2>&1 && \
	 ( $(call apply_next,$(SPEED_BENCH_PATCH),$(TAP_STATUS_OLD),$(TAP_STATUS)/release13/patch3.log) ) >> $(TAP_STATUS)/release13.log 2>&1 || \
	    { cat $(TAP_STATUS)/release13.log; exit 1; }
	@! grep -q status_held $(TAP_STATUS_OLD)/rtl/mtp_tap.sv || \
	    { echo "tap status: $(TAP_STATUS_OLD) holds the repaired status crossing"; exit 1; }
	@$(call tap_status_list,$(TAP_STATUS_OLD),$(TAP_STATUS)/release13/bench)
	@$(call tap_status_run,$(TAP_STATUS)/release13/bench,$(SPEED_PERIOD),release 1.3); \
	grep -q '^BENCH FAIL' $$log || { tail -5 $$log; echo "tap status: tap_status passed on release 1.3"; exit 1; }; \
	grep -q 'ERROR TAP MBIST_STATUS .* a status the core never held' $$log && \
	! grep 'ERROR' $$log | grep -v -q 'a status the core never held' || \
	    { grep -m 10 'ERROR' $$log; echo "tap status: tap_status failed on release 1.3 for another reason"; exit 1; }; \
	grep 'ERROR TAP MBIST_STATUS' $$log | sed 's/^/    /'; \
	echo "tap status: tap_status fails on release 1.3, as it should"
.PHONY: tap-status-crossing tap-status-crossing-bad
