# ==============================================================================
# check_clocks.tcl   Clock insertion, SRAM lead, clock slew and scan pins
# ==============================================================================

set db_file     $::env(DB_FILE)
set out_dir     $::env(OUT_DIR)
set sdc_files   [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
set platform    $::env(PLATFORM_DIR)
set clocks      {core_clk hclk}
set corners     {ss ff}

# Window of the SRAM clock lead in ps. Skew and insertion delay have no
# limit, so their figures are shown as INFO.
set lead_least  0.0
set lead_most   50.0

# Latest arrival in ps of scan_en at the scan flops and at the clock gates,
# and of scan_mode at the pins it reaches, from a change at the pin. These
# are the figures that the integration notes give the test program: release
# 1.3.1 on its final and recovered database (R41), rounded up to 10 ps.
# SCAN_LIMITS overrides any of them, as pairs of item and limit.
set scan_limits {
  scan_en/flop/ss   1210
  scan_en/flop/ff    590
  scan_en/gate/ss   1150
  scan_en/gate/ff    560
  scan_mode/ss      1050
  scan_mode/ff       500
}

set items {registers}
foreach clock $clocks {
  foreach corner $corners { lappend items insertion/$clock/$corner skew/$clock/$corner }
}
foreach corner $corners { lappend items sram_insertion/$corner sram_lead/$corner }
foreach mode {func shift} {
  foreach corner $corners { lappend items clock_slew/$mode/$corner }
}
foreach corner $corners {
  lappend items scan_en/flop/$corner scan_en/gate/$corner scan_mode/$corner
  foreach clock $clocks {
    lappend items capture_lead/$clock/$corner shift_lead/$clock/$corner mode_lead/$clock/$corner
  }
}
source scripts/verdicts.tcl

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

foreach path [list $db_file {*}[dict values $sdc_files]] {
  if {![file readable $path]} {
    puts "FAIL     input                    $path can't be read"
    exit 2
  }
}

if {[info exists ::env(SCAN_LIMITS)]} {
  set overrides [string trim $::env(SCAN_LIMITS)]
  if {[catch {dict size $overrides}]} {
    puts "FAIL     input                    SCAN_LIMITS is not a list of item and limit pairs: $overrides"
    exit 2
  }
  dict for {item limit} $overrides {
    if {![dict exists $scan_limits $item] || ![string is double -strict $limit]} {
      puts "FAIL     input                    SCAN_LIMITS names no scan arrival item or no number: $item $limit"
      exit 2
    }
    dict set scan_limits $item $limit
  }
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

if {[catch {read_db [file normalize $db_file]} message]} {
  puts "FAIL     input                    $db_file can't be read: $message"
  exit 2
}
file mkdir $out_dir

source flow/corners.tcl
source flow/sram_clock.tcl

set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]

# Capture cycles run at the functional periods, which the shift mode drops
set functional_periods {}
foreach clock $clocks { dict set functional_periods $clock [get_property [get_clocks $clock] period] }

source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Arrival of the rising source edge at a pin, midway between early and late,
# so that the derates cancel. Behind an inverter the edge falls at the pin.
proc rising_edge_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [expr {($early + $late) / 2.0}]
      }
    }
  }
  error "no $clock arrival at [get_full_name $pin]"
}

# Every pin from the clock's source to its sinks, as a dict of pin to
# {kind gated}. Only buffers, inverters and clock gates are followed. Any
# other cell ends the walk, so registers behind it count as unclocked.
proc clock_tree {clock latch_pins} {
  set tree {}
  set nets {}
  foreach source [get_property $clock sources] {
    dict set tree $source {port 0}
    lappend nets [list [get_nets -of_objects $source] 0]
  }
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net gated
      if {$net eq "" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[dict exists $tree $pin]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} {
          set kind gate
        } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
          set kind macro
        } elseif {[dict exists $latch_pins $pin]} {
          set kind latch
        } elseif {[get_property $cell is_sequential]} {
          set kind register
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          set kind buffer
        } else {
          set kind other
        }
        dict set tree $pin [list $kind $gated]
        if {$kind ni {buffer gate}} continue
        set inner [expr {$gated || $kind eq "gate"}]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          dict set tree $output [list $kind $inner]
          lappend next [list [get_nets -quiet -of_objects $output] $inner]
        }
      }
    }
    set nets $next
  }
  return $tree
}

