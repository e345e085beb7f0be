# ============================================================================
# utilization.mk   sector utilization after synthesis and routing
# ============================================================================

sector-utilization:        $(SECTOR)/utilization_synthesis.pass
sector-utilization-routed: $(SECTOR)/utilization_routed.pass
.PHONY: sector-utilization sector-utilization-routed sector-utilization-bad

UTILIZATION_INPUTS := flow/check_utilization.tcl flow/settings/mtp_sector.floorplan.tcl

# $(call utilization,STAGE,DEF,LOG)
utilization = $(CHECK_ENV) STAGE=$(1) DEF_FILE=$(2) \
              openroad -no_init -no_splash -exit flow/check_utilization.tcl > $(3) 2>&1; \
              status=$$?; grep -v '^\[INFO' $(3); \
              [ $$status -eq 0 ] && [ "$$(tail -1 $(3))" = "utilization check: PASS" ]

$(SECTOR)/1_floorplan.def: $(SECTOR)/1_floorplan.odb

# ------------------------------------------------------------------ checks
$(SECTOR)/utilization_synthesis.pass: $(SECTOR)/1_floorplan.def $(UTILIZATION_INPUTS)
	@mkdir -p $(SECTOR)/logs
	@rm -f $@
	@$(call utilization,synthesis,$(SECTOR)/1_floorplan.def,$(SECTOR)/logs/utilization_synthesis.log)
	@touch $@

$(SECTOR)/utilization_routed.pass: $(SECTOR)/final.def $(UTILIZATION_INPUTS)
	@mkdir -p $(SECTOR)/logs
	@rm -f $@
	@$(call utilization,routed,$(SECTOR)/final.def,$(SECTOR)/logs/utilization_routed.log)
	@touch $@

# ---------------------------------------------------------------- bad cases
# The check must fail on a floorplan whose netlist grew by a thousand
# registers and on a routed sector whose core lost its top eight rows.
UTILIZATION_BAD := synthesis:1_floorplan routed:final

sector-utilization-bad: $(SECTOR)/1_floorplan.def $(SECTOR)/final.def $(UTILIZATION_INPUTS)
	@mkdir -p $(SECTOR)/tests/utilization_bad
	@for entry in $(UTILIZATION_BAD); do \
	    stage=$${entry%%:*}; def=$${entry#*:}; dir=$(SECTOR)/tests/utilization_bad; \
	    $(CHECK_ENV) DEF_FILE=$(SECTOR)/$$def.def BAD_DEF=$$dir/$$def.def \
	    openroad -no_init -no_splash -exit tests/cases/sector_utilization_bad_$$stage.tcl \
	        > $$dir/make_$$stage.log 2>&1 || { echo "cannot make the $$stage case"; exit 1; }; \
	    if { $(call utilization,$$stage,$$dir/$$def.def,$$dir/check_$$stage.log); } > /dev/null; then \
	        echo "utilization check passed the broken $$stage case"; exit 1; \
	    fi; \
	    grep "^FAIL utilization: $$stage " $$dir/check_$$stage.log || \
	        { echo "utilization check failed the $$stage case without its rule"; exit 1; }; \
	done
	@echo "utilization check fails on both broken cases as it should"
