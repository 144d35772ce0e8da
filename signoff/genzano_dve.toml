# ==============================================================================
# genzano_dve.toml   Sign-off configuration of the genzano_dve macro
# ==============================================================================

include = ["signoff/genzano_dve.limits.toml", "signoff/genzano_dve_design.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# The layout is handed over as DEF, because OpenROAD can't read the router's
# own database
[files]
synth = "build/synth/genzano_dve.v"
def   = "build/flow/8_final.def"
gds   = "build/flow/8_final.gds"