set register_pins {}
set latch_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && ![get_property $cell is_memory]} { dict set register_pins $pin 1 }
}
foreach pin [all_registers -level_sensitive -clock_pins] { dict set latch_pins $pin 1 }

set trees {}
if {[catch {
  set reached {}
  set counts {}
  foreach clock $clocks {
    set tree [clock_tree [get_clocks $clock] $latch_pins]
    dict set trees $clock $tree
    dict for {pin value} $tree {
      if {[dict exists $register_pins $pin]} {
        dict set reached $pin 1
        dict incr counts $clock
      }
    }
  }
  set missed {}
  dict for {pin value} $register_pins {
    if {![dict exists $reached $pin]} { lappend missed [get_full_name $pin] }
  }
  judge registers [expr {[llength $missed] == 0 && [dict size $register_pins] > 0}] \
    [expr {[llength $missed] ? "[llength $missed] of [dict size $register_pins] register clock pins on neither clock tree ([shown $missed])" :
           "[dict size $register_pins] register clock pins, [join [lmap {clock count} $counts {format "%d on %s" $count $clock}] { and }]"}]
} message]} {
  unjudged registers $message
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

foreach clock $clocks {
  foreach corner $corners {
    if {[catch {
      set arrivals {}
      set gated 0
      dict for {pin value} [dict get $trees $clock] {
        if {![dict exists $register_pins $pin]} continue
        lappend arrivals [rising_edge_arrival $pin $clock $corner]
        incr gated [lindex $value 1]
      }
      if {[llength $arrivals] == 0} { error "no registers on $clock" }
      set least [tcl::mathfunc::min {*}$arrivals]
      set most  [tcl::mathfunc::max {*}$arrivals]
      inform insertion/$clock/$corner [format "min %.1f, mean %.1f, max %.1f ps over %d registers, %d of them behind clock gates" \
        $least [mean $arrivals] $most [llength $arrivals] $gated]
      inform skew/$clock/$corner [format "%.1f ps, latest minus earliest register, no limit set" \
        [expr {$most - $least}]]
    } message]} {
      unjudged insertion/$clock/$corner $message
      unjudged skew/$clock/$corner $message
    }
  }
}

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------

if {[catch {sram_clock_lead} leads]} {
  foreach corner $corners {
    unjudged sram_insertion/$corner $leads
    unjudged sram_lead/$corner $leads
  }
} else {
  foreach corner $corners {
    if {[catch {
      lassign [dict get $leads $corner] lane_mean least most
      set arrivals {}
      set outside {}
      foreach pin [sram_clock_pins] {
        set arrival [clock_arrival $pin $corner]
        lappend arrivals $arrival
        set lead [expr {$lane_mean - $arrival}]
        if {$lead < $lead_least || $lead > $lead_most} {
          lappend outside [format "%s %.1f" [get_full_name $pin] $lead]
        }
      }
      inform sram_insertion/$corner [format "min %.1f, mean %.1f, max %.1f ps over %d SRAM clock pins" \
        [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
      set figure [format "%d SRAM clock pins lead the lane input mean of %.1f ps by %.1f to %.1f ps, window %.0f to %.0f" \
        [llength $arrivals] $lane_mean $least $most $lead_least $lead_most]
      if {[llength $outside]} { append figure "; outside: [shown $outside]" }
      judge sram_lead/$corner [expr {[llength $outside] == 0}] $figure
    } message]} {
      unjudged sram_insertion/$corner $message
      unjudged sram_lead/$corner $message
    }
  }
}

# ------------------------------------------------------------------------------
# Clock slew by mode
# ------------------------------------------------------------------------------

# The tightest transition limit that the mode sets on the design or on its
# clocks, read back from the timer
proc slew_limit {mode} {
  global out_dir
  write_sdc $out_dir/$mode.sdc
  set file [open $out_dir/$mode.sdc]
  set text [read $file]
  close $file
  set limits {}
  foreach line [split $text \n] {
    if {![regexp {^set_max_transition\s} $line] || [string match *-data_path* $line]} continue
    if {![string match {*\[current_design\]*} $line] && ![string match {*\[get_clocks*} $line]} continue
    if {[regexp {\s([0-9.]+)\s} $line -> value]} { lappend limits $value }
  }
  if {[llength $limits] == 0} { error "the $mode constraints set no transition limit on the design or its clocks" }
  tcl::mathfunc::min {*}$limits
}

proc worst_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner -digits 2 $pin}
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_least rise_most fall_least fall_most]} {
    error "no slew at [get_full_name $pin]"
  }
  expr {max($rise_most, $fall_most)}
}

