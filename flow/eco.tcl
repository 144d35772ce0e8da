# ==============================================================================
# eco.tcl   Timing ECO on the routed database
# ==============================================================================

read_db $::env(RESULTS_DIR)/6_route.odb
source flow/corners.tcl
source flow/sram_clock.tcl
source flow/input_hold.tcl

# Shift mode first, then the functional constraints as a mode of their own,
# which replaces it
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)

source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock M4-M7

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

extract_parasitics -for_timing -ext_model_file $rules
puts "routed, shift mode"
report_corner_slack

# ------------------------------------------------------------------------------
# Cells before the edit
# ------------------------------------------------------------------------------

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set before {}
set nets_of {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend names [$net getName] }
  }
  dict set nets_of [$inst getName] $names
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only a side that misses the margin is repaired, because a repair of a
# design that meets timing still resizes cells all over it. The hold repair
# makes that test itself.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

global_route -start_incremental
repair_hold eco shift $hold_margin

read_sdc -mode func $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "routed, before the ECO"
report_corner_slack
report_sram_clock

# The SRAM branch's trim was chosen on placed wires (cts.tcl), which
# extraction can move by a few ps more than the tree step allows for. Where
# the extracted lead leaves the 0 to 50 ps window of the block specification
# (section 9.3) at either corner, the trim takes the cell of the list that
# brings every lead inside it with the most lead left at FF, as long as its
# output slew at SS stays within 45 ps. The trim's nets are routed again
# below, as every resized cell's are.
proc lead_inside {lead} {
  dict for {corner values} $lead {
    if {[lindex $values 1] < 0.0 || [lindex $values 2] > 50.0} { return 0 }
  }
  return 1
}

proc trim_sram_lead {sizes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set trims [lsort [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] sram_clock_trim*]]
  if {[lead_inside [sram_clock_lead]]} {
    puts "sram clock trim: lead inside the window, [llength $trims] trims kept"
    return
  }
  if {[llength $trims] == 0} {
    puts "sram clock trim: lead outside the window and no trim to resize"
    return
  }
  set trim [$block findInst [lindex $trims 0]]
  set original [$trim getMaster]
  $trim setDoNotTouch 0
  set best ""
  set trials {}
  foreach size $sizes {
    set master [$db findMaster BUFx${size}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "eco: no cell BUFx$size" }
    $trim swapMaster $master
    set slew 0.0
    foreach edge {rise fall} {
      set value [get_property [get_pins [$trim getName]/Y] slew_max_$edge]
      if {$value ne "" && $value > $slew} { set slew $value }
    }
    set lead [sram_clock_lead]
    set ff_least [lindex [dict get $lead ff] 1]
    lappend trials [format "BUFx%s %.1f..%.1f/%.1f..%.1f/%.1f" $size {*}[lrange [dict get $lead ss] 1 2] \
      {*}[lrange [dict get $lead ff] 1 2] $slew]
    if {[lead_inside $lead] && $slew <= 45.0 && ($best eq "" || $ff_least > [lindex $best 1])} {
      set best [list $master $ff_least]
    }
  }
  puts "sram clock trim [$trim getName]: trials (cell, SS lead, FF lead, slew) [join $trials {, }]"
  if {$best eq ""} {
    $trim swapMaster $original
    puts "sram clock trim: no cell of the list brings the lead inside the window, [$original getName] kept"
  } else {
    $trim swapMaster [lindex $best 0]
    puts "sram clock trim: [$original getName] resized to [[lindex $best 0] getName]"
  }
  $trim setDoNotTouch 1
  report_sram_clock
}
trim_sram_lead {12f 10 8 6f 5 4f 4 3}
set setup_worst [expr {min([corner_slack ss max], [corner_slack ff max])}]

# Slew on the scan_en tree is judged at sign-off, but the case analysis that
# holds scan_en makes the timer skip its nets, so it is lifted for this repair
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

if {$setup_worst < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
# The repair leaves the csi_tdata paths to the pads of input_hold.tcl, and
# extraction can leave one under the margin that the route stage gave it
pad_csi_data $hold_margin global_routing
repair_hold eco func $hold_margin
detailed_placement

# Every net on a new, resized, moved or removed cell loses its wires and is
# routed again. The router keeps all other wires.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    dict unset before $name
    continue
  }
  if {[dict exists $before $name]} { dict unset before $name }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
dict for {name state} $before {
  foreach net_name [dict get $nets_of $name] { dict set touched $net_name 1 }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them unrouted again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route and reports
# ------------------------------------------------------------------------------

if {[dict size $touched] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
}

write_db $::env(RESULTS_DIR)/7_eco.odb

extract_parasitics -for_timing -ext_model_file $rules
puts "routed, after the ECO"
report_corner_slack
report_tns -max
report_tns -min
report_sram_clock
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/7_eco_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/7_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end -scene ff > $::env(REPORTS_DIR)/7_eco_hold_ends.rpt
write_hold_slacks $::env(REPORTS_DIR)/hold_routed_func.txt
