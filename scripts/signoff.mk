# ==============================================================================
# signoff.mk   Sign-off runs and the project's own checks
# ==============================================================================

SIGNOFF_OUT   := $(BUILD_DIR)/signoff

# Steps of make signoff, in order; every step runs even after a failure
SIGNOFF_STEPS := recover handoff signoff-final signoff-recovered \
                 scan-flush-final xcheck check-floorplan-final vt-mix-recovered

.PHONY: signoff signoff-final signoff-recovered scan-flush-final \
        check-floorplan-final vt-mix-recovered

signoff:
	bash scripts/ci_steps.sh $(SIGNOFF_STEPS)

# ------------------------------------------------------------------------------
# Sign-off command, one whole run at a time
# ------------------------------------------------------------------------------

signoff-final: $(FINAL_DEF) $(FINAL_GDS)
	signoff run signoff/genzano_dve.toml --out $(SIGNOFF_OUT)/genzano_dve

signoff-recovered: $(RECOVERED_DEF) $(RECOVERED_GDS)
	signoff run signoff/genzano_dve_recovered.toml --out $(SIGNOFF_OUT)/genzano_dve_recovered

# ------------------------------------------------------------------------------
# Own checks on the hand-off database
# ------------------------------------------------------------------------------

scan-flush-final: $(RECOVERED_GDS)
	$(MAKE) --no-print-directory scan-flush SCAN_DB=$(FLOW_DIR)/9_recover.odb SCAN_DIR=$(BUILD_DIR)/dft/scan_final

check-floorplan-final: $(RECOVERED_DEF)
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(RECOVERED_DEF) CHECK_DIR=$(BUILD_DIR)/checks_final

vt-mix-recovered: $(RECOVERED_DEF)
	$(MAKE) --no-print-directory vt-mix VT_MIX_HOLD=1 CHECK_DEF=$(RECOVERED_DEF)
