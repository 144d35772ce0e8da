# ==============================================================================
# recover.tcl   Leakage recovery by threshold swaps on the final database
# ==============================================================================

read_db $::env(RESULTS_DIR)/8_final.odb
source flow/corners.tcl
source flow/sram_clock.tcl

source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Mix and leakage
# ------------------------------------------------------------------------------

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} { return $vt }
  return ""
}

proc report_vt_mix {} {
  set counts {SL 0 L 0 R 0 other 0}
  foreach inst [$::block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
    set vt [flavour $master_name]
    if {$vt eq ""} { set vt other }
    dict incr counts $vt
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  foreach {vt name} {SL SLVT L LVT R RVT} {
    puts [format "vt mix %-4s %6d  %5.1f %%" $name [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / $total}]]
  }
  puts "vt mix of $total instances, taps and fillers left out"
}

proc report_leakage {} {
  with_output_to_variable text {report_power -scene ss}
  if {[regexp {\nTotal\s+\S+\s+\S+\s+(\S+)} $text -> leakage]} {
    puts [format "leakage ss %.3f mW" [expr {$leakage * 1e3}]]
  }
}

# The port budgets follow the clock tree's latency, so the constraints are
# read once the routed parasitics are in, as sign-off reads them
extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "final, before recovery"
report_corner_slack
report_sram_clock
report_vt_mix
report_leakage

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# Every path through a swapped cell must keep the setup margin, and its hold
# slack may not fall under the margin or under the worst it had
set setup_floor $::env(RECOVER_SETUP_MARGIN)
set hold_floor  [expr {min($::env(RECOVER_HOLD_MARGIN), [corner_slack ss min], [corner_slack ff min])}]
set slew_limit  $::env(RECOVER_SLEW_LIMIT)
puts "recover: setup floor $setup_floor ps, hold floor $hold_floor ps, slew limit $slew_limit ps"

# Buffer trees of the test pins. Case analysis holds them constant, so the
# timer gives their nets no slew, and a swap there is not seen to slow them.
set test_tree {}
set pending {}
foreach port {scan_en scan_mode} {
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} { lappend pending $net }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]} continue
    if {[dict exists $test_tree [$inst getName]]} continue
    dict set test_tree [$inst getName] 1
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} { lappend pending $output }
  }
}

# The clock tree keeps its cells, because a slower buffer there moves the
# skew that hold and the SRAM branch were balanced on
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [flavour [$master getName]] eq ""} continue
  if {[$inst isDoNotTouch] || [dict exists $test_tree [$inst getName]]} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
  }
  if {!$on_clock} { lappend candidates [$inst getName] }
}
puts "recover: [dict size $test_tree] cells on the scan_en and scan_mode trees kept"
puts "recover: [llength $candidates] candidates"

# Worst slack over a cell's pins, in ps, with its output slew
proc cell_timing {name} {
  set setup 1e30
  set hold  1e30
  set slew  0.0
  foreach pin [get_pins $name/*] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $setup} { set setup $value }
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $hold} { set hold $value }
    if {[get_property $pin direction] eq "output"} {
      foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {$value ne "" && $value > $slew} { set slew $value }
      }
    }
  }
  list $setup $hold $slew
}

proc swap_to {name vt} {
  set inst [$::block findInst $name]
  set master [$inst getMaster]
  set target [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "_ASAP7_75t_$vt"]
  replace_cell $name $target
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# The scan flops are barred only from the repairs, and a swap keeps them
unset_dont_use [get_lib_cells */SDFH*]

# Each round moves every candidate above a slack threshold to the round's
# flavour at once, then takes back the ones whose paths now fall under a
# floor. The thresholds fall from round to round, so cells on deep
# paths are moved while their slack still covers the whole path.
set rank {SL 0 L 1 R 2}
set original {}
set tried {}
foreach step $::env(RECOVER_STEPS) {
  lassign $step target threshold

  # Slack is read for the whole round before any swap, because a query
  # after each swap would time the design again every time
  set chosen {}
  foreach name $candidates {
    set vt [flavour [[[$block findInst $name] getMaster] getName]]
    if {[dict get $rank $vt] >= [dict get $rank $target]} continue
    if {[dict exists $tried "$name $target"]} continue
    lassign [cell_timing $name] setup hold slew
    if {$setup >= $threshold} { dict set chosen $name $vt }
  }
  dict for {name vt} $chosen {
    if {![dict exists $original $name]} { dict set original $name $vt }
    swap_to $name $target
  }

  # A path that fails has several swapped cells on it as a rule, and taking
  # back only some of them often mends it. So the failing cells are taken
  # back half at a time, those on the worst paths first, for up to eight
  # passes, and then all that still fail.
  set taken_back 0
  set passes 0
  while {[dict size $chosen] > 0} {
    set failed {}
    dict for {name vt} $chosen {
      lassign [cell_timing $name] setup hold slew
      if {$setup < $setup_floor || $hold < $hold_floor || $slew > $slew_limit} {
        lappend failed [list $name [expr {min($setup - $setup_floor, $hold - $hold_floor)}]]
      }
    }
    if {![llength $failed]} break
    set failed [lmap entry [lsort -real -index 1 $failed] {lindex $entry 0}]
    if {[incr passes] <= 8 && [llength $failed] > 1} {
      set failed [lrange $failed 0 [expr {([llength $failed] - 1) / 2}]]
    }
    foreach name $failed {
      swap_to $name [dict get $chosen $name]
      dict unset chosen $name
      dict set tried "$name $target" 1
      incr taken_back
    }
  }
  puts [format "recover: to %-2s above %4s ps, %6d swapped, %5d taken back" \
    $target $threshold [dict size $chosen] $taken_back]
}

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------

# The fillers of a gap carry the flavour of the cell on its left, as the
# final stage placed them, so each swapped cell takes the fillers up to its
# right neighbour along. Only masters change, and no filler moves.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict set fillers "[$box xMin] [$box yMin]" $inst
  }
}
set refilled 0
dict for {name vt} $original {
  set inst [$block findInst $name]
  set target [flavour [[$inst getMaster] getName]]
  if {$target eq $vt} continue
  set box [$inst getBBox]
  set key "[$box xMax] [$box yMin]"
  while {[dict exists $fillers $key]} {
    set filler [dict get $fillers $key]
    set master_name [regsub {_ASAP7_75t_(R|L|SL)$} [[$filler getMaster] getName] "_ASAP7_75t_$target"]
    $filler swapMaster [$db findMaster $master_name]
    incr refilled
    set box [$filler getBBox]
    set key "[$box xMax] [$box yMin]"
  }
}
puts "recover: $refilled fillers follow their left neighbour"

# ------------------------------------------------------------------------------
# Views and reports
# ------------------------------------------------------------------------------

report_design_area
write_db      $::env(RESULTS_DIR)/9_recover.odb
write_def     $::env(RESULTS_DIR)/9_recover.def
write_verilog $::env(RESULTS_DIR)/9_recover.v

puts "recovered"
report_corner_slack
report_tns -max
report_tns -min
report_sram_clock
report_vt_mix
report_leakage
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/9_recover_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end -scene ff > $::env(REPORTS_DIR)/9_recover_hold_ends.rpt
