# ==============================================================================
# genzano_dve_shift.sdc   Scan shift mode constraints
# ==============================================================================

source constraints/genzano_dve_common.tcl
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Test pins and resets
# ------------------------------------------------------------------------------

# Shift mode selects the scan path and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Both resets are held inactive so that shifting never clears a flop
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports hresetn]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks come from their own pins in one phase, so the chains cross
# between domains as ordinary timed paths through their lockup latches.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk     -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk hclk}]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

set_clock_gating_check -setup 20 -hold 10

# ------------------------------------------------------------------------------
# Scan and core ports (core_clk)
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set core_ins  [concat $scan_inputs $csi_inputs $res_inputs]
set core_outs [concat $scan_outputs $csi_outputs $res_outputs]
set_input_delay  {*}$core_outside -max 4000 $core_ins
set_input_delay  {*}$core_outside -min 0    $core_ins
set_output_delay {*}$core_outside -max 4000 $core_outs
set_output_delay {*}$core_outside -min 0    $core_outs

# ------------------------------------------------------------------------------
# AHB-Lite and interrupt (hclk)
# ------------------------------------------------------------------------------

set host_outside [at_mean_arrival hclk]
set_input_delay  {*}$host_outside -max 4000 $ahb_inputs
set_input_delay  {*}$host_outside -min 0    $ahb_inputs
set_output_delay {*}$host_outside -max 4000 $ahb_outputs
set_output_delay {*}$host_outside -min 0    $ahb_outputs
