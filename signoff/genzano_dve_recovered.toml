# ==============================================================================
# genzano_dve_recovered.toml   Sign-off of the leakage-recovered genzano_dve
# ==============================================================================

include = ["signoff/genzano_dve.limits.toml", "signoff/genzano_dve_design.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# The recovered layout, handed over as DEF like the final one
[files]
synth = "build/synth/genzano_dve.v"
def   = "build/flow/9_recover.def"
gds   = "build/flow/9_recover.gds"

# ------------------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------------------

# A threshold swap changes only the master of a cell for one of the same
# footprint and pins. Cells stay in place, every wire stays, and the clock
# tree keeps its cells.
[frozen]
start  = "build/flow/8_final.def"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = "leakage recovery swaps threshold flavours on the closed routed database"

# The Vt mix of the specification (SLVT at most 25%, RVT at least 35% of the
# instances) has no sign-off figure. The project's Vt mix script holds it on
# the recovered DEF (make vt-mix CHECK_DEF=build/flow/9_recover.def
# VT_MIX_HOLD=1), and the leakage is recorded here.
[[goal]]
figure = "leakage_power_mw"
