# ==============================================================================
# Makefile   Build of the genzano_dve hard macro
# ==============================================================================

SHELL         := /bin/bash
THREADS       := 8

BUILD_DIR     := build
SYNTH_DIR     := $(BUILD_DIR)/synth
FLOW_DIR      := $(BUILD_DIR)/flow
STAMP_DIR     := $(BUILD_DIR)/stamps
EARLY_DIR     := $(BUILD_DIR)/signoff_early
SYNTH_NETLIST := $(SYNTH_DIR)/genzano_dve.v
PLACED_DEF    := $(FLOW_DIR)/4_place.def
FINAL_DEF     := $(FLOW_DIR)/8_final.def
FINAL_GDS     := $(FLOW_DIR)/8_final.gds
PICTURE       := doc/images/genzano_dve_place.png
ROUTED_PICTURE := doc/images/genzano_dve_route.png
RECOVERED_DEF := $(FLOW_DIR)/9_recover.def
RECOVERED_GDS := $(FLOW_DIR)/9_recover.gds
HANDOFF_DIR   := $(BUILD_DIR)/handoff

include flow/config.mk

.PHONY: all ci check synth floorplan place early picture route_picture cts route eco final recover handoff clean FORCE
all: place

-include tb/bench.mk
-include model/model.mk
-include tools/four_state.mk
include tools/tools.mk
include tools/handoff.mk
-include tools/equivalence.mk
-include scripts/checks.mk
-include scripts/scan.mk
-include scripts/signoff.mk
-include scripts/power.mk
-include scripts/trace.mk

# ------------------------------------------------------------------------------
# Input hashes
# ------------------------------------------------------------------------------

# Each stage rebuilds when the content of its inputs changes, not their dates.
# A stamp holds the hash of the stage's files, settings and the stamp of the
# stage before it, and is rewritten only when that hash changes.
define write_stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.$$$$$$$$ && \
	  if cmp -s $@.$$$$$$$$ $@; then rm $@.$$$$$$$$; else mv $@.$$$$$$$$ $@; fi
endef

$(STAMP_DIR)/synth.inputs: FORCE
	$(call write_stamp,$(RTL_FILES) $(SDC_FUNC) $(SDC_SHARED) tools/synth.tcl,$(RTL_FILES) $(TOOL_VERSIONS))

$(STAMP_DIR)/1_floorplan.inputs: $(STAMP_DIR)/synth.inputs FORCE
	$(call write_stamp,$< flow/floorplan.tcl flow/libraries.tcl $(SDC_FUNC) $(SDC_SHARED),$(CORE_UTILIZATION) $(DIE_WIDTH) $(DIE_HEIGHT))

$(STAMP_DIR)/2_scan.inputs: $(STAMP_DIR)/1_floorplan.inputs FORCE
	$(call write_stamp,$< flow/scan.tcl flow/libraries.tcl,)

$(STAMP_DIR)/3_power.inputs: $(STAMP_DIR)/2_scan.inputs FORCE
	$(call write_stamp,$< flow/power.tcl flow/libraries.tcl,)

$(STAMP_DIR)/4_place.inputs: $(STAMP_DIR)/3_power.inputs FORCE
	$(call write_stamp,$< flow/place.tcl flow/stitch.tcl flow/scan_tree.tcl flow/libraries.tcl $(SDC_FUNC) $(SDC_SHARED),$(PLACE_DENSITY))

$(STAMP_DIR)/5_cts.inputs: $(STAMP_DIR)/4_place.inputs FORCE
	$(call write_stamp,$< flow/cts.tcl flow/restitch.tcl flow/balance_gates.tcl flow/skew_plan.tcl flow/corners.tcl flow/sram_clock.tcl flow/input_hold.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED),$(CTS_HOLD_MARGIN) $(WRITE_DATA_LAG) $(CONFIG_HCLK_LAG) $(CONFIG_STAGE_LAG))

$(STAMP_DIR)/6_route.inputs: $(STAMP_DIR)/5_cts.inputs FORCE
	$(call write_stamp,$< flow/route.tcl flow/corners.tcl flow/sram_clock.tcl flow/input_hold.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED),$(ROUTE_LAYERS) $(ROUTE_HOLD_MARGIN))

