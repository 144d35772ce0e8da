# ==============================================================================
# abstract.tcl   LEF abstract, netlist and constraints for hand-off
# ==============================================================================

read_db $::env(RESULTS_DIR)/9_recover.odb
source flow/libraries.tcl

set design $::env(DESIGN_NAME)
set out    $::env(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The notch lies outside the outline and is kept for the channel estimator,
# but its blockages fill it on every layer. Every obstruction inside the notch
# is dropped in this session only, also one set back from the notch edge, and
# whatever the growth of nearby shapes still puts into the notch is cut away
# below.
set block [ord::get_db_block]
set die   [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set notch $box }
}
if {$notch eq ""} { error "abstract: no notch blockage at the upper-right corner of the die" }
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= [$notch xMin] && [$box yMin] >= [$notch yMin] &&
      [$box xMax] <= [$notch xMax] && [$box yMax] <= [$notch yMax]} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
puts "abstract: $dropped obstructions inside the notch dropped"

write_abstract_lef -bloat_factor $::env(HANDOFF_LEF_BLOAT) $out/work/$design.lef

# Obstructions are kept on routing and cut layers, which are all that a
# router of the top level reads
set units [expr {double([$block getDefUnits])}]
set notch_x [expr {[$notch xMin] / $units}]
set notch_y [expr {[$notch yMin] / $units}]
set routed {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} { lappend routed [$layer getName] }
}

set source [open $out/work/$design.lef]
set target [open $out/$design.lef w]
set in_obs 0
set keep 1
while {[gets $source line] >= 0} {
  set words [string map {";" ""} [string trim $line]]
  if {$words eq "OBS"} { set in_obs 1 }
  if {$in_obs && [lindex $words 0] eq "LAYER"} {
    set keep [expr {[lindex $words 1] in $routed}]
    if {$keep} { puts $target $line }
    continue
  }
  if {$in_obs && [lindex $words 0] eq "RECT"} {
    if {!$keep} continue
    lassign [lrange $words 1 4] x1 y1 x2 y2
    if {$x2 <= $notch_x || $y2 <= $notch_y} {
      puts $target $line
      continue
    }
    if {$y1 < $notch_y} {
      puts $target [format "     RECT  %g %g %g %g ;" $x1 $y1 $x2 $notch_y]
    }
    if {$x1 < $notch_x} {
      puts $target [format "     RECT  %g %g %g %g ;" $x1 [expr {max($y1, $notch_y)}] $notch_x $y2]
    }
    continue
  }
  if {$words eq "END"} { set in_obs 0 }
  puts $target $line
}
close $source
close $target

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Taps and fillers carry no logic and stay out of the integration netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/$design.v

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Read with the tree built and its parasitics extracted, so that every port
# budget is written against the register clock pin that sign-off takes, and
# the files need none of the procedures that the constraints source
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $out/${design}_func.sdc

read_sdc -mode shift $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
write_sdc -mode shift $out/${design}_shift.sdc
