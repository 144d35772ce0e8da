# ==============================================================================
# tools.mk   Synthesis and layout tool calls
# ==============================================================================

SYNTH_TOOL   = gatesyn
LAYOUT_TOOL  = laypnr

# Tool versions join every stage's input hash, so a new tool rebuilds
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(LAYOUT_TOOL) -version 2>/dev/null | head -1)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(SDC_FUNC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	tclsh tools/unit_counts.tcl $(SYNTH_DIR)/cells_by_unit.rpt > $(SYNTH_DIR)/units.rpt
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

LAYOUT_ENV = NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC_FUNC) NUM_CORES=$(THREADS) \
             RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(FLOW_DIR)/reports

$(FLOW_DIR)/%.odb: $(STAMP_DIR)/%.inputs
	@mkdir -p $(FLOW_DIR)/reports
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/$(STAGE_SCRIPT_$*).tcl \
	  > $(FLOW_DIR)/$*.log 2>&1 || { tail -20 $(FLOW_DIR)/$*.log; exit 1; }