$(STAMP_DIR)/7_eco.inputs: $(STAMP_DIR)/6_route.inputs FORCE
	$(call write_stamp,$< flow/eco.tcl flow/corners.tcl flow/sram_clock.tcl flow/input_hold.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(STAMP_DIR)/8_final.inputs: $(STAMP_DIR)/7_eco.inputs FORCE
	$(call write_stamp,$< flow/final.tcl flow/corners.tcl flow/gds.py,)

$(STAMP_DIR)/9_recover.inputs: $(STAMP_DIR)/8_final.inputs FORCE
	$(call write_stamp,$< flow/recover.tcl flow/corners.tcl flow/sram_clock.tcl $(SDC_FUNC) $(SDC_SHARED),$(RECOVER_SETUP_MARGIN) $(RECOVER_HOLD_MARGIN) $(RECOVER_SLEW_LIMIT) $(RECOVER_STEPS))

FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

STAGE_SCRIPT_1_floorplan = floorplan
STAGE_SCRIPT_2_scan      = scan
STAGE_SCRIPT_3_power     = power
STAGE_SCRIPT_4_place     = place
STAGE_SCRIPT_5_cts       = cts
STAGE_SCRIPT_6_route     = route
STAGE_SCRIPT_7_eco       = eco
STAGE_SCRIPT_8_final     = final
STAGE_SCRIPT_9_recover   = recover

$(FLOW_DIR)/1_floorplan.odb: | $(SYNTH_NETLIST)
$(FLOW_DIR)/2_scan.odb:      | $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/3_power.odb:     | $(FLOW_DIR)/2_scan.odb
$(FLOW_DIR)/4_place.odb:     | $(FLOW_DIR)/3_power.odb
$(FLOW_DIR)/5_cts.odb:       | $(PLACED_DEF)
$(FLOW_DIR)/6_route.odb:     | $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/7_eco.odb:       | $(FLOW_DIR)/6_route.odb
$(FLOW_DIR)/8_final.odb:     | $(FLOW_DIR)/7_eco.odb
$(FLOW_DIR)/9_recover.odb:   | $(FLOW_DIR)/8_final.odb
$(PLACED_DEF): $(FLOW_DIR)/4_place.odb
	@test -f $@ || { echo "$@ is missing: make clean, then make place" >&2; exit 1; }
$(FINAL_DEF): $(FLOW_DIR)/8_final.odb
	@test -f $@ || { echo "$@ is missing: make clean, then make final" >&2; exit 1; }

# The DEF is streamed with the LEF paths given in full, because the
# technology file finds them from the DEF's folder and a DEF read from
# anywhere else loses its vias
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(FLOW_DIR)/8_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/8_gds.log; exit 1; }

$(RECOVERED_DEF): $(FLOW_DIR)/9_recover.odb
	@test -f $@ || { echo "$@ is missing: make clean, then make recover" >&2; exit 1; }
$(RECOVERED_GDS): $(RECOVERED_DEF) flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=$(RECOVERED_DEF) -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(FLOW_DIR)/9_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/9_gds.log; exit 1; }

synth:     $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/3_power.odb
place:     $(PLACED_DEF)

cts:       $(FLOW_DIR)/5_cts.odb
route:     $(FLOW_DIR)/6_route.odb
eco:       $(FLOW_DIR)/7_eco.odb
final:     $(FINAL_GDS)
recover:   $(RECOVERED_GDS)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

check:
	signoff run signoff/genzano_dve.toml -j 12 --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_check

early: $(PLACED_DEF)
	signoff run signoff/genzano_dve.toml --early $(PLACED_DEF) --out $(EARLY_DIR)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The picture is committed, so it is made on request only. It is drawn at
# twice its size, because cells narrower than a pixel are not drawn at all.
picture: $(PLACED_DEF)
	@mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE=$(FLOW_DIR)/4_place.png \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	convert $(FLOW_DIR)/4_place.png -resize 800x -colors 32 $(PICTURE)

route_picture: $(FINAL_DEF)
	@mkdir -p $(dir $(ROUTED_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE=$(FLOW_DIR)/8_final.png \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/route_picture.log 2>&1
	convert $(FLOW_DIR)/8_final.png -resize 800x -colors 32 $(ROUTED_PICTURE)

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMP_DIR) $(EARLY_DIR) $(HANDOFF_DIR) $(BUILD_DIR)/signoff_check
