# ==============================================================================
# handoff.mk   Layout tool calls for the hand-off views
# ==============================================================================

HANDOFF_WORK  = $(HANDOFF_DIR)/work
HANDOFF_SDC   = $(HANDOFF_WORK)/$(notdir $(SDC_FUNC))
HANDOFF_FIXED = $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
                $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc \
                $(HANDOFF_DIR)/$(DESIGN_NAME)_shift.sdc
HANDOFF_TIMED = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib \
                  $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)

handoff: $(HANDOFF_FIXED) $(HANDOFF_TIMED)
	@ls -l $^

# ------------------------------------------------------------------------------
# Layout, abstract, netlist and constraints
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(RECOVERED_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v \
$(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc $(HANDOFF_DIR)/$(DESIGN_NAME)_shift.sdc &: \
  $(FLOW_DIR)/9_recover.odb flow/abstract.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED)
	@mkdir -p $(HANDOFF_WORK)
	$(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT_TOOL) -exit flow/abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# The views are timed without the input driving cells, which would otherwise
# be counted into every arc and again at the top level
$(HANDOFF_SDC): $(SDC_FUNC) $(SDC_SHARED)
	@mkdir -p $(HANDOFF_WORK)
	sed '/^ *set_driving_cell/d' $(SDC_SHARED) > $(HANDOFF_WORK)/$(notdir $(SDC_SHARED))
	sed 's|$(SDC_SHARED)|$(HANDOFF_WORK)/$(notdir $(SDC_SHARED))|' $(SDC_FUNC) > $@
	@grep -q '$(HANDOFF_WORK)/$(notdir $(SDC_SHARED))' $@ || { echo "$@ still sources $(SDC_SHARED)" >&2; exit 1; }
	@! grep -q set_driving_cell $@ $(HANDOFF_WORK)/$(notdir $(SDC_SHARED)) || { echo "$@ sets a driving cell" >&2; exit 1; }

# One session a corner, so that no view takes another corner's delays
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: \
  $(FLOW_DIR)/9_recover.odb $(HANDOFF_SDC) flow/timing_view.tcl
	$(LAYOUT_ENV) SDC_FILE=$(HANDOFF_SDC) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* \
	  $(LAYOUT_TOOL) -exit flow/timing_view.tcl \
	  > $(HANDOFF_WORK)/timing_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
