# ============================================================================
# eco2.mk   change 2 held to release 1.2's base layers
# ============================================================================

ECO2_CHECKS      := build/eco2/checks
ECO2_BAD         := build/checks/eco2_bad

# Release 1.2's routed levels, the base of change 2
RELEASE12_SECTOR := build/spares/mtp_sector
RELEASE12_TOP    := build/spares/mtp_top

# ============================================================================
# Base digest: every component's name, master, place and orientation
# ============================================================================

BASE_DIGEST      := eco/release1.2_base.digest
BASE_LISTS       := $(ECO2_CHECKS)/base_digest

# The build held to the digest: release 1.2 itself, or the build that
# CHECK_SECTOR and CHECK_TOP name on make's command line, as the release
# checks of make signoff give them, or BASE_SECTOR_DEF and BASE_TOP_DEF.
# Without either, release 1.2 is held to its own digest and passes.
from_command_line = $(filter command line,$(origin $(1)))
BASE_SECTOR_DEF  ?= $(if $(call from_command_line,CHECK_SECTOR),$(CHECK_SECTOR),$(RELEASE12_SECTOR))/final.def
BASE_TOP_DEF     ?= $(if $(call from_command_line,CHECK_TOP),$(CHECK_TOP),$(RELEASE12_TOP))/final.def

# $(call base_check,LEVEL=DEF ...,LISTS,LOG) passes on exit status 0 and a
# PASS verdict. Release 1.2's own DEFs let a failing level name its first
# differing instance.
base_check = python3 checks/base_digest.py check --digest $(BASE_DIGEST) --lists $(2) \
                 --base-def mtp_sector=$(RELEASE12_SECTOR)/final.def \
                 --base-def mtp_top=$(RELEASE12_TOP)/final.def $(1) > $(3) 2>&1; \
             status=$$?; cat $(3); [ $$status -eq 0 ] && tail -1 $(3) | grep -q '^base digest: PASS'

eco2-base:
	@mkdir -p $(BASE_LISTS)
	@$(call base_check,mtp_sector=$(BASE_SECTOR_DEF) mtp_top=$(BASE_TOP_DEF),$(BASE_LISTS),$(BASE_LISTS)/check.log)

# The sector alone, as CI builds it
eco2-base-sector:
	@mkdir -p $(BASE_LISTS)
	@$(call base_check,mtp_sector=$(BASE_SECTOR_DEF),$(BASE_LISTS),$(BASE_LISTS)/check_sector.log)

# Writes the committed digest again from release 1.2's DEFs
eco2-base-digest:
	@mkdir -p $(BASE_LISTS)
	python3 checks/base_digest.py write --digest $(BASE_DIGEST) --lists $(BASE_LISTS) \
	    mtp_sector=$(RELEASE12_SECTOR)/final.def mtp_top=$(RELEASE12_TOP)/final.def

# Release 1.2's sector with its first filler cell moved one site east
BASE_BAD := $(ECO2_BAD)/base_digest

eco2-base-bad:
	@mkdir -p $(BASE_BAD)
	@python3 tests/cases/base_digest_bad.py $(RELEASE12_SECTOR)/final.def $(BASE_BAD)/moved.def > $(BASE_BAD)/case.log 2>&1 || \
	    { cat $(BASE_BAD)/case.log; echo "base digest bad case: the moved sector was not written"; exit 1; }
	@if ( $(call base_check,mtp_sector=$(BASE_BAD)/moved.def,$(BASE_BAD),$(BASE_BAD)/check.log) ) > /dev/null; then \
	    cat $(BASE_BAD)/check.log; echo "base digest passed the moved filler"; exit 1; \
	fi
	@filler=$$(cut -d' ' -f1 $(BASE_BAD)/case.log); \
	grep -F "FAIL mtp_sector: first difference: $$filler (" $(BASE_BAD)/check.log && \
	tail -1 $(BASE_BAD)/check.log | grep -q '^base digest: FAIL' || \
	    { cat $(BASE_BAD)/check.log; echo "base digest did not name the moved filler $$filler"; exit 1; }
	@echo "base digest fails on the moved filler as it should"