set tree_pins {}
dict for {clock tree} $trees {
  dict for {pin value} $tree { dict set tree_pins $pin [lindex $value 0] }
}
set kinds {}
dict for {pin kind} $tree_pins { dict incr kinds $kind }
set census [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]

foreach mode {func shift} {
  set sdc [dict get $sdc_files $mode]
  if {[catch {
    if {$mode ne "func"} {
      read_sdc -mode $mode $sdc
      set_propagated_clock [all_clocks]
    }
    set limit [slew_limit $mode]
  } message]} {
    foreach corner $corners { unjudged clock_slew/$mode/$corner "reading [file tail $sdc]: $message" }
    continue
  }

  foreach corner $corners {
    if {[catch {
      if {[dict size $tree_pins] == 0} { error "no clock tree pins found" }
      set worst -1.0
      set worst_pin ""
      set over {}
      set unread {}
      dict for {pin kind} $tree_pins {
        if {[catch {worst_slew $pin $corner} slew]} {
          lappend unread [get_full_name $pin]
          continue
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin "[get_full_name $pin] ($kind)"
        }
        if {$slew > $limit} { lappend over [list $slew [get_full_name $pin]] }
      }
      set over [lmap entry [lsort -real -decreasing -index 0 $over] {format "%s %.1f" [lindex $entry 1] [lindex $entry 0]}]
      set figure [format "worst %.1f ps at %s, limit %.0f ps, %d pins: %s" \
        $worst $worst_pin $limit [dict size $tree_pins] $census]
      if {[llength $over]} { set figure [format "%d pins over %.0f ps: %s; %s" [llength $over] $limit [shown $over] $figure] }
      if {[llength $unread]} { set figure "[llength $unread] pins without a slew ([shown $unread]); $figure" }
      judge clock_slew/$mode/$corner [expr {[llength $over] == 0 && [llength $unread] == 0}] $figure
    } message]} {
      unjudged clock_slew/$mode/$corner $message
    }
  }
}

# ------------------------------------------------------------------------------
# Scan enable and scan mode
# ------------------------------------------------------------------------------

# Paths from one edge of a port at one corner and side, as a dict of pin to
# {arrival slack}: the latest late or earliest early arrival, and the least
# slack of the paths to the pin
proc port_paths {edge port corner side} {
  with_output_to_variable text {
    report_checks -${edge}_from [get_ports $port] -scenes $corner -path_delay $side -format end \
      -group_path_count 1000000 -endpoint_path_count 2 -digits 3 -no_line_splits
  }
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$|^Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^(max|min)_delay/\S+ group \S+$|^No paths found\.$} $line]} continue
    if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> pin required arrival slack]} {
      error "unparsed line of the $side paths from $port at $corner: $line"
    }
    if {[dict exists $found $pin]} {
      lassign [dict get $found $pin] before least
      set arrival [expr {$side eq "max" ? max($arrival, $before) : min($arrival, $before)}]
      set slack [expr {min($slack, $least)}]
    }
    dict set found $pin [list $arrival $slack]
  }
  return $found
}

