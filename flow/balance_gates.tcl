# ==============================================================================
# balance_gates.tcl   Gated clock branches against the free registers
# ==============================================================================

# Mean of the early and late rising arrival at a clock pin, in ps, with the
# clock's name, or an empty list where no clock arrives
proc rising_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return {}
  }
  list $clock [expr {($early + $late) / 2.0}]
}

proc is_register {master} {
  regexp {^(SDF|DFF|DLL|DHL)} [$master getName]
}

# Register clock pins reached from a net through buffers and inverters
proc register_clock_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[is_register $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

proc mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  set clock ""
  foreach pin $pins {
    set arrival [rising_arrival [get_pins $pin] $corner]
    if {$arrival eq {}} continue
    lassign $arrival clock value
    set sum [expr {$sum + $value}]
    incr count
  }
  if {$count == 0} { return {} }
  list $clock [expr {$sum / $count}] $count
}

# Clock gates with registers behind them, as a dict of gate name and pins
proc gate_branches {skip} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $skip} continue
    set pins [register_clock_pins [[$inst findITerm GCLK] getNet]]
    if {[llength $pins]} { dict set branches [$inst getName] $pins }
  }
  return $branches
}

# Mean FF arrival of the registers on no gate, by clock
proc free_means {branches} {
  set gated [dict create]
  dict for {gate pins} $branches {
    foreach pin $pins { dict set gated $pin 1 }
  }
  set pins_by_clock [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register [$inst getMaster]] || [$inst findITerm CLK] eq "NULL"} continue
    set pin "[$inst getName]/CLK"
    if {[dict exists $gated $pin]} continue
    set arrival [rising_arrival [get_pins $pin] ff]
    if {$arrival eq {}} continue
    dict lappend pins_by_clock [lindex $arrival 0] [lindex $arrival 1]
  }
  set means [dict create]
  dict for {clock values} $pins_by_clock {
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# A late gate is moved one stage up the tree: its clock pin leaves the net of
# the buffer that drives it for that buffer's input net, and a buffer left
# without a load goes. Nothing is moved above the clock's first buffer.
proc advance_gate {gate} {
  set clock_pin [[[ord::get_db_block] findInst $gate] findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set buffer [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} { return 0 }
  set input [[$buffer findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getBTerms]]} { return 0 }
  set output [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $input
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  return 1
}

# Shift mode times the paths between core_clk and hclk registers on one edge,
# so a clock whose free registers arrive early at FF is delayed at its port
# to the latest clock. Each gated branch is then brought within the limit of
# its clock's free registers: a late one by moving its gate up the tree, an
# early one by buffers ahead of its gate.
proc balance_gates {skip limit buffer} {
  set branches [gate_branches $skip]
  set means [free_means $branches]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {clock mean} $means {
    set added 0
    set before $mean
    while {$latest - $mean > $limit && $added < 8} {
      insert_buffer -buffer_cell $buffer -net $clock -buffer_name ${clock}_balance -net_name ${clock}_balance
      estimate_parasitics -placement
      set previous $mean
      set mean [dict get [free_means $branches] $clock]
      incr added
      if {$mean - $previous < 1.0} break
    }
    dict set means $clock $mean
    puts [format "free registers %-8s ff mean %6.1f -> %6.1f ps against %6.1f  buffers %d" \
      $clock $before $mean $latest $added]
  }
  dict for {gate pins} $branches {
    lassign [mean_arrival $pins ff] clock before count
    if {$clock eq "" || ![dict exists $means $clock]} continue
    set target [dict get $means $clock]
    set after $before
    set moved 0
    while {$after - $target > $limit && $moved < 3} {
      if {![advance_gate $gate]} break
      estimate_parasitics -placement
      lassign [mean_arrival $pins ff] clock after count
      incr moved
    }
    set added 0
    while {$target - $after > $limit && $added < 8} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins "$gate/CLK"] \
        -buffer_name gate_balance -net_name gate_balance
      estimate_parasitics -placement
      set previous $after
      lassign [mean_arrival $pins ff] clock after count
      incr added
      if {$after - $previous < 1.0} break
    }
    puts [format "gate %-50s %-8s %5d registers  ff mean %6.1f -> %6.1f ps against %6.1f  up %d  buffers %d" \
      $gate $clock $count $before $after $target $moved $added]
  }
}
