# ==============================================================================
# scan_enable.tcl   Arrival of scan_en at scan flops and clock gates
# ==============================================================================

set db_file   $::env(DB_FILE)
set sdc_files [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
set platform  $::env(PLATFORM_DIR)
set corners   {ss ff}

set items {}
foreach mode {func shift} {
  foreach corner $corners { lappend items arrival/$mode/$corner }
}
foreach corner $corners { lappend items window/shift/$corner }
source scripts/verdicts.tcl

foreach path [list $db_file {*}[dict values $sdc_files]] {
  if {![file readable $path]} {
    puts "FAIL     input                  $path can't be read"
    exit 2
  }
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

if {[catch {read_db [file normalize $db_file]} message]} {
  puts "FAIL     input                  $db_file can't be read: $message"
  exit 2
}

source flow/corners.tcl

source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Arrival by mode
# ------------------------------------------------------------------------------

# Both modes hold scan_en constant, so the timer never times it. The case is
# lifted and the pin gets a zero input delay on core_clk, which makes every
# arrival a delay from a change at the pin.
proc lift_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock core_clk [get_ports scan_en]
}

proc scan_enable_pins {} {
  set pins [get_pins -hierarchical */SE]
  if {[llength $pins] == 0} { error "no SE pins" }
  return $pins
}

# Latest late and earliest early arrival at each pin, as {latest pin earliest pin}
proc extremes {pins corner} {
  set latest -1e9
  set earliest 1e9
  set latest_pin ""
  set earliest_pin ""
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
      error "no scan_en arrival at [get_full_name $pin]"
    }
    set late  [expr {max($rise_late, $fall_late)}]
    set early [expr {min($rise_early, $fall_early)}]
    if {$late > $latest} { set latest $late; set latest_pin [get_full_name $pin] }
    if {$early < $earliest} { set earliest $early; set earliest_pin [get_full_name $pin] }
  }
  list $latest $latest_pin $earliest $earliest_pin
}

proc report_arrivals {mode} {
  foreach corner $::corners {
    if {[catch {
      set flops {}
      set gates {}
      foreach pin [scan_enable_pins] {
        if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
          lappend gates $pin
        } else {
          lappend flops $pin
        }
      }
      lassign [extremes $flops $corner] latest latest_pin earliest earliest_pin
      lassign [extremes $gates $corner] gate_latest gate_pin
      inform arrival/$mode/$corner [format "latest %.1f ps at %s, earliest %.1f ps at %s, over %d scan flops; clock gates latest %.1f ps at %s of %d" \
        $latest $latest_pin $earliest $earliest_pin [llength $flops] $gate_latest $gate_pin [llength $gates]]
    } message]} {
      unjudged arrival/$mode/$corner $message
    }
  }
}

lift_scan_enable
report_arrivals func

# Only the shift mode times the scan flops against both clocks at one period.
# Reading it as a mode of its own drops the functional constraints.
read_sdc -mode shift [dict get $sdc_files shift]
set_propagated_clock [all_clocks]
lift_scan_enable
report_arrivals shift

# ------------------------------------------------------------------------------
# Window around the shift clock edge
# ------------------------------------------------------------------------------

# Worst slack of one side from scan_en, in ps
proc scan_enable_slack {corner side} {
  with_output_to_variable text {
    report_checks -from [get_ports scan_en] -scene $corner -path_delay $side -format end -group_path_count 1 -no_line_splits
  }
  set worst ""
  foreach {match value} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  if {$worst eq ""} { error "no $side paths from scan_en at $corner" }
  return $worst
}

# The setup slack against the next edge gives how long before it scan_en must
# settle at the pin, and a negative hold slack how long after an edge it must
# stay unchanged.
foreach corner $corners {
  if {[catch {
    set period [get_property [get_clocks core_clk] period]
    if {abs($period - 10000.0) > 0.5} { error "core_clk period $period ps in the shift mode" }
    set setup [scan_enable_slack $corner max]
    set hold  [scan_enable_slack $corner min]
    inform window/shift/$corner [format "change at least %.1f ps before an active edge at the clock pins and %.1f ps after one (setup slack %.1f ps at %.0f ps, hold slack %.1f ps)" \
      [expr {$period - $setup}] [expr {max(0.0, -$hold)}] $setup $period $hold]
  } message]} {
    unjudged window/shift/$corner $message
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set failures 0
foreach item $items {
  if {![dict exists $verdicts $item]} { unjudged $item "never reached" }
  lassign [dict get $verdicts $item] status figure
  if {$status eq "UNKNOWN"} { set status FAIL }
  if {$status eq "FAIL"} { incr failures }
  puts [format "%-7s  %-22s %s" $status $item $figure]
}

if {$failures} {
  puts "scan_enable: $failures not evaluated"
  exit 1
}
puts "scan_enable: all reported"
