# ==============================================================================
# final.tcl   Fillers, final database, DEF and netlist
# ==============================================================================

read_db $::env(RESULTS_DIR)/7_eco.odb
source flow/corners.tcl

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------

# Plain fillers only, because decap cells placed after routing can come too
# close to the wires. Each threshold flavour needs its own, since the implant
# of a gap follows its neighbours.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

report_design_area
write_db      $::env(RESULTS_DIR)/8_final.odb
write_def     $::env(RESULTS_DIR)/8_final.def
write_verilog $::env(RESULTS_DIR)/8_final.v
