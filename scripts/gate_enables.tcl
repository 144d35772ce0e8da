# ==============================================================================
# gate_enables.tcl   Slack of every clock gate's enable, extracted
# ==============================================================================

read_db $::env(DB_FILE)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Worst slack of one check at a pin, in ps
proc pin_slack {pin corner side} {
  with_output_to_variable text {
    report_checks -scene $corner -path_delay $side -to $pin -format end -digits 2
  }
  if {![regexp {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
    error "gate_enables: no $side path to [get_full_name $pin] at $corner"
  }
  return $slack
}

puts [format "%-52s %-20s %9s %9s" gate cell "setup ss" "hold ff"]
set worst 1e9
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set enable [get_pins -of_objects $gate -filter "name == ENA"]
  set setup [pin_slack $enable ss max]
  set hold  [pin_slack $enable ff min]
  set worst [expr {min($worst, $setup)}]
  puts [format "%-52s %-20s %9.2f %9.2f" [get_full_name $gate] [get_property $gate ref_name] $setup $hold]
}
puts [format "gate enables: worst setup at SS %.2f ps" $worst]