.PHONY: eco2-base eco2-base-sector eco2-base-digest eco2-base-bad

# ============================================================================
# GDS layers of release 1.2 and release 1.3
# ============================================================================

# Release 1.3 is read from build/eco2, or from CHECK_SECTOR and CHECK_TOP
# when make's command line gives them.
LAYER_DIFF         := $(ECO2_CHECKS)/layer_diff
OLD_SECTOR_GDS     ?= $(RELEASE12_SECTOR)/final.gds
NEW_SECTOR_GDS     ?= $(if $(call from_command_line,CHECK_SECTOR),$(CHECK_SECTOR),build/eco2/mtp_sector)/final.gds
OLD_TOP_GDS        ?= $(RELEASE12_TOP)/final.gds
NEW_TOP_GDS        ?= $(if $(call from_command_line,CHECK_TOP),$(CHECK_TOP),build/eco2/mtp_top)/final.gds
LAYER_PROPERTIES   := $(PLATFORM)/sg13g2.lyp
LAYER_DIFF_THREADS := 4

# LAYER_DIFF_OPTIONS=--everywhere compares the whole area tile by tile, not
# only where the cell trees differ: about 6 minutes on the top.
LAYER_DIFF_OPTIONS ?=

# $(call layer_diff,LEVEL,OLD,NEW,LOG) passes on exit status 0 and a PASS verdict
layer_diff = $(PYTHON_EXE) checks/layer_diff.py --level $(1) --old $(2) --new $(3) \
                 --layer-properties $(LAYER_PROPERTIES) --threads $(LAYER_DIFF_THREADS) \
                 $(LAYER_DIFF_OPTIONS) > $(4) 2>&1; \
             status=$$?; cat $(4); [ $$status -eq 0 ] && tail -1 $(4) | grep -q '^layer diff: PASS'

layer-diff:
	@mkdir -p $(LAYER_DIFF)
	@failed=0; \
	$(call layer_diff,mtp_sector,$(OLD_SECTOR_GDS),$(NEW_SECTOR_GDS),$(LAYER_DIFF)/mtp_sector.log) || failed=1; \
	$(call layer_diff,mtp_top,$(OLD_TOP_GDS),$(NEW_TOP_GDS),$(LAYER_DIFF)/mtp_top.log) || failed=1; \
	exit $$failed

layer-diff-sector:
	@mkdir -p $(LAYER_DIFF)
	@$(call layer_diff,mtp_sector,$(OLD_SECTOR_GDS),$(NEW_SECTOR_GDS),$(LAYER_DIFF)/mtp_sector.log)

# Release 1.2's sector against itself, against a copy with one more Metal2
# box, which passes, and against that copy with a standard cell moved one
# site east, which fails on Activ and GatPoly
LAYER_DIFF_BAD := $(ECO2_BAD)/layer_diff

