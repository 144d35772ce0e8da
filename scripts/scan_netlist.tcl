# ==============================================================================
# scan_netlist.tcl   Scan-inserted netlist and chain list from placement
# ==============================================================================

read_db $::env(PLACED_DB)

set block       [ord::get_db_block]
set chain_count 16

# Verilog keeps nets and instances in one name space, so a net that bears an
# instance's name is renamed
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# The stops that a net reaches through buffers, inverters and lockup latches:
# scan inputs of flops and scan output ports, each with the inversions and
# latches passed on the way
proc scan_stops {net inversions latches} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [list port [$bterm getName] $inversions $latches]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set term   [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $term eq "SI"} {
      lappend stops [list flop $inst $inversions $latches]
    } elseif {[regexp {^(BUF|HB)} $master] && $term eq "A"} {
      lappend stops {*}[scan_stops [[$inst findITerm Y] getNet] $inversions $latches]
    } elseif {[regexp {^(INV|CKINV)} $master] && $term eq "A"} {
      lappend stops {*}[scan_stops [[$inst findITerm Y] getNet] [expr {$inversions + 1}] $latches]
    } elseif {[string match DLL* $master] && $term eq "D"} {
      lappend stops {*}[scan_stops [[$inst findITerm Q] getNet] $inversions [expr {$latches + 1}]]
    }
  }
  return $stops
}

set out [open $::env(SCAN_CHAINS) w]
set on_chain 0
set faults   0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net        [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length     0
  set inversions 0
  set latches    0
  set end        ""
  while {$end eq ""} {
    set stops [scan_stops $net 0 0]
    if {[llength $stops] != 1} {
      puts "chain $chain: [llength $stops] scan stops after $length flops"
      incr faults
      break
    }
    lassign [lindex $stops 0] kind stop passed_inversions passed_latches
    incr inversions $passed_inversions
    incr latches    $passed_latches
    if {$kind eq "port"} {
      set end $stop
      break
    }
    incr length

    # QN of every flop inverts
    incr inversions
    set net [[$stop findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "chain $chain: [$stop getName] has no QN net"
      incr faults
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    puts "chain $chain: ends at $end"
    incr faults
  }
  puts $out [format "%2d %5d %d %d" $chain $length [expr {$inversions % 2}] $latches]
  incr on_chain $length
}

# Every scan flop lies on a chain, and the only other flops are those that a
# reset pin clears asynchronously, which have no scan twin: the reset
# synchronizers and the AHB slave's address-phase valid flop
set unscanned {*_reset_sync.* u_regs.phase_valid_q*}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDF|DHL|ASYNC)} $master]} {
    set listed 0
    foreach pattern $unscanned {
      if {[string match $pattern [$inst getName]]} { set listed 1 }
    }
    if {!$listed} {
      puts "flop [$inst getName] ($master) is neither a scan flop nor one that a reset pin clears"
      incr faults
    }
  }
}
if {$on_chain != $scan_flops} {
  puts "$on_chain flops on the chains, $scan_flops scan flops in the design"
  incr faults
}
close $out
puts "scan      $on_chain of $scan_flops scan flops on $chain_count chains, $faults faults"

# ------------------------------------------------------------------------------
# Shift cone
# ------------------------------------------------------------------------------

# The flush simulation keeps every sequential cell and the logic that reaches
# a clock, scan enable or scan input, and drops logic that reaches only the D
# pins of scan flops. scan_en selects SI in every scan flop, so a flop that
# missed scan_en would load its undriven D pin and fail the flush.
set keep  [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF|DLL|ICG)} [[$inst getMaster] getName]]} {
    lappend queue $inst
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [$iterm getInst]
    }
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  if {[dict exists $keep $inst]} continue
  dict set keep $inst 1
  set scan_flop [string match SDFH* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {$scan_flop && [[$iterm getMTerm] getName] eq "D"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend queue [$driver getInst]
      }
    }
  }
}

set dropped 0
foreach inst [$block getInsts] {
  if {![dict exists $keep $inst]} {
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
    incr dropped
  }
}
write_verilog $::env(SHIFT_NETLIST)
puts "shift     [dict size $keep] cells in the shift cone, $dropped left out"

if {$faults > 0} {
  exit 1
}
