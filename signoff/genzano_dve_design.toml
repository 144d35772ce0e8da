# ==============================================================================
# genzano_dve_design.toml   Modes, scan, crossings and power of genzano_dve
# ==============================================================================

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
reason = "lockup latches (DLLx1) where a scan chain passes between core_clk and hclk"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "hburst", "hprot", "htrans[0]"]
reason = "only word accesses are supported, hburst and hprot are ignored, and SEQ and NONSEQ transfers are handled alike"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Functional mode only: the shift mode holds both reset pins inactive. The
# hresetn pin also clears the AHB slave's address-phase valid flop and is
# sampled by its ready flop, and the functional SDC times its release against
# hclk in the AHB inputs' window at both (interface, section 8.3).
# test=hclk_reset runs transfers across both edges of the pin.
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_regs.phase_valid_q*", "u_regs.hreadyout_q*"]
modes  = ["func"]
reason = "released in the AHB inputs' window after an hclk edge, timed by recovery and removal checks at the valid flop that it clears and by setup and hold checks at the hreadyout flop that samples it"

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

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.transmit_q*"]
reason = "the configuration set is held from request to acknowledge and taken into the shadow registers behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_profile_sync.bin_q*", "u_profile_sync.response_q*"]
reason = "the bin index and the read data are held while the request or the acknowledge is up, and taken behind the synchronized level"

# ------------------------------------------------------------------------------
# Idle bench
# ------------------------------------------------------------------------------

# One hop, at least 20 us with every port idle, then a second hop, with a
# reset of one domain inside the window in the last two runs
[[extra_bench]]
top      = "genzano_dve_idle_tb"
files    = ["tb/models/fakeram_256x64.sv", "tb/models/ICGx2_ASAP7_75t_R.sv", "model/dve_ref_pkg.sv",
            "tests/idle/genzano_dve_idle_tb.sv"]
