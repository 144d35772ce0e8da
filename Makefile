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
PICTURE       := doc/images/genzano_dve_place.png

include flow/config.mk

.PHONY: all ci check synth floorplan place early picture cts route final clean FORCE
all: place

-include tb/bench.mk
-include model/model.mk
-include tools/poppy.mk
include tools/tools.mk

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
	$(call write_stamp,$< flow/floorplan.tcl flow/libraries.tcl $(SDC_FUNC) $(SDC_SHARED),$(CORE_UTILIZATION))

$(STAMP_DIR)/2_scan.inputs: $(STAMP_DIR)/1_floorplan.inputs FORCE
	$(call write_stamp,$< flow/scan.tcl flow/libraries.tcl,)

$(STAMP_DIR)/3_power.inputs: $(STAMP_DIR)/2_scan.inputs FORCE
	$(call write_stamp,$< flow/power.tcl flow/libraries.tcl,)

$(STAMP_DIR)/4_place.inputs: $(STAMP_DIR)/3_power.inputs FORCE
	$(call write_stamp,$< flow/place.tcl flow/stitch.tcl flow/libraries.tcl $(SDC_FUNC) $(SDC_SHARED),$(PLACE_DENSITY))

FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

STAGE_SCRIPT_1_floorplan = floorplan
STAGE_SCRIPT_2_scan      = scan
STAGE_SCRIPT_3_power     = power
STAGE_SCRIPT_4_place     = place

$(FLOW_DIR)/1_floorplan.odb: | $(SYNTH_NETLIST)
$(FLOW_DIR)/2_scan.odb:      | $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/3_power.odb:     | $(FLOW_DIR)/2_scan.odb
$(FLOW_DIR)/4_place.odb:     | $(FLOW_DIR)/3_power.odb
$(PLACED_DEF): $(FLOW_DIR)/4_place.odb
	@test -f $@ || { echo "$@ is missing: make clean, then make place" >&2; exit 1; }

synth:     $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/3_power.odb
place:     $(PLACED_DEF)

cts route final:
	@echo "$@: this stage has no script yet" >&2
	@exit 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci_steps.sh check place early

check:
	signoff run signoff/genzano_dve.toml --only lock,design,bench --out $(BUILD_DIR)/signoff_check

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

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMP_DIR) $(EARLY_DIR) $(BUILD_DIR)/signoff_check
