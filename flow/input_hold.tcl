# ==============================================================================
# input_hold.tcl   Hold delay on the stream inputs
# ==============================================================================

# csi_tvalid and res_tready arrive late and select wide register loads. Hold
# delay on their logic, or behind the ingest registers' load mux, slows that
# select path as well, so each csi_tdata input takes its own hold delay ahead
# of the mux and the repair is kept off the control logic.

set stream_controls {csi_tvalid csi_tlast csi_tuser res_tready}

# Cells and nets of the control inputs' logic, less the nets that end on a
# register, and the nets into the registers that csi_tdata loads
proc control_logic {} {
  set cells {}
  set nets [get_nets -of_objects [get_ports $::stream_controls]]
  foreach pin [get_fanout -from [get_ports {csi_tdata[*]}] -endpoints_only] {
    lappend nets [get_nets -of_objects $pin]
  }
  foreach cell [get_fanout -from [get_ports $::stream_controls] -only_cells] {
    if {[get_full_name $cell] eq "" || [get_property $cell is_sequential]} continue
    lappend cells $cell
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -of_objects $pin]
      set to_register 0
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $load] is_sequential]} { set to_register 1 }
      }
      if {!$to_register} { lappend nets $net }
    }
  }
  return [concat $cells $nets]
}

# Buffers behind the port buffer of every csi_tdata input, a round at a time,
# until each has the hold margin
proc pad_csi_data {margin parasitics} {
  set legs {}
  foreach port [get_ports {csi_tdata[*]}] {
    set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
    set output [get_pins -of_objects $port_buffer -filter "direction == output"]
    lappend legs [get_full_name [get_nets -of_objects $output]] $output
  }
  set inserted 0
  for {set round 0} {$round < 6} {incr round} {
    set short {}
    foreach {leg output} $legs {
      set slack [get_property $output slack_min]
      if {$slack ne "" && $slack < $margin} { lappend short $leg }
    }
    if {![llength $short]} break
    foreach leg $short {
      insert_buffer -net $leg -buffer_cell BUFx2_ASAP7_75t_R -buffer_name csi_hold -net_name csi_hold
    }
    estimate_parasitics -$parasitics
    incr inserted [llength $short]
  }
  puts "input hold: $inserted buffers on the csi_tdata inputs"
}

# Hold repair of the mode that is loaded. The repair pads ends that meet the
# margin narrowly as well, so it runs only where an end misses the margin and
# keeps nothing in hand beyond it. The line it prints is read into the hold
# account of the run.
proc repair_hold {stage mode margin} {
  set worst [expr {min([corner_slack ss min], [corner_slack ff min])}]
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  set ends 0
  if {$worst < $margin} {
    set held [control_logic]
    set_dont_touch $held
    with_output_to_variable text {repair_timing -hold -hold_margin $margin -hold_missed_only}
    unset_dont_touch $held
    puts -nonewline $text
    if {![regexp {Found ([0-9]+) endpoints with hold violations} $text -> ends]} {
      error "repair_hold: no count of ends in the repair's report"
    }
  }
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} { incr resized }
  }
  puts [format "hold repair  %-5s %-5s margin %4.1f ps  worst %7.2f ps  ends under it %5d  buffers %5d  resized %5d" \
    $stage $mode $margin $worst $ends [expr {[llength [$block getInsts]] - $before}] $resized]
  write_hold_slacks $::env(REPORTS_DIR)/hold_${stage}_$mode.txt
}

# Hold slack of every register input after a stage, for the margin
# derivation in the block specification
proc write_hold_slacks {path} {
  set file [open $path w]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 100.0} { puts $file "[get_full_name $pin] $slack" }
  }
  close $file
}
