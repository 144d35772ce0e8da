# ==============================================================================
# signoff.mk   Sign-off runs and the project's own checks
# ==============================================================================

SIGNOFF_OUT   := $(BUILD_DIR)/signoff

# Cores of a sign-off run, pinned so that runs repeat; SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=

# Steps of make signoff, in order; every step runs even after a failure
SIGNOFF_STEPS := recover handoff signoff-final signoff-recovered readback-views \
                 scan-flush-final xcheck check-floorplan-final check-clocks-final \
                 check-clocks-recovered vt-mix-recovered power-idle-final power-idle-recovered \
                 power-workload report-gates-final report-hold report-clock-groups trace-compare

.PHONY: signoff signoff-final signoff-recovered scan-flush-final \
        check-floorplan-final check-clocks-final check-clocks-recovered vt-mix-recovered \
        power-idle-final power-idle-recovered report-gates-final

signoff:
	bash scripts/ci_steps.sh $(SIGNOFF_STEPS)

# ------------------------------------------------------------------------------
# Sign-off command, one whole run at a time
# ------------------------------------------------------------------------------

signoff-final: $(FINAL_DEF) $(FINAL_GDS)
	signoff run signoff/genzano_dve.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/genzano_dve

signoff-recovered: $(RECOVERED_DEF) $(RECOVERED_GDS)
	signoff run signoff/genzano_dve_recovered.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/genzano_dve_recovered

# ------------------------------------------------------------------------------
# Own checks on the hand-off database
# ------------------------------------------------------------------------------

scan-flush-final: $(RECOVERED_GDS)
	$(MAKE) --no-print-directory scan-flush SCAN_DB=$(FLOW_DIR)/9_recover.odb SCAN_DIR=$(BUILD_DIR)/dft/scan_final

check-floorplan-final: $(RECOVERED_DEF)
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(RECOVERED_DEF) CHECK_DIR=$(BUILD_DIR)/checks_final

check-clocks-final: $(FINAL_DEF)
	$(MAKE) --no-print-directory check-clocks CLOCK_CHECK_DB=$(FLOW_DIR)/8_final.odb CLOCK_CHECK_DIR=$(BUILD_DIR)/checks_final/clocks

check-clocks-recovered: $(RECOVERED_DEF)
	$(MAKE) --no-print-directory check-clocks CLOCK_CHECK_DB=$(FLOW_DIR)/9_recover.odb CLOCK_CHECK_DIR=$(BUILD_DIR)/checks_recovered/clocks

vt-mix-recovered: $(RECOVERED_DEF)
	$(MAKE) --no-print-directory vt-mix VT_MIX_HOLD=1 CHECK_DEF=$(RECOVERED_DEF)

power-idle-final: $(FINAL_DEF)
	$(MAKE) --no-print-directory power-idle IDLE_TARGET=1

power-idle-recovered: $(RECOVERED_DEF)
	$(MAKE) --no-print-directory power-idle IDLE_TARGET=1 POWER_RUN=$(SIGNOFF_OUT)/genzano_dve_recovered \
	  IDLE_DIR=$(POWER_DIR)/idle_recovered

report-gates-final: $(FINAL_DEF)
	$(MAKE) --no-print-directory report-gates GATE_DB=$(FLOW_DIR)/8_final.odb
