# ==============================================================================
# sram_clock.tcl   SRAM clock arrival and slack by corner
# ==============================================================================

# Clock arrival at a pin for one corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "sram_clock: no rising core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc sram_clock_pins {} {
  get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"
}

proc lane_input_clock_pins {} {
  get_pins -of_objects [get_cells {u_history.u_read_mux.rd_data_i* u_history.u_read_mux.rd_data_q*}] \
    -filter "name == CLK"
}

# How far each SRAM clock pin leads the mean of the lane input registers, in
# ps, as a dict {corner {mean earliest latest}} of the lead and the mean
proc sram_clock_lead {} {
  set found {}
  foreach corner {ss ff} {
    set sum 0.0
    set count 0
    foreach pin [lane_input_clock_pins] {
      set sum [expr {$sum + [clock_arrival $pin $corner]}]
      incr count
    }
    set mean [expr {$sum / $count}]
    set leads {}
    foreach pin [sram_clock_pins] {
      lappend leads [expr {$mean - [clock_arrival $pin $corner]}]
    }
    dict set found $corner [list $mean [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
  return $found
}

proc report_sram_clock {} {
  dict for {corner values} [sram_clock_lead] {
    lassign $values mean least most
    puts [format "sram clock %s  lane input mean %6.1f ps, SRAM pins lead it by %5.1f to %5.1f ps" \
      $corner $mean $least $most]
  }
}

# Worst slack of one side (max for setup, min for hold) at one corner, in ps
proc corner_slack {corner side} {
  with_output_to_variable text {report_checks -scene $corner -path_delay $side -format end -group_path_count 1}
  set worst ""
  foreach {match value} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  if {$worst eq ""} { error "sram_clock: no $side paths at corner $corner" }
  return $worst
}

proc report_corner_slack {} {
  foreach corner {ss ff} {
    puts [format "slack %s  setup %8.2f ps  hold %8.2f ps" \
      $corner [corner_slack $corner max] [corner_slack $corner min]]
  }
}