# Arrivals, leads and holds of a port's pins at one corner. A pin that no path
# of either edge and side reaches is missed, and one whose cell is on neither
# clock tree is unclocked.
proc measure {port corner pins} {
  global pin_clocks shift_periods
  set result [dict create latest {} earliest {} missed {} unclocked {} lead {} hold {}]
  foreach edge {rise fall} {
    set late  [port_paths $edge $port $corner max]
    set early [port_paths $edge $port $corner min]
    foreach pin $pins {
      if {![dict exists $late $pin] || ![dict exists $early $pin]} {
        dict set result missed $pin 1
        continue
      }
      lassign [dict get $late $pin] arrival setup_slack
      lassign [dict get $early $pin] first hold_slack
      if {![dict exists $result latest $pin] || $arrival > [dict get $result latest $pin]} {
        dict set result latest $pin $arrival
      }
      if {![dict exists $result earliest $pin] || $first < [dict get $result earliest $pin]} {
        dict set result earliest $pin $first
      }
      set clock [dict get $pin_clocks $pin]
      if {$clock eq ""} {
        dict set result unclocked $pin 1
        continue
      }
      dict set result lead $edge $clock $pin [expr {[dict get $shift_periods $clock] - $setup_slack}]
      dict set result hold $edge $clock $pin [expr {-$hold_slack}]
    }
  }
  return $result
}

# The pin with the largest value of a dict of pin to value, as {value pin}
proc largest {values} {
  set best ""
  dict for {pin value} $values {
    if {$best eq "" || $value > [lindex $best 0]} { set best [list $value $pin] }
  }
  if {$best eq ""} { error "no pins measured" }
  return $best
}

proc judge_arrival {item result pins what} {
  if {[dict exists $result failure]} { error [dict get $result failure] }
  if {[llength $pins] == 0} { error "no $what found" }
  set missed {}
  set latest {}
  set earliest {}
  foreach pin $pins {
    if {[dict exists $result missed $pin]} {
      lappend missed $pin
    } else {
      dict set latest $pin [dict get $result latest $pin]
      lappend earliest [dict get $result earliest $pin]
    }
  }
  if {[llength $missed]} { error "[llength $missed] of [llength $pins] $what without an arrival ([shown $missed])" }
  lassign [largest $latest] last last_pin
  set limit [dict get $::scan_limits $item]
  judge $item [expr {$last <= $limit}] [format "latest %.1f ps at %s, limit %.0f ps, earliest %.1f ps, %d %s" \
    $last $last_pin $limit [tcl::mathfunc::min {*}$earliest] [llength $pins] $what]
}

# Lead before the first edge after a change and hold after the last edge
# before it, the worst over the pins of one clock and over the given edges of
# the port, as {lead pin hold pin}
proc window {result clock edges} {
  if {[dict exists $result failure]} { error [dict get $result failure] }
  foreach key {missed unclocked} {
    set pins [dict keys [dict get $result $key]]
    if {[llength $pins]} { error "[llength $pins] pins $key ([shown $pins])" }
  }
  set leads {}
  set holds {}
  foreach edge $edges {
    if {![dict exists $result lead $edge $clock]} { error "no pins on $clock" }
    lappend leads [largest [dict get $result lead $edge $clock]]
    lappend holds [largest [dict get $result hold $edge $clock]]
  }
  concat [lindex [lsort -real -decreasing -index 0 $leads] 0] [lindex [lsort -real -decreasing -index 0 $holds] 0]
}

proc attempt {item script} {
  if {[catch {uplevel 1 $script} message]} { unjudged $item $message }
}

