# ==============================================================================
# clock_groups.tcl   Clock arrival of each sink group, extracted
# ==============================================================================

set db_file $::env(DB_FILE)
set out     $::env(GROUP_TABLE)

foreach path [list $db_file $::env(SDC_FUNC)] {
  if {![file readable $path]} {
    puts "FAIL  input  $path can't be read"
    exit 2
  }
}

read_db [file normalize $db_file]
source flow/corners.tcl
source flow/sram_clock.tcl
source flow/balance_gates.tcl
source flow/skew_plan.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Mean, least and latest rising arrival of some clock pins, in ps
proc pin_figures {pins corner} {
  set values {}
  foreach pin $pins {
    set arrival [rising_arrival [get_pins $pin] $corner]
    if {$arrival eq {}} { error "no clock arrives at $pin" }
    lappend values [lindex $arrival 1]
  }
  if {![llength $values]} { error "empty group" }
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set sram_gates {}
foreach pin [sram_clock_pins] {
  set gate [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  lappend sram_gates [$gate getName]
}
set branches [gate_branches $sram_gates]

set write_data [lmap inst [sram_pin_registers wd_in] {string cat $inst /CLK}]
foreach pin $write_data { set in_write_data($pin) 1 }

set gated [dict create]
dict for {gate pins} $branches {
  foreach pin $pins { dict set gated $pin 1 }
}
set free [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_register [$inst getMaster]] || [$inst findITerm CLK] eq "NULL"} continue
  set pin "[$inst getName]/CLK"
  if {[dict exists $gated $pin]} continue
  set arrival [rising_arrival [get_pins $pin] ff]
  if {$arrival eq {}} continue
  dict lappend free [lindex $arrival 0] $pin
}

set groups [list "free core_clk registers" [dict get $free core_clk] \
                 "free hclk registers" [dict get $free hclk] \
                 "SRAM clock pins" [lmap pin [sram_clock_pins] {get_full_name $pin}] \
                 "SRAM write data registers" $write_data]
dict for {gate pins} $branches {
  set rest {}
  foreach pin $pins {
    if {![info exists in_write_data($pin)]} { lappend rest $pin }
  }
  if {[llength $rest]} { lappend groups "behind $gate" $rest }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set failures 0
set file [open $out w]
puts $file [format "%-52s %6s  %8s %8s %8s  %8s %8s %8s" group sinks "SS mean" "SS min" "SS max" "FF mean" "FF min" "FF max"]
puts $file "Arrival against the mean of the free core_clk registers, ps"
foreach corner {ss ff} {
  set reference($corner) [lindex [pin_figures [dict get $free core_clk] $corner] 0]
}
foreach {group pins} $groups {
  set row [format "%-52s %6d " $group [llength $pins]]
  if {[catch {
    foreach corner {ss ff} {
      lassign [pin_figures $pins $corner] mean least latest
      append row [format " %+8.1f %+8.1f %+8.1f " [expr {$mean - $reference($corner)}] \
        [expr {$least - $reference($corner)}] [expr {$latest - $reference($corner)}]]
    }
  } message]} {
    puts "FAIL  group  $group: $message"
    incr failures
    continue
  }
  puts $file $row
}
puts $file [format "free core_clk registers, absolute mean: SS %.1f ps, FF %.1f ps" $reference(ss) $reference(ff)]
close $file

if {$failures} { exit 1 }
puts "clock_groups: wrote $out"
