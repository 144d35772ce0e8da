# ==============================================================================
# genzano_dve.toml   Sign-off configuration of the genzano_dve macro
# ==============================================================================

include = "signoff/genzano_dve.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/genzano_dve_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/genzano_dve_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# The layout is handed over as DEF, because OpenROAD can't read the router's
# own database
[files]
synth = "build/synth/genzano_dve.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"
