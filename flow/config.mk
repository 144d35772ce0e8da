# ==============================================================================
# config.mk   Flow settings of genzano_dve by stage
# ==============================================================================

export DESIGN_NAME      = genzano_dve
export PLATFORM         = asap7
export PLATFORM_DIR     = $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

RTL_PACKAGES            = rtl/dve_tables_pkg.sv
RTL_FILES               = $(RTL_PACKAGES) $(sort $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv)))
SDC_FUNC                = constraints/genzano_dve_func.sdc
export SDC_SHIFT        = constraints/genzano_dve_shift.sdc
SDC_SHARED              = constraints/genzano_dve_common.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CORE_UTILIZATION = 63

# Outline fixed at RTL freeze: W 266.706 um, H 166.590 um, notch 120.042 um by
# 66.690 um, sized at 63% from the frozen netlist
export DIE_WIDTH        = 266.706
export DIE_HEIGHT       = 166.590

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY    = 0.60

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Hold slack in ps that each repair keeps, derived in the block
# specification, section 10.6
export CTS_HOLD_MARGIN  = 8

# Lag in ps of the SRAM write data registers behind the SRAM clock pins at FF,
# placement estimate, derived in the block specification, clock structure
export WRITE_DATA_LAG   = 45
# Lag in ps of the hclk configuration stages behind the shadow stage at FF,
# placement estimate
export CONFIG_HCLK_LAG  = 22
# Lag in ps of each earlier hclk configuration stage behind the next at FF,
# placement estimate: committed behind transmit, staging behind committed
export CONFIG_STAGE_LAG = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals stay on M2 to M7, because M8 and M9 carry the supply mesh
export ROUTE_LAYERS      = M2-M7
export ROUTE_HOLD_MARGIN = 8

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Slack in ps below which the ECO repairs a side at all
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 5

# ------------------------------------------------------------------------------
# Leakage recovery
# ------------------------------------------------------------------------------

# Slack in ps that a threshold swap must leave on every path through the
# cell, derived in the block specification, section 10.5
export RECOVER_SETUP_MARGIN = 15
export RECOVER_HOLD_MARGIN  = 5
# Output slew in ps that a swapped cell may reach, under the SDC's 200
export RECOVER_SLEW_LIMIT   = 180
# Rounds of swaps: target flavour and the least cell slack in ps to try it.
# An SLVT cell leaks several times an LVT one at SS, so the slack goes first
# to SLVT to LVT swaps, and the LVT to RVT rounds take what is left
export RECOVER_STEPS        = {L 70} {L 50} {L 35} {L 25} {L 20} {R 300} {R 200} {R 140} {R 100} {R 70} {R 50} {R 40} {R 30}

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# One timing view and one SPEF a corner, each written with only that corner
# loaded
HANDOFF_CORNERS             = ss ff
