# ============================================================================
# antenna_strict.mk   kit antenna deck with a strict driver rule
# ============================================================================

ANTENNA_DECKS    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS  := 2
ANTENNA_ACCEPTED := 220

# TOP is the top's build folder in the rest of the Makefile, so GDS, TOP
# and OUT are taken from make's command line only.
antenna_option = $(if $(filter command line,$(origin $(1))),$($(1)),$(2))
ANTENNA_GDS := $(call antenna_option,GDS,build/deep/mtp_top/final.gds)
ANTENNA_TOP := $(call antenna_option,TOP,mtp_top)
ANTENNA_OUT := $(call antenna_option,OUT,build/antenna_strict/deep)

# ============================================================================
# Strict deck
# ============================================================================

# The kit's deck takes a gate whose net reaches any diffusion, on whatever
# layer, as protected and allows it 20000. The copy counts a layer's area
# only while no diffusion has joined the net up to that layer, and judges
# every gate against the limit without a diode (Ant.b, 200). It is written
# from the kit's deck at each run and reads the kit's rule values.
antenna_edits = -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|"

antenna_edited_lines = "put('has_diode', 0)" '{ "d" => diode, var =>' \
    'area(d) > 0.16 ? 0 : area(\#{var})' "script_dir = '$(ANTENNA_DECKS)'"

# With ANTENNA_FLOOR below 1 the deck reports every gate from that share
# of the metal and via limits up, which measures a layout that has no
# marker at the limits. The check still judges each ratio by its limit.
ANTENNA_FLOOR := 1

# A # in a function's argument stays escaped, so it comes from a variable.
antenna_hash := \#

antenna_floor_edits = $(if $(filter-out 1,$(1)), \
    -e 's/>= $(antenna_hash){ant_b_ratio}/>= $(antenna_hash){ant_b_ratio * $(1)}/' \
    -e 's/>= $(antenna_hash){ant_d_ratio}/>= $(antenna_hash){ant_d_ratio * $(1)}/')

antenna_floor_lines = $(if $(filter-out 1,$(1)), \
    '>= $(antenna_hash){ant_b_ratio * $(1)}' '>= $(antenna_hash){ant_d_ratio * $(1)}')

# $(call antenna_deck,OUT,FLOOR[,DECK]) writes OUT/antenna_strict.drc from
# the kit's deck, or from DECK, and fails unless each edit took exactly once
antenna_deck = mkdir -p $(1) && \
    sed $(antenna_edits) $(call antenna_floor_edits,$(2)) $(or $(3),$(ANTENNA_DECKS)/antenna.drc) \
        > $(1)/antenna_strict.drc || \
    { echo "antenna strict: cannot run: no deck $(or $(3),$(ANTENNA_DECKS)/antenna.drc)"; exit 2; }; \
    for line in $(antenna_edited_lines) $(call antenna_floor_lines,$(2)); do \
        [ "$$(grep -cF "$$line" $(1)/antenna_strict.drc)" = 1 ] || \
        { echo "antenna strict: cannot run: $(or $(3),the kit's antenna.drc) does not take the edit to $$line"; exit 2; }; \
    done

# $(call antenna_run,GDS,TOP,OUT) runs OUT's deck on the GDS and writes the
# check's verdict to OUT/check.log, with the deck's time and peak memory.
# The deck takes a relative report path from the GDS's folder, so both
# paths are given whole.
antenna_run = rm -f $(3)/antenna.lyrdb $(3)/deck.log $(3)/deck.time $(3)/check.log; \
    /usr/bin/time -f 'antenna strict: deck took %e s wall, %U s user, %M kB peak' -o $(3)/deck.time \
        klayout -b -r $(3)/antenna_strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
        -rd report=$(abspath $(3))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(3)/deck.log 2>&1; \
    deck_status=$$?; \
    python3 checks/antenna_strict.py --report $(3)/antenna.lyrdb --top $(2) \
        --deck $(3)/antenna_strict.drc --deck-log $(3)/deck.log --deck-status $$deck_status \
        --accepted $(ANTENNA_ACCEPTED) > $(3)/check.log 2>&1

# ============================================================================
# Check
# ============================================================================

