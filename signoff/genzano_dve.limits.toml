# ==============================================================================
# genzano_dve.limits.toml   Sign-off limits of the Genzano-DVE specification
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Ceiling on synthesized cells: twice the estimate of 82,000 placed instances
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 4.0       # estimate, for the IR analysis

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.7407              # 1.35 GHz
uncertainty_ns = [0.008, 0.022]      # hold, setup

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5                 # 400 MHz
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0                # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.075]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["csi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.3]               # adjacent channel estimator
output_ns = [0.0, 0.3]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["h*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.25]              # AHB-Lite, against hclk
output_ns = [0.0, 1.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sweep time beyond 8,192/LANES cycles, from the workload run of the testbench
[[goal]]
figure = "sweep_fill_cycles"
value  = "bench_sweep_cycles - 8192 / bench_lanes"
max    = 256

# Outline fixed at RTL freeze: bounding box of the notched die, W 266.706 um by
# H 166.590 um, sized at 63% utilization over the notched core
[[goal]]
figure = "die_area_um2"
max    = 44431