layer-diff-bad:
	@mkdir -p $(LAYER_DIFF_BAD)
	@$(PYTHON_EXE) tests/cases/layer_diff_bad.py $(RELEASE12_SECTOR)/final.gds \
	    $(LAYER_DIFF_BAD)/metal.gds $(LAYER_DIFF_BAD)/moved.gds > $(LAYER_DIFF_BAD)/case.log 2>&1 || \
	    { cat $(LAYER_DIFF_BAD)/case.log; echo "layer diff bad cases: the changed sectors were not written"; exit 1; }
	@( $(call layer_diff,mtp_sector,$(RELEASE12_SECTOR)/final.gds,$(RELEASE12_SECTOR)/final.gds,$(LAYER_DIFF_BAD)/same.log) ) > /dev/null && \
	tail -1 $(LAYER_DIFF_BAD)/same.log | grep -F 'no layer differs' || \
	    { cat $(LAYER_DIFF_BAD)/same.log; echo "layer diff found a difference between the sector and itself"; exit 1; }
	@( $(call layer_diff,mtp_sector,$(RELEASE12_SECTOR)/final.gds,$(LAYER_DIFF_BAD)/metal.gds,$(LAYER_DIFF_BAD)/metal.log) ) > /dev/null && \
	grep -E '^metal 10/0 Metal2\.drawing: ' $(LAYER_DIFF_BAD)/metal.log && \
	[ "$$(grep -c -E '^(metal|FAIL) ' $(LAYER_DIFF_BAD)/metal.log)" -eq 1 ] || \
	    { cat $(LAYER_DIFF_BAD)/metal.log; echo "layer diff did not pass the Metal2 box alone"; exit 1; }
	@if ( $(call layer_diff,mtp_sector,$(RELEASE12_SECTOR)/final.gds,$(LAYER_DIFF_BAD)/moved.gds,$(LAYER_DIFF_BAD)/moved.log) ) > /dev/null; then \
	    cat $(LAYER_DIFF_BAD)/moved.log; echo "layer diff passed the moved cell"; exit 1; \
	fi
	@grep -E '^FAIL below Metal1 (1/0 Activ|5/0 GatPoly)\.drawing: ' $(LAYER_DIFF_BAD)/moved.log && \
	[ "$$(grep -c -E '^FAIL below Metal1 (1/0|5/0) ' $(LAYER_DIFF_BAD)/moved.log)" -eq 2 ] && \
	tail -1 $(LAYER_DIFF_BAD)/moved.log | grep '^layer diff: FAIL' || \
	    { cat $(LAYER_DIFF_BAD)/moved.log; echo "layer diff did not name Activ and GatPoly under the moved cell"; exit 1; }
	@echo "layer diff passes the Metal2 box and fails on the moved cell as it should"

.PHONY: layer-diff layer-diff-sector layer-diff-bad

# ============================================================================
# Spare cells of change 2's sector, held to the mapping
# ============================================================================

# The sector as CI routes it; make signoff runs spare-check on release 1.3
# with SPARE_MAPPING set.
spare-check-eco2-sector: build/eco2/mtp_sector/final.def
	@mkdir -p $(ECO2_CHECKS)/spares
	@$(call spare_run,mtp_sector,build/eco2/mtp_sector/final.def,$(ECO2_CHECKS)/spares/mtp_sector.log,--mapping eco/empty_veto.map); \
	status=$$?; cat $(ECO2_CHECKS)/spares/mtp_sector.log; exit $$status

.PHONY: spare-check-eco2-sector

# ============================================================================
# Nets of the top against release 1.2's
# ============================================================================

# Every net of the top, clock nets too, whose pins or wiring differ from
# release 1.2's top, counted by flow/rerouted_nets.py: none may, since the
# top's own layout is release 1.2's.
TOP_NETS := $(ECO2_CHECKS)/top_nets

# $(call top_nets,START,FINAL,LOG)
top_nets = python3 flow/rerouted_nets.py --start $(1) --final $(2) --use SIGNAL CLOCK > $(3) 2>&1; \
           status=$$?; grep -E 'changed, new or removed|cannot run' $(3); \
           [ $$status -eq 0 ] && grep -q -E '^ +changed, new or removed +0$$' $(3)

eco2-top-nets:
	@mkdir -p $(TOP_NETS)
	@if $(call top_nets,$(RELEASE12_TOP)/final.def,$(BASE_TOP_DEF),$(TOP_NETS)/check.log); then \
	    echo "top nets: PASS (no net of $(BASE_TOP_DEF) differs from release 1.2's)"; \
	else \
	    echo "top nets: FAIL ($(BASE_TOP_DEF) against release 1.2's, $(TOP_NETS)/check.log)"; false; \
	fi

# Release 1.1's top against release 1.2's, which added the spare groups
eco2-top-nets-bad:
	@mkdir -p $(TOP_NETS)
	@if $(call top_nets,build/eco1/mtp_top/final.def,$(RELEASE12_TOP)/final.def,$(TOP_NETS)/bad.log) > /dev/null; then \
	    cat $(TOP_NETS)/bad.log; echo "top nets passed release 1.2's top against release 1.1's"; exit 1; \
	fi
	@grep -E 'changed, new or removed' $(TOP_NETS)/bad.log
	@echo "top nets fails on release 1.2's top against release 1.1's as it should"

.PHONY: eco2-top-nets eco2-top-nets-bad
