# ==============================================================================
# skew_plan.tcl   Clock arrivals of the planned sink groups
# ==============================================================================

# Registers whose output reaches an SRAM pin of the given name through
# buffers and inverters only
proc sram_pin_registers {pin_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match "${pin_name}*" [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set net [[$source findITerm A] getNet]
          continue
        }
        if {[regexp {^(SDF|DFF)} $master]} { dict set found [$source getName] 1 }
        break
      }
    }
  }
  dict keys $found
}

# Mean rising arrival of the clock pins of some registers, in ps
proc registers_mean {insts corner} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [rising_arrival [get_pins $inst/CLK] $corner] 1]}]
  }
  expr {$sum / [llength $insts]}
}

proc sram_pins_mean {corner} {
  set sum 0.0
  set count 0
  foreach pin [sram_clock_pins] {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
    incr count
  }
  expr {$sum / $count}
}

# The SRAM write data registers take their clock behind a delay of their
# own on each leaf of the tree, so that they launch later than the SRAM
# pins capture by what the SRAM's hold needs. A strong buffer drives the
# registers of each leaf, so that their clock slew stays that of a leaf,
# and lighter stages go ahead of it one at a time until the mean lag at FF
# reaches the plan's figure.
proc delay_write_data {lag_ff driver stage stages} {
  set block [ord::get_db_block]
  set insts [sram_pin_registers wd_in]
  if {[llength $insts] == 0} { error "skew_plan: no register drives an SRAM wd_in pin" }
  set leaves {}
  foreach inst $insts {
    set clock_pin [[$block findInst $inst] findITerm CLK]
    dict lappend leaves [[$clock_pin getNet] getName] "$inst/CLK"
  }
  set lag [expr {[registers_mean $insts ff] - [sram_pins_mean ff]}]
  puts [format "write data registers: %d on %d leaves, lag at FF %.1f ps, plan %.1f ps" \
    [llength $insts] [dict size $leaves] $lag $lag_ff]

  # Each leaf's chain is followed by its first cell
  set heads {}
  set added 0
  while {$lag < $lag_ff && $added < $stages} {
    if {$added == 0} {
      dict for {net pins} $leaves {
        insert_buffer -buffer_cell $driver -load_pins [get_pins $pins] \
          -buffer_name write_data_delay -net_name write_data_delay
        set first [lindex $pins 0]
        lappend heads [[[[$block findInst [file dirname $first]] findITerm CLK] getNet] getFirstOutput]
      }
    } else {
      set next {}
      foreach head $heads {
        set head_inst [$head getInst]
        insert_buffer -buffer_cell $stage -load_pins [get_pins [$head_inst getName]/A] \
          -buffer_name write_data_delay -net_name write_data_delay
        lappend next [[[$head_inst findITerm A] getNet] getFirstOutput]
      }
      set heads $next
    }
    estimate_parasitics -placement
    incr added
    set lag [expr {[registers_mean $insts ff] - [sram_pins_mean ff]}]
    puts [format "write data registers: stage %d, lag at FF %.1f ps, at SS %.1f ps" \
      $added $lag [expr {[registers_mean $insts ss] - [sram_pins_mean ss]}]]
  }
}
