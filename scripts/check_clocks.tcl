# ==============================================================================
# check_clocks.tcl   Clock insertion, SRAM clock lead and clock slew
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

set items {registers}
foreach clock $clocks {
  foreach corner $corners { lappend items insertion/$clock/$corner skew/$clock/$corner }
}
foreach corner $corners { lappend items sram_insertion/$corner sram_lead/$corner }
foreach mode {func shift} {
  foreach corner $corners { lappend items clock_slew/$mode/$corner }
}
source scripts/verdicts.tcl

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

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
file mkdir $out_dir

source flow/corners.tcl
source flow/sram_clock.tcl

set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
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
  puts "check_clocks: $failures failed"
  exit 1
}
puts "check_clocks: all passed"