antenna-strict:
	@$(call antenna_deck,$(ANTENNA_OUT),$(ANTENNA_FLOOR))
	@echo "antenna strict: $(ANTENNA_GDS), top cell $(ANTENNA_TOP), $(ANTENNA_THREADS) threads" \
	    "$(if $(filter-out 1,$(ANTENNA_FLOOR)),reported from $(ANTENNA_FLOOR) of each limit)"
	@$(call antenna_run,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_OUT)); status=$$?; \
	grep -v '^Command exited' $(ANTENNA_OUT)/deck.time; \
	grep -v '^  ' $(ANTENNA_OUT)/check.log; \
	echo "antenna strict: every marker is listed in $(ANTENNA_OUT)/check.log"; \
	exit $$status

.PHONY: antenna-strict

# ============================================================================
# Bad inputs
# ============================================================================

# Six gates. Five have 0.6 um wires: one at a ratio of 211.5 on Metal1 and
# one at 151.5, both with no diffusion, one with 100 um of Metal1 whose
# driver joins on Metal1, one whose driver joins on Metal2 only (301.5 on
# Metal1, which the kit's deck lets pass) and one at 271.5 over Metal1 and
# Metal2 with no diffusion. The sixth lies under 1156 Via1 cuts (20.87
# against the via limit of 20). The good case holds the first three, and
# is run again from half the limits. Then the deck on a cell that the GDS
# lacks, a kit deck that the edits no longer fit, the kit's own deck, and
# the bad case's report cut in half, without categories, with an
# unreadable ratio, without a ratio, and missing.
ANTENNA_BAD     := build/antenna_strict/bad
ANTENNA_CASE    := tests/cases/antenna_strict_bad.py
ANTENNA_CHANGED := does not take the edit to put('has_diode', 0)

# $(call antenna_report,NAME,REPORT) checks REPORT against the bad case's run
antenna_report = python3 checks/antenna_strict.py --report $(2) --top antenna_strict_bad \
    --deck $(ANTENNA_BAD)/bad/antenna_strict.drc --deck-log $(ANTENNA_BAD)/bad/deck.log --deck-status 0 \
    > $(ANTENNA_BAD)/$(1)/check.log 2>&1

# $(call antenna_fails,NAME,MESSAGE,WHAT) passes when the check of NAME
# failed and named MESSAGE
antenna_fails = then cat $(ANTENNA_BAD)/$(1)/check.log; echo "antenna strict passed $(3)"; exit 1; fi; \
    grep -F "$(2)" $(ANTENNA_BAD)/$(1)/check.log || \
    { cat $(ANTENNA_BAD)/$(1)/check.log; echo "antenna strict did not name $(3)"; exit 1; }

