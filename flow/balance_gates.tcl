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

# Clock gate whose branch holds the registers of an instance pattern
proc gate_of {pattern} {
  set found {}
  dict for {gate pins} [gate_branches {}] {
    foreach pin $pins {
      if {[string match $pattern [file dirname $pin]]} {
        lappend found $gate
        break
      }
    }
  }
  if {[llength $found] != 1} { error "gate_of: $pattern is clocked behind [llength $found] gates" }
  return [lindex $found 0]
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

# A gate's clock pin, or another input pin of a clock cell, moves to another
# net; the net it leaves is returned
proc move_clock_pin {gate net {pin CLK}} {
  set clock_pin [[[ord::get_db_block] findInst $gate] findITerm $pin]
  set left [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  estimate_parasitics -placement
  return $left
}

# Input net of the buffer that drives a gate's clock pin
proc net_above {gate {pin CLK}} {
  set driver [[[[ord::get_db_block] findInst $gate] findITerm $pin] getNet]
  set driver [$driver getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  set buffer [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} { return NULL }
  return [[$buffer findITerm A] getNet]
}

# A buffer that was put ahead of a gate and not kept goes again
proc remove_balance_buffer {gate {pin CLK}} {
  set net [[[[ord::get_db_block] findInst $gate] findITerm $pin] getNet]
  set buffer [[$net getFirstOutput] getInst]
  move_clock_pin $gate [net_above $gate $pin] $pin
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  estimate_parasitics -placement
}

# Mean arrival at FF of some registers with each of some buffer cells put
# ahead of a clock cell's input pin in turn, as a dict of cell and arrival
proc stage_arrivals {inst pin pins cells name} {
  set arrivals {}
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins [get_pins "$inst/$pin"] \
      -buffer_name $name -net_name $name
    estimate_parasitics -placement
    dict set arrivals $cell [lindex [mean_arrival $pins ff] 1]
    remove_balance_buffer $inst $pin
  }
  return $arrivals
}

# The registers behind a clock cell are delayed a stage at a time, by a
# buffer ahead of its input pin, of the cell of the list that brings them
# closest to a target arrival at FF. With the policy "least", the target is
# a floor, read to the nearest ps: the stage is the earliest arrival that
# reaches it, or the latest while none does. With the policy "near", it is
# the nearest arrival, taken only while that is nearer than the registers
# already are. Each stage's trials are logged.
proc delay_pin {inst pin pins target policy cells name} {
  set after [lindex [mean_arrival $pins ff] 1]
  set floor [expr {$target - 0.5}]
  set added 0
  while {$added < 4} {
    if {$policy eq "least" && $after >= $floor} break
    if {$policy eq "near" && abs($after - $target) <= 2.0} break
    set arrivals [stage_arrivals $inst $pin $pins $cells $name]
    set best ""
    dict for {cell arrival} $arrivals {
      if {$best eq ""} {
        set best $cell
        continue
      }
      set current [dict get $arrivals $best]
      if {$policy eq "least"} {
        if {$current < $floor ? $arrival > $current : ($arrival >= $floor && $arrival < $current)} {
          set best $cell
        }
      } elseif {abs($arrival - $target) < abs($current - $target)} {
        set best $cell
      }
    }
    puts "$inst/$pin: trials [join [lmap {cell arrival} $arrivals {format {%s %.1f} [regsub {_ASAP7.*} $cell {}] $arrival}] {, }]"
    set arrival [dict get $arrivals $best]
    if {$policy eq "near" && abs($arrival - $target) >= abs($after - $target)} break
    insert_buffer -buffer_cell $best -load_pins [get_pins "$inst/$pin"] \
      -buffer_name $name -net_name $name
    estimate_parasitics -placement
    set after [lindex [mean_arrival $pins ff] 1]
    incr added
    puts [format "%s/%s: stage %d %s, ff mean %.1f ps against %.1f" $inst $pin $added $best $after $target]
  }
  return [list $after $added]
}

# Shift mode times the paths between core_clk and hclk registers on one edge,
# so a clock of the delayed list whose free registers arrive early at FF is
# delayed at its port to the latest clock. An early gated branch is then
# delayed by buffers ahead of its gate, each kept only where it brings the
# branch closer to its clock's free registers. A late branch is reported.
# Moving a late gate up the tree was tried in trials R23 to R25; it shifted
# the mean arrival of the core registers, which the port budgets count from,
# and took up to 49 ps off the CSI inputs' hold at SS.
# A gate listed in lags is delayed instead to another gate's branch plus a
# lag in ps, with a policy of delay_pin, as a dict of gate name and
# {reference lag policy}. These gates come after the others, in the dict's
# order, and take their stages from the cells listed.
proc balance_gates {skip limit buffer delayed {lags {}} {cells {}}} {
  set branches [gate_branches $skip]
  set means [free_means $branches]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {clock mean} $means {
    set added 0
    set before $mean
    while {$clock in $delayed && $latest - $mean > $limit && $added < 8} {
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
    if {$clock eq "" || ![dict exists $means $clock] || [dict exists $lags $gate]} continue
    set target [dict get $means $clock]
    set after $before
    set added 0
    while {$target - $after > $limit && $added < 8} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins "$gate/CLK"] \
        -buffer_name gate_balance -net_name gate_balance
      estimate_parasitics -placement
      set arrival [lindex [mean_arrival $pins ff] 1]
      if {abs($arrival - $target) >= abs($after - $target)} {
        remove_balance_buffer $gate
        break
      }
      set after $arrival
      incr added
    }
    puts [format "gate %-50s %-8s %5d registers  ff mean %6.1f -> %6.1f ps against %6.1f  buffers %d" \
      $gate $clock $count $before $after $target $added]
  }

  # Gates with a planned lag follow, in the order given, since one may
  # refer to another
  dict for {gate plan} $lags {
    lassign $plan reference lag policy
    set pins [dict get $branches $gate]
    lassign [mean_arrival $pins ff] clock before count
    set target [expr {[lindex [mean_arrival [dict get $branches $reference] ff] 1] + $lag}]
    lassign [delay_pin $gate CLK $pins $target $policy $cells gate_balance] after added
    puts [format "gate %-50s %-8s %5d registers  ff mean %6.1f -> %6.1f ps against %6.1f  buffers %d" \
      $gate $clock $count $before $after $target $added]
  }
}