# Both modes hold scan_en and scan_mode by case analysis, so no check times a
# change of either. The case is lifted here and each pin gets a zero input
# delay on core_clk, so an arrival counts from a change at the pin, through
# the port budgets' BUFx2, at the instant of the clock edge at the clock pins.
# The shift mode's clocks share one period and phase and carry no exceptions,
# so a setup check falls one period after the change and a hold check at it.
# Its uncertainty is cleared to leave the bare requirement at each pin.
if {[catch {
  set shift_periods {}
  foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    if {abs($period - [get_property [get_clocks core_clk] period]) > 0.5} {
      error "$clock runs at $period ps, out of phase with core_clk, so the shift mode is not loaded"
    }
    dict set shift_periods $clock $period
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
  set_clock_uncertainty 0 [all_clocks]

  set cell_clocks {}
  dict for {clock tree} $trees {
    dict for {pin value} $tree {
      if {[lindex $value 0] in {register gate latch}} {
        dict set cell_clocks [get_full_name [get_cells -of_objects $pin]] $clock
      }
    }
  }

  # Every SE pin of a scan flop or a clock gate, and whatever else each port
  # reaches, with the clock of its cell
  set pin_clocks {}
  set port_pins {}
  set flop_pins {}
  set gate_pins {}
  set mode_kinds {}
  foreach port {scan_en scan_mode} {
    set pins [get_fanout -from [get_ports $port] -endpoints_only]
    if {$port eq "scan_en"} { set pins [concat [get_pins -hierarchical */SE] $pins] }
    dict set port_pins $port {}
    foreach pin $pins {
      if {[get_property $pin is_port]} continue
      set name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      set gate [get_property $cell is_clock_gate]
      if {[dict exists $pin_clocks $name] && $port eq "scan_en"} continue
      dict lappend port_pins $port $name
      set cell_name [get_full_name $cell]
      dict set pin_clocks $name [expr {[dict exists $cell_clocks $cell_name] ? [dict get $cell_clocks $cell_name] : ""}]
      if {$port eq "scan_mode"} {
        dict incr mode_kinds [expr {$gate ? "clock gates" : "registers"}]
      } elseif {[get_property $pin lib_pin_name] eq "SE" && $gate} {
        lappend gate_pins $name
      } elseif {[get_property $pin lib_pin_name] eq "SE" && [get_property $cell is_sequential]} {
        lappend flop_pins $name
      }
    }
  }
  set mode_pins [join [lmap {kind count} $mode_kinds {format "%d %s" $count $kind}] { and }]
} message]} {
  foreach corner $corners {
    foreach item [list scan_en/flop/$corner scan_en/gate/$corner scan_mode/$corner] { unjudged $item $message }
    foreach clock $clocks {
      foreach item {capture_lead shift_lead mode_lead} { unjudged $item/$clock/$corner $message }
    }
  }
} else {
  foreach corner $corners {
    foreach port {scan_en scan_mode} {
      if {[catch {measure $port $corner [dict get $port_pins $port]} result]} {
        set result [dict create failure $result]
      }
      dict set measured $port $result
    }
    set enable [dict get $measured scan_en]
    set mode   [dict get $measured scan_mode]

    attempt scan_en/flop/$corner { judge_arrival scan_en/flop/$corner $enable $flop_pins "scan flop SE pins" }
    attempt scan_en/gate/$corner { judge_arrival scan_en/gate/$corner $enable $gate_pins "clock gate SE pins" }
    attempt scan_mode/$corner {
      if {$mode_pins eq ""} { error "scan_mode reaches no register or clock gate" }
      judge_arrival scan_mode/$corner $mode [dict get $port_pins scan_mode] "pins it reaches on $mode_pins"
    }

    foreach clock $clocks {
      attempt capture_lead/$clock/$corner {
        lassign [window $enable $clock fall] lead lead_pin hold hold_pin
        set period [dict get $functional_periods $clock]
        inform capture_lead/$clock/$corner [format "scan_en falls %.1f ps before the first capture edge (%s) and %.1f ps after the last shift edge (%s), so these edges are at least %.1f ps or %.2f periods of %.1f ps apart" \
          $lead $lead_pin $hold $hold_pin [expr {$lead + $hold}] [expr {($lead + $hold) / $period}] $period]
      }
      attempt shift_lead/$clock/$corner {
        lassign [window $enable $clock rise] lead lead_pin hold hold_pin
        set period [dict get $shift_periods $clock]
        inform shift_lead/$clock/$corner [format "scan_en rises %.1f ps before the first shift edge (%s) and %.1f ps after the last capture edge (%s), so these edges are at least %.1f ps or %.2f periods of %.1f ps apart" \
          $lead $lead_pin $hold $hold_pin [expr {$lead + $hold}] [expr {($lead + $hold) / $period}] $period]
      }
      attempt mode_lead/$clock/$corner {
        lassign [window $mode $clock {rise fall}] lead lead_pin hold hold_pin
        inform mode_lead/$clock/$corner [format "scan_mode changes %.1f ps before the first edge (%s) and %.1f ps after the last (%s)" \
          $lead $lead_pin $hold $hold_pin]
      }
    }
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
  puts [format "%-7s  %-24s %s" $status $item $figure]
}

if {$failures} {
  puts "check_clocks: $failures failed"
  exit 1
}
puts "check_clocks: all passed"
