# ==============================================================================
# genzano_dve_func.sdc   Functional mode constraints
# ==============================================================================

source constraints/genzano_dve_common.tcl
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

# Functional mode holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ------------------------------------------------------------------------------
# hclk
# ------------------------------------------------------------------------------

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

set_clock_gating_check -setup 20 -hold 10

# ------------------------------------------------------------------------------
# Crossings between core_clk and hclk
# ------------------------------------------------------------------------------

# The clocks are asynchronous and every crossing ends in a synchronizer or in
# registers that a handshake holds stable, so each direction is bounded by one
# core_clk period from launch to capture and has no hold check.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets assert asynchronously at any time, so the assertion has no
# clock, and the timer does not time it through the flops' clear arcs.
# core_rst_n releases through its reset_sync with no timing relation to
# core_clk, and must reach the synchronizer flops within one core_clk period.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_core_reset_sync.stage*/RESETN}]
set_false_path -hold -from [get_ports core_rst_n]

# hresetn also clears the AHB slave's address-phase valid flop and is sampled
# by the flop that drives hreadyout, which take an address phase at the first
# hclk edge after its rise, so it rises in the AHB inputs' window after an hclk
# edge (interface, section 8.3), with the input delays set below. Its release
# is timed against hclk by recovery and removal checks at the three flops that
# it clears, its synchronizer's two included, and by setup and hold checks at
# the hreadyout flop.

# ------------------------------------------------------------------------------
# CSI stream (core_clk)
# ------------------------------------------------------------------------------

# The channel estimator sits in the notch, next to these pins
set_load 5.0 $csi_outputs

set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 300 $csi_inputs
set_input_delay  {*}$core_outside -min 0   $csi_inputs
set_output_delay {*}$core_outside -max 300 $csi_outputs
set_output_delay {*}$core_outside -min 0   $csi_outputs

# ------------------------------------------------------------------------------
# Result stream (core_clk)
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 400 $res_inputs
set_input_delay  {*}$core_outside -min 0   $res_inputs
set_output_delay {*}$core_outside -max 400 $res_outputs
set_output_delay {*}$core_outside -min 0   $res_outputs

# ------------------------------------------------------------------------------
# Scan data (core_clk)
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 400 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 400 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# ------------------------------------------------------------------------------
# AHB-Lite and interrupt (hclk)
# ------------------------------------------------------------------------------

set host_outside [at_mean_arrival hclk]
set_input_delay  {*}$host_outside -max 1250 $ahb_inputs
set_input_delay  {*}$host_outside -min 0    $ahb_inputs
set_input_delay  {*}$host_outside -max 1250 [get_ports hresetn]
set_input_delay  {*}$host_outside -min 0    [get_ports hresetn]
set_output_delay {*}$host_outside -max 1250 $ahb_outputs
set_output_delay {*}$host_outside -min 0    $ahb_outputs
