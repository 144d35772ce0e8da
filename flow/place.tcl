# ==============================================================================
# place.tcl   Timing-driven global and detailed placement
# ==============================================================================

read_db $::env(RESULTS_DIR)/3_power.odb
source flow/libraries.tcl
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires will run on M5, whose resistance is well under the platform's
# estimate for clocks
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Cells take about half of the rows that the band leaves free, so a target
# density of 60% spreads them over the left column and the channels alike.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -random_seed 1

# ------------------------------------------------------------------------------
# Scan chains and ports
# ------------------------------------------------------------------------------

source flow/stitch.tcl

# After stitching, so that the scan outputs get their buffers too
buffer_ports -inputs -outputs

# buffer_ports leaves a reset pin that feeds asynchronous clears unbuffered,
# so each reset pin that still meets logic directly gets its buffer here
foreach port {core_rst_n hresetn} {
  set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  set direct [lsearch -all -inline -not -glob [get_full_name $loads] *input*]
  if {[llength $direct] > 0} {
    set buffer [insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${port}_buffer -net_name ${port}_buffered]

    # Later repairs would take a lone buffer on an untimed reset pin out again
    set_dont_touch $buffer
  }
}

# buffer_ports also leaves an input alone where timing-driven placement has
# already put a buffer on it, and such a buffer carries no mark of a port
# buffer: the setup repair after the tree took the one of csi_tvalid out
# (run R46). Each input's lone buffer other than buffer_ports' own is
# therefore kept; the clocks' trees and the test pins' own buffering are left
# to their steps.
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {core_clk hclk scan_en scan_mode}} continue
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads] != 1} continue
  set cell [get_cells -of_objects $loads]
  if {[string match input* [get_full_name $cell]]} continue
  if {[string match BUF* [get_property $cell ref_name]]} { set_dont_touch $cell }
}

# scan_en gets a buffer tree by location before the repair, which would
# otherwise chain its loads
source flow/scan_tree.tcl
build_scan_tree scan_en {{BUFx4f_ASAP7_75t_R 20} {BUFx8_ASAP7_75t_R 12} {BUFx12f_ASAP7_75t_R 10}}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# scan_en reaches every scan flop and clock gate, and its case analysis would
# leave it unbuffered
repair_design -case_ports -slew_margin 10 -cap_margin 10

detailed_placement

# ------------------------------------------------------------------------------
# Timing repair and final legalization
# ------------------------------------------------------------------------------

# A first setup repair on placed wires, so that the tree starts from paths
# that fit the clock; hold waits for the tree
repair_timing -setup
detailed_placement
improve_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area

# Utilization over the notched core (cells, taps and SRAMs) and the share of
# each threshold flavour among the cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set used  0.0
set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
set core_area [[odb::dbDoubleProperty_find $block core_area_um2] getValue]
puts [format "utilization %.1f%% of the notched core (%.1f of %.1f um2)" \
  [expr {100.0 * $used / $core_area}] $used $core_area]
puts [format "flavours    RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells" \
  [expr {100.0 * [dict get $flavours R] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}] $cells]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/4_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/4_place_paths.rpt

write_db  $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