antenna-strict-bad:
	@rm -rf $(ANTENNA_BAD)
	@mkdir -p $(ANTENNA_BAD)
	@for name in good floor bad notop changed kit truncated empty garbled noratio missing; do mkdir -p $(ANTENNA_BAD)/$$name; done
	@python3 $(ANTENNA_CASE) gds --variant good $(ANTENNA_BAD)/good.gds
	@python3 $(ANTENNA_CASE) gds --variant bad $(ANTENNA_BAD)/bad.gds

	@$(call antenna_deck,$(ANTENNA_BAD)/good,1)
	@$(call antenna_run,$(ANTENNA_BAD)/good.gds,antenna_strict_good,$(ANTENNA_BAD)/good) || \
	    { cat $(ANTENNA_BAD)/good/check.log; echo "antenna strict failed the good case"; exit 1; }
	@grep -E '^  Ant.b_Metal1 +211.50  accepted ' $(ANTENNA_BAD)/good/check.log || \
	    { cat $(ANTENNA_BAD)/good/check.log; echo "antenna strict did not accept the ratio of 211.5"; exit 1; }
	@grep -q 'antenna strict: PASS (7 markers' $(ANTENNA_BAD)/good/check.log || \
	    { cat $(ANTENNA_BAD)/good/check.log; echo "antenna strict miscounted the good case"; exit 1; }
	@$(call antenna_deck,$(ANTENNA_BAD)/floor,0.5)
	@$(call antenna_run,$(ANTENNA_BAD)/good.gds,antenna_strict_good,$(ANTENNA_BAD)/floor) || \
	    { cat $(ANTENNA_BAD)/floor/check.log; echo "antenna strict failed the good case reported from half the limits"; exit 1; }
	@grep -E '^  Ant.b_Metal1 +151.50  below ' $(ANTENNA_BAD)/floor/check.log || \
	    { cat $(ANTENNA_BAD)/floor/check.log; echo "antenna strict did not list the ratio of 151.5 below the limit"; exit 1; }

	@$(call antenna_deck,$(ANTENNA_BAD)/bad,1)
	@if $(call antenna_run,$(ANTENNA_BAD)/bad.gds,antenna_strict_bad,$(ANTENNA_BAD)/bad); \
	    $(call antenna_fails,bad,19 of 26 markers above the accepted ratio 220 or of another rule,the long wires)
	@grep -E '^  Ant.b_Metal1 +301.50  over .* \(40.90, 0.00\)' $(ANTENNA_BAD)/bad/check.log || \
	    { cat $(ANTENNA_BAD)/bad/check.log; echo "antenna strict missed the gate whose driver joins on Metal2"; exit 1; }
	@grep -E '^  Ant.b_Metal2 +271.50  over .* \(60.90, 0.00\)' $(ANTENNA_BAD)/bad/check.log || \
	    { cat $(ANTENNA_BAD)/bad/check.log; echo "antenna strict missed the gate without a diffusion"; exit 1; }
	@grep -E '^  Ant.d_Via1 +20.87  fail .* \(80.90, 0.00\)' $(ANTENNA_BAD)/bad/check.log || \
	    { cat $(ANTENNA_BAD)/bad/check.log; echo "antenna strict missed the gate under the Via1 cuts"; exit 1; }

	@$(call antenna_deck,$(ANTENNA_BAD)/notop,1)
	@if $(call antenna_run,$(ANTENNA_BAD)/bad.gds,no_such_cell,$(ANTENNA_BAD)/notop); \
	    $(call antenna_fails,notop,the deck run failed with exit status 1: ERROR: In,the failed deck run)

	@sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.16 ? 1.0 : 0.0/' $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_BAD)/changed/antenna.drc
	@if ( $(call antenna_deck,$(ANTENNA_BAD)/changed/strict,1,$(ANTENNA_BAD)/changed/antenna.drc) ) \
	    > $(ANTENNA_BAD)/changed/check.log 2>&1; \
	    $(call antenna_fails,changed,$(ANTENNA_CHANGED),a deck that the edits miss)

	@klayout -b -r $(ANTENNA_DECKS)/antenna.drc -rd input=$(abspath $(ANTENNA_BAD))/bad.gds -rd topcell=antenna_strict_bad \
	    -rd report=$(abspath $(ANTENNA_BAD))/kit/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_BAD)/kit/deck.log 2>&1
	@if $(call antenna_report,kit,$(ANTENNA_BAD)/kit/antenna.lyrdb); \
	    $(call antenna_fails,kit,not by the strict deck,the kit's own report)

	@for variant in truncated empty garbled noratio; do \
	    python3 $(ANTENNA_CASE) report --variant $$variant $(ANTENNA_BAD)/bad/antenna.lyrdb \
	        $(ANTENNA_BAD)/$$variant/antenna.lyrdb || exit 1; \
	done
	@if $(call antenna_report,truncated,$(ANTENNA_BAD)/truncated/antenna.lyrdb); \
	    $(call antenna_fails,truncated,cannot parse $(ANTENNA_BAD)/truncated/antenna.lyrdb,the cut report)
	@if $(call antenna_report,empty,$(ANTENNA_BAD)/empty/antenna.lyrdb); \
	    $(call antenna_fails,empty,holds no categories,the report without categories)
	@if $(call antenna_report,garbled,$(ANTENNA_BAD)/garbled/antenna.lyrdb); \
	    $(call antenna_fails,garbled,cannot parse value '[#m1_ratio] float: 3O1.5',the unreadable ratio)
	@if $(call antenna_report,noratio,$(ANTENNA_BAD)/noratio/antenna.lyrdb); \
	    $(call antenna_fails,noratio,carries no sum_m1_m2,the marker without its ratio)
	@if $(call antenna_report,missing,$(ANTENNA_BAD)/missing/antenna.lyrdb); \
	    $(call antenna_fails,missing,no report $(ANTENNA_BAD)/missing/antenna.lyrdb,the missing report)
	@echo "antenna strict fails on every bad case and passes the good one as it should"

.PHONY: antenna-strict-bad
