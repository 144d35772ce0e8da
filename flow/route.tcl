# ==============================================================================
# route.tcl   Global route, repair on routed wires, detailed route
# ==============================================================================

read_db $::env(RESULTS_DIR)/5_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/sram_clock.tcl
source flow/input_hold.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Signals never go above M7, because M8 and M9 carry the supply mesh
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock M4-M7
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) 0.25

global_route -congestion_report_file $::env(REPORTS_DIR)/6_congestion.rpt

estimate_parasitics -global_routing
puts "global route, before repair"
report_corner_slack
report_sram_clock

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental

# The case analysis on the test pins hides the scan_en tree from the repair,
# so it is lifted while slews and loads are repaired
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 10
pad_csi_data $::env(ROUTE_HOLD_MARGIN) global_routing
repair_hold route func $::env(ROUTE_HOLD_MARGIN)

estimate_parasitics -global_routing
puts "global route, after repair"
report_corner_slack
report_tns -max
report_tns -min
report_sram_clock
report_check_types -max_slew -max_capacitance -violators

# Shift mode times the scan chains and the crossings on one edge. Read as a
# mode of its own, it drops the functional constraints, so the functional
# figures of the routed design come from the ECO stage.
read_sdc -mode shift $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "global route, shift mode"
report_corner_slack
repair_hold route shift $::env(ROUTE_HOLD_MARGIN)

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_congestion_repair.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF may carry no antenna rules, and then this finds
# nothing to repair
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas -ratio_margin 10
  detailed_placement
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/6_route_drc.rpt -verbose 1

check_antennas
write_db $::env(RESULTS_DIR)/6_route.odb

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "detailed route, shift mode, extracted"
report_corner_slack
report_checks -path_delay min -group_path_count 10 -format end -scene ff > $::env(REPORTS_DIR)/6_route_shift_hold_ends.rpt
