# ==============================================================================
# damage_lib.tcl   Damaged copies of the Liberty views for the read-back
# ==============================================================================
# tclsh tests/cases/damage_lib.tcl VIEW_DIR DESIGN "CORNERS" OUT_DIR

lassign $argv view_dir design corners out_dir

set views {}
foreach corner $corners {
  set file [open $view_dir/${design}_$corner.lib]
  dict set views $corner [read $file]
  close $file
}

# Each case is a folder with every corner's view, one of them changed
proc write_case {name changed items} {
  global views design out_dir
  file mkdir $out_dir/$name
  dict for {corner text} [dict merge $views $changed] {
    set file [open $out_dir/$name/${design}_$corner.lib w]
    puts -nonewline $file $text
    close $file
  }
  puts "$name $items"
}

# Every capacitance figure of one pin, the plain one, rise and fall and their
# ranges, moved by the same amount
proc shift_capacitance {text pin delta} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} { error "damage: no pin $pin" }
  set end [string first "max_transition" $text $start]
  if {$end < 0} { error "damage: pin $pin has no max_transition" }
  set head [string range $text $start $end]
  set figures [regexp -all -indices -inline {capacitance(?:_range)? *[:(] *([0-9.]+)(?:, *([0-9.]+))?} $head]
  if {[llength $figures] != 15} { error "damage: pin $pin has [expr {[llength $figures] / 3}] capacitance lines, not 5" }
  set spans {}
  foreach {line first second} $figures { set spans [linsert $spans 0 $second $first] }
  foreach span $spans {
    if {[lindex $span 0] < 0} continue
    set value [string range $head {*}$span]
    set head [string replace $head {*}$span [format %.6f [expr {$value + $delta}]]]
  }
  string replace $text $start $end $head
}

# ------------------------------------------------------------------------------
# CSI data pin 0.05 fF heavier at SS
# ------------------------------------------------------------------------------

write_case csi_pin_heavy [dict create ss [shift_capacitance [dict get $views ss] {csi_tdata[5]} 0.05]] \
  {capacitance/ss/csi_tdata[5] capacitance/ss}

# ------------------------------------------------------------------------------
# hclk pin 0.05 fF lighter at FF
# ------------------------------------------------------------------------------

write_case hclk_pin_light [dict create ff [shift_capacitance [dict get $views ff] hclk -0.05]] \
  {capacitance/ff/hclk capacitance/ff}

# ------------------------------------------------------------------------------
# core_clk plain capacitance alone 0.05 fF heavier at SS
# ------------------------------------------------------------------------------

set view [dict get $views ss]
set start [string first {pin("core_clk") } $view]
if {$start < 0 || ![regexp -start $start -indices {\scapacitance : ([0-9.]+);} $view -> span]} {
  error "damage: core_clk has no plain capacitance"
}
set value [format %.4f [expr {[string range $view {*}$span] + 0.05}]]
write_case core_clk_plain [dict create ss [string replace $view {*}$span $value]] \
  {capacitance/ss/core_clk capacitance/ss}
