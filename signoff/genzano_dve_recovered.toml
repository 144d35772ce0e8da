# ==============================================================================
# genzano_dve_recovered.toml   Sign-off of the leakage-recovered genzano_dve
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

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The chains are stitched after placement, so the scan data ports change
# their drivers and loads in the layout only
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# A chain that changes clock domain passes a lockup latch, open while the
# launching clock is low
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from core_clk to hclk"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "hburst", "hprot", "htrans[0]"]
reason = "only word accesses are supported, hburst and hprot are ignored, and SEQ and NONSEQ transfers are handled alike"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Functional mode only: the shift mode holds both reset pins inactive
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn"]
modes  = ["func"]
reason = "asserted asynchronously, released through the two-flop reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage2_q*", "u_hclk_reset_sync.stage2_q*"]
reason = "the reset state of each domain, taken into the other by a two-flop bit_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.request_q*", "u_config_sync.ack_q*", "u_config_sync.loaded_q*",
          "u_profile_sync.request_q*", "u_profile_sync.ack_q*"]
reason = "request and acknowledge levels of the configuration and profile handshakes, each through a two-flop bit_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_profile_sync.u_release_sync.toggle_q*", "u_profile_sync.u_sweep_done_sync.toggle_q*",
          "u_profile_sync.u_overrun_sync.toggle_q*"]
reason = "toggle event synchronizers, a two-flop bit_sync and an edge detector in the receiving domain"

