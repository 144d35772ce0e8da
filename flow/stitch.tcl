# ==============================================================================
# stitch.tcl   Scan chains stitched by location
# ==============================================================================

set block       [ord::get_db_block]
set db          [ord::get_db]
set chain_count 16

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# Follow a clock net back through buffers, inverters and clock gates to the
# port that drives it
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} { return $clock_root_of($net) }
  set root ""
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input {CLK A} {
        set term [[$iterm getInst] findITerm $input]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
          set root [clock_root [$term getNet]]
          break
        }
      }
    }
  }
  set clock_root_of($net) $root
  return $root
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list [clock_root [[$inst findITerm CLK] getNet]] $x $y $inst]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Each chain is a wedge of the die seen from the scan pins, so that it starts
# and ends next to them. The wedges hold equal counts by angle. A chain runs
# out along one half of its wedge and back along the other, with its hclk
# flops at the far end between the two, so that it starts and ends on a
# core_clk flop. The scan ports are timed against core_clk, and an hclk flop
# next to one of them sits on a crossing path that the core_clk latency alone
# takes past its bound.
set origin_x 0.0
set origin_y 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [string match scan_en* [$bterm getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set origin_x [expr {$origin_x + $x}]
  set origin_y [expr {$origin_y + $y}]
  incr pins
}
set origin_x [expr {$origin_x / $pins}]
set origin_y [expr {$origin_y / $pins}]

set by_angle {}
foreach flop $flops {
  lassign $flop root x y inst
  set dx [expr {$x - $origin_x}]
  set dy [expr {$y - $origin_y}]
  lappend by_angle [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $root $inst]
}
set by_angle [lsort -real -index 0 $by_angle]

set total  [llength $by_angle]
set wedges {}
set first  0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set wedge  [lrange $by_angle $first [expr {$first + $length - 1}]]
  incr first $length

  set core {}
  set host {}
  set half [expr {($length + 1) / 2}]
  set index 0
  foreach entry $wedge {
    lassign $entry angle radius root inst
    set key [expr {$index < $half ? $radius : -$radius}]
    if {$root eq "hclk"} {
      lappend host [list [expr {-$radius}] $root $inst]
    } else {
      lappend core [list [expr {$index < $half ? 0 : 1}] $key $root $inst]
    }
    incr index
  }
  set outward {}
  set inward  {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $core]] {
    if {[lindex $entry 0] == 0} {
      lappend outward [lrange $entry 2 3]
    } else {
      lappend inward [lrange $entry 2 3]
    }
  }
  if {[llength $host] && ![llength $inward]} {
    set inward  [lrange $outward end end]
    set outward [lrange $outward 0 end-1]
  }
  if {[llength $host] && (![llength $outward] || ![llength $inward])} {
    error "stitch: chain $chain has too few core_clk flops to start and end on"
  }
  set members $outward
  foreach entry [lsort -real -index 0 $host] {
    lappend members [lrange $entry 1 2]
  }
  lappend members {*}$inward
  lappend wedges $members
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

proc output_net {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$term"]
    $iterm connect $net
  }
  return $net
}

set lockup  [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $wedges $chain]
  set length  [llength $members]

  # A chain must not end on the first stage of a synchronizer, so such a
  # flop trades places with the one before it
  if {[string match *stage1_q* [[lindex $members end 1] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  set changes 0
  foreach member $members {
    lassign $member domain inst
    if {$previous ne "" && [lindex $previous 0] ne $domain} {

      # Lockup latch, open while the launching clock is low, at each change
      # of domain
      set from  [lindex $previous 1]
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$changes"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${changes}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
      incr changes
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $member
  }

  # The last QN takes the scan output from the tie cell that held it low
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      set used 0
      foreach term [$driver getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} { incr used }
      }
      if {$used == 0} { odb::dbInst_destroy $driver }
    }
  }
  $scan_out connect $net
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  puts [format "chain %2d  %5d flops from %s" $chain $length [[lindex $members 0 1] getName]]
}
puts "scan      $total flops in $chain_count chains, $lockups lockup latches"
