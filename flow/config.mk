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
SDC_SHIFT               = constraints/genzano_dve_shift.sdc
SDC_SHARED              = constraints/genzano_dve_common.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CORE_UTILIZATION = 63

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY    = 0.60