# A chain ends with its hclk flops, and scan_out is timed against core_clk
[[crossing]]
scheme = "other"
from   = ["u_config_sync.committed_q*", "u_config_sync.transmit_q*", "u_regs.mask_q*", "u_regs.phase_word_q*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "scan_out carries the last flop of a chain, which only the shift mode reads"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.transmit_q*"]
reason = "the configuration set is held from request to acknowledge and taken into the shadow registers behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_profile_sync.bin_q*", "u_profile_sync.response_q*"]
reason = "the bin index and the read data are held while the request or the acknowledge is up, and taken behind the synchronized level"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The SoC grid lands on the M9 straps at points 20 um apart along each strap
# (scripts/feed_points.tcl), and the drop is taken from those points only
[power]
mode     = "func"
workload = "test=workload"
sources.VDD = [
  ["M9", 138.126, 58.204], ["M9", 138.126, 75.204], ["M9", 129.766, 58.204], ["M9", 129.766, 75.204],
  ["M9", 113.406, 58.204], ["M9", 113.406, 75.204], ["M9", 105.046, 58.204], ["M9", 105.046, 75.204],
  ["M9", 262.446, 13.504], ["M9", 262.446, 25.104], ["M9", 254.086, 13.504], ["M9", 254.086, 25.104],
  ["M9", 237.726, 13.504], ["M9", 237.726, 25.104], ["M9", 229.366, 13.504], ["M9", 229.366, 25.104],
  ["M9", 221.006, 13.504], ["M9", 221.006, 25.104], ["M9", 212.646, 13.504], ["M9", 212.646, 25.104],
  ["M9", 196.286, 13.504], ["M9", 196.286, 25.104], ["M9", 187.926, 13.504], ["M9", 187.926, 25.104],
  ["M9", 179.566, 13.504], ["M9", 179.566, 25.104], ["M9", 171.206, 13.504], ["M9", 171.206, 25.104],
  ["M9", 154.846, 13.504], ["M9", 154.846, 25.104], ["M9", 146.486, 13.504], ["M9", 146.486, 25.104],
  ["M9", 138.126, 13.504], ["M9", 138.126, 25.104], ["M9", 129.766, 13.504], ["M9", 129.766, 25.104],
  ["M9", 262.446, 58.204], ["M9", 262.446, 75.204], ["M9", 254.086, 58.204], ["M9", 254.086, 75.204],
  ["M9", 237.726, 58.204], ["M9", 237.726, 75.204], ["M9", 229.366, 58.204], ["M9", 229.366, 75.204],
  ["M9", 221.006, 58.204], ["M9", 221.006, 75.204], ["M9", 212.646, 58.204], ["M9", 212.646, 75.204],
  ["M9", 196.286, 58.204], ["M9", 196.286, 75.204], ["M9", 187.926, 58.204], ["M9", 187.926, 75.204],
  ["M9", 179.566, 58.204], ["M9", 179.566, 75.204], ["M9", 171.206, 58.204], ["M9", 171.206, 75.204],
  ["M9", 154.846, 58.204], ["M9", 154.846, 75.204], ["M9", 146.486, 58.204], ["M9", 146.486, 75.204],
  ["M9", 113.406, 13.504], ["M9", 113.406, 25.104], ["M9", 105.046, 13.504], ["M9", 105.046, 25.104],
  ["M9", 245.396, 10.904], ["M9", 245.396, 30.570], ["M9", 245.396, 50.236], ["M9", 245.396, 69.901],
  ["M9", 245.396, 89.567], ["M9", 202.196, 9.524], ["M9", 202.196, 26.431], ["M9", 202.196, 43.337],
  ["M9", 202.196, 60.244], ["M9", 202.196, 77.151], ["M9", 119.396, 9.572], ["M9", 119.396, 26.573],
  ["M9", 119.396, 43.575], ["M9", 119.396, 60.576], ["M9", 119.396, 77.578], ["M9", 119.396, 94.579],
  ["M9", 253.480, 92.752], ["M9", 231.880, 92.752], ["M9", 210.280, 92.752], ["M9", 188.680, 92.752],
  ["M9", 167.080, 92.752], ["M9", 145.480, 92.752], ["M9", 123.880, 96.468], ["M9", 123.880, 116.197],
  ["M9", 123.880, 135.926], ["M9", 123.880, 155.655], ["M9", 102.280, 96.468], ["M9", 102.280, 116.197],
  ["M9", 102.280, 135.926], ["M9", 102.280, 155.655], ["M9", 80.680, 10.207], ["M9", 80.680, 28.479],
  ["M9", 80.680, 46.751], ["M9", 80.680, 65.023], ["M9", 80.680, 83.295], ["M9", 80.680, 101.567],
  ["M9", 80.680, 119.839], ["M9", 80.680, 138.111], ["M9", 80.680, 156.383], ["M9", 59.080, 10.207],
  ["M9", 59.080, 28.479], ["M9", 59.080, 46.751], ["M9", 59.080, 65.023], ["M9", 59.080, 83.295],
  ["M9", 59.080, 101.567], ["M9", 59.080, 119.839], ["M9", 59.080, 138.111], ["M9", 59.080, 156.383],
  ["M9", 37.480, 10.207], ["M9", 37.480, 28.479], ["M9", 37.480, 46.751], ["M9", 37.480, 65.023],
  ["M9", 37.480, 83.295], ["M9", 37.480, 101.567], ["M9", 37.480, 119.839], ["M9", 37.480, 138.111],
  ["M9", 37.480, 156.383], ["M9", 15.880, 10.207], ["M9", 15.880, 28.479], ["M9", 15.880, 46.751],
  ["M9", 15.880, 65.023], ["M9", 15.880, 83.295], ["M9", 15.880, 101.567], ["M9", 15.880, 119.839],
  ["M9", 15.880, 138.111], ["M9", 15.880, 156.383],
]
sources.VSS = [
  ["M9", 133.946, 60.904], ["M9", 133.946, 72.504], ["M9", 125.586, 60.904], ["M9", 125.586, 72.504],
  ["M9", 109.226, 60.904], ["M9", 109.226, 72.504], ["M9", 100.866, 60.904], ["M9", 100.866, 72.504],
  ["M9", 258.266, 10.804], ["M9", 258.266, 27.804], ["M9", 249.906, 10.804], ["M9", 249.906, 27.804],
  ["M9", 233.546, 10.804], ["M9", 233.546, 27.804], ["M9", 216.826, 10.804], ["M9", 216.826, 27.804],
  ["M9", 208.466, 10.804], ["M9", 208.466, 27.804], ["M9", 192.106, 10.804], ["M9", 192.106, 27.804],
  ["M9", 175.386, 10.804], ["M9", 175.386, 27.804], ["M9", 167.026, 10.804], ["M9", 167.026, 27.804],
  ["M9", 150.666, 10.804], ["M9", 150.666, 27.804], ["M9", 133.946, 10.804], ["M9", 133.946, 27.804],
  ["M9", 125.586, 10.804], ["M9", 125.586, 27.804], ["M9", 258.266, 60.904], ["M9", 258.266, 72.504],
  ["M9", 249.906, 60.904], ["M9", 249.906, 72.504], ["M9", 233.546, 60.904], ["M9", 233.546, 72.504],
  ["M9", 216.826, 60.904], ["M9", 216.826, 72.504], ["M9", 208.466, 60.904], ["M9", 208.466, 72.504],
  ["M9", 192.106, 60.904], ["M9", 192.106, 72.504], ["M9", 175.386, 60.904], ["M9", 175.386, 72.504],
  ["M9", 167.026, 60.904], ["M9", 167.026, 72.504], ["M9", 150.666, 60.904], ["M9", 150.666, 72.504],
  ["M9", 109.226, 10.804], ["M9", 109.226, 27.804], ["M9", 100.866, 10.804], ["M9", 100.866, 27.804],
  ["M9", 246.756, 10.904], ["M9", 246.756, 30.570], ["M9", 246.756, 50.236], ["M9", 246.756, 69.901],
  ["M9", 246.756, 89.567], ["M9", 204.836, 10.854], ["M9", 204.836, 30.420], ["M9", 204.836, 49.986],
  ["M9", 204.836, 69.551], ["M9", 204.836, 89.117], ["M9", 120.756, 9.572], ["M9", 120.756, 26.573],
  ["M9", 120.756, 43.575], ["M9", 120.756, 60.576], ["M9", 120.756, 77.578], ["M9", 120.756, 94.579],
  ["M9", 264.280, 92.752], ["M9", 242.680, 92.752], ["M9", 221.080, 92.752], ["M9", 199.480, 92.752],
  ["M9", 177.880, 92.752], ["M9", 156.280, 92.752], ["M9", 134.680, 96.468], ["M9", 134.680, 116.197],
  ["M9", 134.680, 135.926], ["M9", 134.680, 155.655], ["M9", 113.080, 96.468], ["M9", 113.080, 116.197],
  ["M9", 113.080, 135.926], ["M9", 113.080, 155.655], ["M9", 91.480, 10.207], ["M9", 91.480, 28.479],
  ["M9", 91.480, 46.751], ["M9", 91.480, 65.023], ["M9", 91.480, 83.295], ["M9", 91.480, 101.567],
  ["M9", 91.480, 119.839], ["M9", 91.480, 138.111], ["M9", 91.480, 156.383], ["M9", 69.880, 10.207],
  ["M9", 69.880, 28.479], ["M9", 69.880, 46.751], ["M9", 69.880, 65.023], ["M9", 69.880, 83.295],
  ["M9", 69.880, 101.567], ["M9", 69.880, 119.839], ["M9", 69.880, 138.111], ["M9", 69.880, 156.383],
  ["M9", 48.280, 10.207], ["M9", 48.280, 28.479], ["M9", 48.280, 46.751], ["M9", 48.280, 65.023],
  ["M9", 48.280, 83.295], ["M9", 48.280, 101.567], ["M9", 48.280, 119.839], ["M9", 48.280, 138.111],
  ["M9", 48.280, 156.383], ["M9", 26.680, 10.207], ["M9", 26.680, 28.479], ["M9", 26.680, 46.751],
  ["M9", 26.680, 65.023], ["M9", 26.680, 83.295], ["M9", 26.680, 101.567], ["M9", 26.680, 119.839],
  ["M9", 26.680, 138.111], ["M9", 26.680, 156.383], ["M9", 5.080, 10.207], ["M9", 5.080, 28.479],
  ["M9", 5.080, 46.751], ["M9", 5.080, 65.023], ["M9", 5.080, 83.295], ["M9", 5.080, 101.567],
  ["M9", 5.080, 119.839], ["M9", 5.080, 138.111], ["M9", 5.080, 156.383],
]