plusargs = ["+test=idle", "+test=idle_core_reset", "+test=idle_hclk_reset"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The SoC grid lands on the M9 straps at points 20 um apart along each strap
# (scripts/feed_points.tcl), and the drop is taken from those points only
[power]
mode     = "func"
workload = "test=workload"
sources.VDD = [
  ["M9", 138.126, 58.396], ["M9", 138.126, 75.396], ["M9", 129.766, 58.396], ["M9", 129.766, 75.396],
  ["M9", 113.406, 58.396], ["M9", 113.406, 75.396], ["M9", 105.046, 58.396], ["M9", 105.046, 75.396],
  ["M9", 262.446, 16.204], ["M9", 262.446, 33.204], ["M9", 254.086, 16.204], ["M9", 254.086, 33.204],
  ["M9", 237.726, 16.204], ["M9", 237.726, 33.204], ["M9", 229.366, 16.204], ["M9", 229.366, 33.204],
  ["M9", 221.006, 16.204], ["M9", 221.006, 33.204], ["M9", 212.646, 16.204], ["M9", 212.646, 33.204],
  ["M9", 196.286, 16.204], ["M9", 196.286, 33.204], ["M9", 187.926, 16.204], ["M9", 187.926, 33.204],
  ["M9", 179.566, 16.204], ["M9", 179.566, 33.204], ["M9", 171.206, 16.204], ["M9", 171.206, 33.204],
  ["M9", 154.846, 16.204], ["M9", 154.846, 33.204], ["M9", 146.486, 16.204], ["M9", 146.486, 33.204],
  ["M9", 138.126, 16.204], ["M9", 138.126, 33.204], ["M9", 129.766, 16.204], ["M9", 129.766, 33.204],
  ["M9", 262.446, 58.396], ["M9", 262.446, 75.396], ["M9", 254.086, 58.396], ["M9", 254.086, 75.396],
  ["M9", 237.726, 58.396], ["M9", 237.726, 75.396], ["M9", 229.366, 58.396], ["M9", 229.366, 75.396],
  ["M9", 221.006, 58.396], ["M9", 221.006, 75.396], ["M9", 212.646, 58.396], ["M9", 212.646, 75.396],
  ["M9", 196.286, 58.396], ["M9", 196.286, 75.396], ["M9", 187.926, 58.396], ["M9", 187.926, 75.396],
  ["M9", 179.566, 58.396], ["M9", 179.566, 75.396], ["M9", 171.206, 58.396], ["M9", 171.206, 75.396],
  ["M9", 154.846, 58.396], ["M9", 154.846, 75.396], ["M9", 146.486, 58.396], ["M9", 146.486, 75.396],
  ["M9", 113.406, 16.204], ["M9", 113.406, 33.204], ["M9", 105.046, 16.204], ["M9", 105.046, 33.204],
  ["M9", 246.226, 10.854], ["M9", 246.226, 30.420], ["M9", 246.226, 49.986], ["M9", 246.226, 69.551],
  ["M9", 246.226, 89.117], ["M9", 225.506, 92.848], ["M9", 204.786, 10.854], ["M9", 204.786, 30.420],
  ["M9", 204.786, 49.986], ["M9", 204.786, 69.551], ["M9", 204.786, 89.117], ["M9", 184.066, 92.848],
  ["M9", 163.346, 10.854], ["M9", 163.346, 30.420], ["M9", 163.346, 49.986], ["M9", 163.346, 69.551],
  ["M9", 163.346, 89.117], ["M9", 142.626, 96.636], ["M9", 142.626, 116.317], ["M9", 142.626, 135.998],
  ["M9", 142.626, 155.679], ["M9", 121.906, 10.207], ["M9", 121.906, 28.479], ["M9", 121.906, 46.751],
  ["M9", 121.906, 65.023], ["M9", 121.906, 83.295], ["M9", 121.906, 101.567], ["M9", 121.906, 119.839],
  ["M9", 121.906, 138.111], ["M9", 121.906, 156.383], ["M9", 101.186, 96.636], ["M9", 101.186, 116.317],
  ["M9", 101.186, 135.998], ["M9", 101.186, 155.679], ["M9", 80.466, 10.207], ["M9", 80.466, 28.479],
  ["M9", 80.466, 46.751], ["M9", 80.466, 65.023], ["M9", 80.466, 83.295], ["M9", 80.466, 101.567],
  ["M9", 80.466, 119.839], ["M9", 80.466, 138.111], ["M9", 80.466, 156.383], ["M9", 59.746, 10.207],
  ["M9", 59.746, 28.479], ["M9", 59.746, 46.751], ["M9", 59.746, 65.023], ["M9", 59.746, 83.295],
  ["M9", 59.746, 101.567], ["M9", 59.746, 119.839], ["M9", 59.746, 138.111], ["M9", 59.746, 156.383],
  ["M9", 39.026, 10.207], ["M9", 39.026, 28.479], ["M9", 39.026, 46.751], ["M9", 39.026, 65.023],
  ["M9", 39.026, 83.295], ["M9", 39.026, 101.567], ["M9", 39.026, 119.839], ["M9", 39.026, 138.111],
  ["M9", 39.026, 156.383], ["M9", 18.306, 10.207], ["M9", 18.306, 28.479], ["M9", 18.306, 46.751],
  ["M9", 18.306, 65.023], ["M9", 18.306, 83.295], ["M9", 18.306, 101.567], ["M9", 18.306, 119.839],
  ["M9", 18.306, 138.111], ["M9", 18.306, 156.383]
]
sources.VSS = [
  ["M9", 133.946, 61.096], ["M9", 133.946, 72.696], ["M9", 125.586, 61.096], ["M9", 125.586, 72.696],
  ["M9", 109.226, 61.096], ["M9", 109.226, 72.696], ["M9", 100.866, 61.096], ["M9", 100.866, 72.696],
  ["M9", 258.266, 10.804], ["M9", 258.266, 27.804], ["M9", 249.906, 10.804], ["M9", 249.906, 27.804],
  ["M9", 233.546, 10.804], ["M9", 233.546, 27.804], ["M9", 216.826, 10.804], ["M9", 216.826, 27.804],
  ["M9", 208.466, 10.804], ["M9", 208.466, 27.804], ["M9", 192.106, 10.804], ["M9", 192.106, 27.804],
  ["M9", 175.386, 10.804], ["M9", 175.386, 27.804], ["M9", 167.026, 10.804], ["M9", 167.026, 27.804],
  ["M9", 150.666, 10.804], ["M9", 150.666, 27.804], ["M9", 133.946, 10.804], ["M9", 133.946, 27.804],
  ["M9", 125.586, 10.804], ["M9", 125.586, 27.804], ["M9", 258.266, 61.096], ["M9", 258.266, 72.696],
  ["M9", 249.906, 61.096], ["M9", 249.906, 72.696], ["M9", 233.546, 61.096], ["M9", 233.546, 72.696],
  ["M9", 216.826, 61.096], ["M9", 216.826, 72.696], ["M9", 208.466, 61.096], ["M9", 208.466, 72.696],
  ["M9", 192.106, 61.096], ["M9", 192.106, 72.696], ["M9", 175.386, 61.096], ["M9", 175.386, 72.696],
  ["M9", 167.026, 61.096], ["M9", 167.026, 72.696], ["M9", 150.666, 61.096], ["M9", 150.666, 72.696],
  ["M9", 109.226, 10.804], ["M9", 109.226, 27.804], ["M9", 100.866, 10.804], ["M9", 100.866, 27.804],
  ["M9", 264.306, 92.848], ["M9", 243.586, 10.854], ["M9", 243.586, 30.420], ["M9", 243.586, 49.986],
  ["M9", 243.586, 69.551], ["M9", 243.586, 89.117], ["M9", 222.866, 92.848], ["M9", 202.146, 10.854],
  ["M9", 202.146, 30.420], ["M9", 202.146, 49.986], ["M9", 202.146, 69.551], ["M9", 202.146, 89.117],
  ["M9", 181.426, 92.848], ["M9", 160.706, 10.854], ["M9", 160.706, 30.420], ["M9", 160.706, 49.986],
  ["M9", 160.706, 69.551], ["M9", 160.706, 89.117], ["M9", 139.986, 96.636], ["M9", 139.986, 116.317],
  ["M9", 139.986, 135.998], ["M9", 139.986, 155.679], ["M9", 119.266, 10.207], ["M9", 119.266, 28.479],
  ["M9", 119.266, 46.751], ["M9", 119.266, 65.023], ["M9", 119.266, 83.295], ["M9", 119.266, 101.567],
  ["M9", 119.266, 119.839], ["M9", 119.266, 138.111], ["M9", 119.266, 156.383], ["M9", 98.546, 96.636],
  ["M9", 98.546, 116.317], ["M9", 98.546, 135.998], ["M9", 98.546, 155.679], ["M9", 77.826, 10.207],
  ["M9", 77.826, 28.479], ["M9", 77.826, 46.751], ["M9", 77.826, 65.023], ["M9", 77.826, 83.295],
  ["M9", 77.826, 101.567], ["M9", 77.826, 119.839], ["M9", 77.826, 138.111], ["M9", 77.826, 156.383],
  ["M9", 57.106, 10.207], ["M9", 57.106, 28.479], ["M9", 57.106, 46.751], ["M9", 57.106, 65.023],
  ["M9", 57.106, 83.295], ["M9", 57.106, 101.567], ["M9", 57.106, 119.839], ["M9", 57.106, 138.111],
  ["M9", 57.106, 156.383], ["M9", 36.386, 10.207], ["M9", 36.386, 28.479], ["M9", 36.386, 46.751],
  ["M9", 36.386, 65.023], ["M9", 36.386, 83.295], ["M9", 36.386, 101.567], ["M9", 36.386, 119.839],
  ["M9", 36.386, 138.111], ["M9", 36.386, 156.383], ["M9", 15.666, 10.207], ["M9", 15.666, 28.479],
  ["M9", 15.666, 46.751], ["M9", 15.666, 65.023], ["M9", 15.666, 83.295], ["M9", 15.666, 101.567],
  ["M9", 15.666, 119.839], ["M9", 15.666, 138.111], ["M9", 15.666, 156.383]
]
