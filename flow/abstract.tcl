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

# The notch lies outside the outline and is kept for the channel estimator.
# Its corner blockage gives the notch's box.
set block [ord::get_db_block]
set die   [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set notch $box }
}
if {$notch eq ""} { error "abstract: no notch blockage at the upper-right corner of the die" }

# Supply pins on every M9 strap
# The grid's pins cover the core mesh only, but sign-off feeds the SRAM grid's
# M9 straps as well, and every strap carries feed points. Each M9 strap that
# no pin covers becomes a pin of its net here, in this session only.
foreach name {VDD VSS} {
  set net   [$block findNet $name]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} { error "abstract: $name has no block terminal" }
  set pinned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} { lappend pinned $box }
    }
  }
  set before [llength $pinned]
  set added 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set covered 0
      foreach box $pinned {
        if {[$box xMin] <= [$wire xMin] && [$box yMin] <= [$wire yMin] &&
            [$box xMax] >= [$wire xMax] && [$box yMax] >= [$wire yMax]} { set covered 1 }
      }
      if {$covered} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
      incr added
    }
  }
  puts "abstract: $name M9 pin shapes $before from the grid, $added added on the SRAM straps"
}

write_abstract_lef -bloat_occupied_layers $out/work/$design.lef

# Obstructions
# The abstract blocks the whole box on every layer in use. Its rectangles are
# replaced by the notched body less the pin shapes of each layer, on the
# routing layers up to M9. Pad and the cut layers stay open, because the SoC
# grid lands on the M9 pins from above.
set units [expr {double([$block getDefUnits])}]
set tech  [[ord::get_db] getTech]
set top   [[$tech findLayer M9] getRoutingLevel]
set body  [odb::orSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$notch yMin]] \
                      [odb::newSetFromRect [$die xMin] [$notch yMin] [$notch xMin] [$die yMax]]]
set cover {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} continue
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend pins [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set shapes $body
  if {[llength $pins]} { set shapes [odb::subtractSet $body [odb::orSets $pins]] }
  set rects {}
  foreach rect [odb::getRectangles $shapes] {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$rect xMin] / $units}] \
      [expr {[$rect yMin] / $units}] [expr {[$rect xMax] / $units}] [expr {[$rect yMax] / $units}]]
  }
  dict set cover [$layer getName] $rects
}

set source [open $out/work/$design.lef]
set target [open $out/$design.lef w]
set in_obs 0
set obs_sections 0
while {[gets $source line] >= 0} {
  set words [string map {";" ""} [string trim $line]]
  if {$words eq "OBS"} {
    puts $target $line
    dict for {layer rects} $cover {
      puts $target "    LAYER $layer ;"
      puts $target [join $rects \n]
    }
    set in_obs 1
    incr obs_sections
    continue
  }
  if {$in_obs && $words ne "END"} continue
  set in_obs 0
  puts $target $line
}
close $source
close $target
if {$obs_sections != 1} { error "abstract: $obs_sections OBS sections in the tool's abstract" }
puts "abstract: obstructions on [join [dict keys $cover] {, }]"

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
