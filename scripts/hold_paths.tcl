# ==============================================================================
# hold_paths.tcl   Clock arrivals behind the hold buffers at FF
# ==============================================================================

set db_file   $::env(DB_FILE)
# Without the sign-off run's parasitics, the database is extracted here
set spef_file [expr {[info exists ::env(SPEF_FF)] ? $::env(SPEF_FF) : ""}]
set names     $::env(HOLD_NAMES)
set out       $::env(HOLD_PATHS)
set samples   $::env(HOLD_SAMPLES)

foreach path [list $db_file {*}$spef_file $names $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
  if {![file readable $path]} {
    puts "FAIL  input  $path can't be read"
    exit 2
  }
}

read_db [file normalize $db_file]
source flow/corners.tcl
set ::clock_tree_built 1

# Scan groups are timed in the shift mode, the others in the functional one
set shift_groups {"SI, within a chain segment" "SI, after a lockup latch" "lockup latch D" "scan_in ports"}

# ------------------------------------------------------------------------------
# Path text
# ------------------------------------------------------------------------------

# Clock pins of a path's launch or capture side: the sink, the clock gate
# that it passes and the number of buffers after the clock port
proc clock_side {lines} {
  set gate "free"
  set buffers 0
  set sink ""
  set time ""
  foreach line $lines {
    if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay at pin master]} continue
    set inst [join [lrange [split $pin /] 0 end-1] /]
    if {[string match ICG* $master] && [string match */GCLK $pin]} { set gate $inst }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [string match */Y $pin]} { incr buffers }
    set sink $pin
    set time $at
  }
  list $sink $time $gate $buffers
}

# One worst hold path through a pin, split into its figures
proc path_figures {through mode} {
  with_output_to_variable text {
    report_checks -path_delay min -through [get_pins $through] -scene ff \
      -format full_clock_expanded -digits 2 -no_line_splits
  }
  set lines [split $text "\n"]
  set start [lsearch -regexp $lines {^Startpoint:}]
  set arrival_at [lsearch -regexp $lines {data arrival time}]
  set required_at [lsearch -regexp $lines {data required time}]
  if {$start < 0 || $arrival_at < 0 || $required_at < 0} {
    error "no hold path through $through in the $mode mode"
  }
  regexp {Startpoint:\s+(\S+)} [lindex $lines $start] -> startpoint
  regexp {^\s*([-0-9.]+)\s+data arrival} [lindex $lines $arrival_at] -> arrival
  regexp {^\s*([-0-9.]+)\s+data required} [lindex $lines $required_at] -> required
  set slack_line [lsearch -inline -regexp $lines {slack \((MET|VIOLATED)\)}]
  regexp {^\s*([-0-9.]+)\s+slack} $slack_line -> slack

  # Launch side up to the startpoint's clock pin, or to the input delay of a
  # port, then the data path
  set launch {}
  set data {}
  set launch_time ""
  for {set index [expr {$start + 1}]} {$index < $arrival_at} {incr index} {
    set line [lindex $lines $index]
    if {$launch_time ne ""} {
      lappend data $line
      continue
    }
    lappend launch $line
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[\^v]\s+(\S+)/(CLK|clk)\s} $line -> at inst] && $inst eq $startpoint} {
      set launch_time $at
    } elseif {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[\^v]?\s*input external delay} $line -> at]} {
      set launch_time $at
    }
  }
  if {$launch_time eq ""} { error "no launch point in the path through $through" }
  if {[string match *external* [lindex $launch end]]} {
    set launch_figures [list $startpoint $launch_time port 0]
  } else {
    set launch_figures [clock_side $launch]
  }

  # Capture side up to the uncertainty line
  set capture {}
  set uncertainty 0.0
  set library 0.0
  for {set index [expr {$arrival_at + 1}]} {$index < $required_at} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $line -> value]} { set uncertainty $value; continue }
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+library hold time} $line -> value]} { set library $value; continue }
    lappend capture $line
  }
  set capture_figures [clock_side $capture]

  # Hold buffers on the data path: each one's delay with the wire into it
  set previous [lindex $launch_figures 1]
  set buffered 0.0
  set count 0
  set endpoint ""
  foreach line $data {
    if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay at pin]} continue
    set endpoint $pin
    if {[regexp {^(hold|csi_hold)[0-9]+/Y$} $pin]} {
      set buffered [expr {$buffered + $at - $previous}]
      incr count
    }
    set previous $at
  }
  lassign $launch_figures launch_pin launch_time launch_gate launch_buffers
  lassign $capture_figures capture_pin capture_time capture_gate capture_buffers
  if {$capture_time eq ""} { error "no capture clock in the path through $through" }
  set delay [expr {$arrival - $launch_time}]
  dict create endpoint $endpoint launch_pin $launch_pin launch $launch_time launch_branch "$launch_gate/$launch_buffers" \
    capture_pin $capture_pin capture $capture_time capture_branch "$capture_gate/$capture_buffers" \
    uncertainty $uncertainty library $library slack $slack buffers $count buffered $buffered \
    data $delay bare [expr {$delay - $buffered}]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set file [open $names]
set groups [read $file]
close $file

set report [open $out w]
puts $report [format "%-26s %-5s %-60s %-60s %7s %7s %7s %6s %6s %7s %3s %7s %7s %6s  %-40s %s" \
  group mode launch endpoint "clk L" "clk C" skew hold unc data n bufd bare slack "launch branch" "capture branch"]

# A buffer that no functional path passes is looked for in the shift mode
set failures 0
set deferred {}
foreach mode {func shift} {
  if {$mode eq "func"} {
    read_sdc $::env(SDC_FUNC)
  } else {
    read_sdc -mode shift $::env(SDC_SHIFT)
  }
  set_propagated_clock [all_clocks]
  if {$spef_file ne ""} {
    read_spef -corner ff $spef_file
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }

  foreach {group buffers} $groups {
    set buffers [lsort -dictionary $buffers]
    set step [expr {max(1, [llength $buffers] / $samples)}]
    set picked {}
    if {($group in $shift_groups) == ($mode eq "shift")} {
      for {set index 0} {$index < [llength $buffers]} {incr index $step} {
        lappend picked [lindex $buffers $index]
      }
    }
    if {$mode eq "shift" && [dict exists $deferred $group]} {
      lappend picked {*}[dict get $deferred $group]
    }
    set seen {}
    foreach buffer $picked {
      if {[catch {path_figures $buffer/Y $mode} figures]} {
        if {$mode eq "func"} {
          dict lappend deferred $group $buffer
          continue
        }
        puts "FAIL  path  $group $buffer: $figures"
        incr failures
        continue
      }
      set key [dict get $figures endpoint]
      if {$key in $seen} continue
      lappend seen $key
      dict with figures {
        puts $report [format "%-26s %-5s %-60s %-60s %7.1f %7.1f %7.1f %6.1f %6.1f %7.1f %3d %7.1f %7.1f %6.1f  %-40s %s" \
          [string range $group 0 25] $mode $launch_pin $endpoint $launch $capture [expr {$capture - $launch}] \
          $library $uncertainty $data $buffers $buffered $bare $slack $launch_branch $capture_branch]
      }
    }
  }
}
close $report

if {$failures} {
  puts "hold_paths: $failures paths not measured"
  exit 1
}
puts "hold_paths: wrote $out"
