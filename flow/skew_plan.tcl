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

# The SRAM write data registers take their clock from a branch of their own
# below the write path's gate, so that their whole branch can launch later
# than the SRAM pins capture by what the SRAM's hold needs. Before the tree
# is built, one buffer at the centroid of the registers takes their clock
# pins off the gate's net, and the tree builder then builds the branch below
# it as it builds a gate's.
proc split_write_data {cell} {
  set block [ord::get_db_block]
  set insts [sram_pin_registers wd_in]
  if {[llength $insts] == 0} { error "skew_plan: no register drives an SRAM wd_in pin" }
  set nets {}
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set db_inst [$block findInst $inst]
    dict set nets [[[$db_inst findITerm CLK] getNet] getName] 1
    lassign [$db_inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  if {[dict size $nets] != 1} {
    error "skew_plan: the write data registers are clocked from [dict size $nets] nets, not from one gate"
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $insts] / $dbu}] [expr {$y / [llength $insts] / $dbu}]]
  insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap inst $insts {string cat $inst /CLK}]] \
    -location $location -buffer_name write_data_root -net_name write_data_clock
  puts [format "write data registers: %d moved from %s to a branch rooted at %.1f %.1f um" \
    [llength $insts] [dict keys $nets] {*}$location]
}

# Once the tree is built, buffers go ahead of the branch's root until the
# mean lag of the write data registers behind the SRAM pins at FF reaches
# the plan's figure, each of the cell of the list that comes closest
proc delay_write_data {lag_ff cells} {
  set insts [sram_pin_registers wd_in]
  # The buffer's name carries a number that insert_buffer appends
  set roots [get_cells write_data_root*]
  if {[llength $roots] != 1} { error "skew_plan: the write data branch has [llength $roots] root buffers" }
  set root [get_full_name $roots]
  set pins [lmap inst $insts {string cat $inst /CLK}]
  set sram_ff [sram_pins_mean ff]
  set sram_ss [sram_pins_mean ss]
  puts [format "write data registers: %d, lag at FF %.1f ps, at SS %.1f ps, plan %.1f ps at FF" \
    [llength $insts] [expr {[registers_mean $insts ff] - $sram_ff}] \
    [expr {[registers_mean $insts ss] - $sram_ss}] $lag_ff]
  lassign [delay_pin $root A $pins [expr {$sram_ff + $lag_ff}] least $cells write_data_delay] after added
  set lag [expr {$after - $sram_ff}]
  puts [format "write data registers: %d stages, lag at FF %.1f ps, at SS %.1f ps" \
    $added $lag [expr {[registers_mean $insts ss] - $sram_ss}]]
  if {$lag < $lag_ff - 0.5} { error "skew_plan: write data lag $lag ps after $added stages, plan $lag_ff ps" }
}
