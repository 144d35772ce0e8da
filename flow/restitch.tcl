# ==============================================================================
# restitch.tcl   Scan order within chain segments by clock subtree
# ==============================================================================

# Two neighbours on a chain hold in shift mode only by the clock-to-output of
# the launching flop. Where their clock paths part near the root, the 5% OCV
# on the unshared part outweighs that, and hold repair needs a buffer or two
# on the shift path. Each segment between lockup latches is therefore walked
# in clock-tree order, so that neighbours share as much of the tree as the
# segment allows. The chains keep their flops, their first and last flop, and
# their lockup latches.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chains as built at placement
# ------------------------------------------------------------------------------

proc is_scan_buffer {inst} {
  regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]
}

# Scan input reached from a net through buffers and inverters: a scan flop's SI, a lockup
# latch's D or a scan output
proc scan_successor {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend found $inst
      } elseif {[is_scan_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found port }
    }
  }
  if {[llength $found] != 1} { error "restitch: [$net getName] reaches [llength $found] scan inputs" }
  return [lindex $found 0]
}

proc scan_output {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} { return [[$inst findITerm Q] getNet] }
  return [[$inst findITerm QN] getNet]
}

proc scan_input {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} { return [$inst findITerm D] }
  return [$inst findITerm SI]
}

# ------------------------------------------------------------------------------
# Clock tree order
# ------------------------------------------------------------------------------

# Cells on the clock path of a net, from the port down
proc clock_path {net} {
  global clock_path_of
  if {[info exists clock_path_of($net)]} { return $clock_path_of($net) }
  set path {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach input {CLK A} {
      set term [$inst findITerm $input]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set path [concat [clock_path [$term getNet]] [list $inst]]
        break
      }
    }
  }
  set clock_path_of($net) $path
  return $path
}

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

proc radius {inst} {
  lassign [$inst getLocation] x y
  expr {hypot($x - $::origin_x, $y - $::origin_y) / 1000.0}
}

# Sort key of a flop: each cell on its clock path and then the flop itself,
# siblings in the direction in which the segment runs
proc tree_key {inst outward} {
  set key ""
  foreach cell [concat [clock_path [[$inst findITerm CLK] getNet]] [list $inst]] {
    set distance [radius $cell]
    if {!$outward} { set distance [expr {9999.0 - $distance}] }
    append key [format "%010.3f %s|" $distance [$cell getName]]
  }
  return $key
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

set moved     0
set old_nets  {}
set long_links {}
set chain     0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set previous port
  while {[set next [scan_successor $net]] ne "port"} {
    lappend members $next
    set before($next) $previous
    set net [scan_output $next]
    set previous $next
  }

  # Segments between lockup latches, the chain's first and last flop held
  set segments {}
  set segment {}
  foreach member $members {
    if {[string match DLL* [[$member getMaster] getName]]} {
      lappend segments $segment $member
      set segment {}
    } else {
      lappend segment $member
    }
  }
  lappend segments $segment

  set order {}
  set last [llength $segments]
  for {set index 0} {$index < $last} {incr index} {
    set segment [lindex $segments $index]
    if {$index % 2} {
      lappend order $segment
      continue
    }
    set head {}
    set tail {}
    if {$index == 0} { set head [lrange $segment 0 0]; set segment [lrange $segment 1 end] }
    if {$index == $last - 1} { set tail [lrange $segment end end]; set segment [lrange $segment 0 end-1] }
    if {[llength $segment] < 2} {
      lappend order {*}$head {*}$segment {*}$tail
      continue
    }
    set outward [expr {[radius [lindex $segment end]] >= [radius [lindex $segment 0]]}]
    set keyed {}
    foreach flop $segment { lappend keyed [list [tree_key $flop $outward] $flop] }
    lappend order {*}$head
    foreach entry [lsort -index 0 $keyed] { lappend order [lindex $entry 1] }
    lappend order {*}$tail
  }

  # A synchronizer's first stage must feed only its second stage, and a
  # lockup latch's D pin, unlike a scan flop's SI, is not held off by the
  # scan enable, so such a stage never launches into a latch: it trades
  # places with the flop before it (run R46 ended a segment on one)
  for {set index 1} {$index < [llength $order] - 1} {incr index} {
    set flop [lindex $order $index]
    set next [lindex $order [expr {$index + 1}]]
    if {[string match *stage1_q* [$flop getName]] && [string match DLL* [[$next getMaster] getName]]} {
      set earlier [lindex $order [expr {$index - 1}]]
      if {[string match DLL* [[$earlier getMaster] getName]]} {
        error "restitch: [$flop getName] stands alone between two lockup latches"
      }
      set order [lreplace $order [expr {$index - 1}] $index $flop $earlier]
    }
  }

  # Stitch in the new order, the buffers of unchanged links kept. A lockup
  # latch takes the clock leaf of the flop that now launches into it and
  # stands beside that flop, so that the two share the leaf's wire as well.
  set previous port
  foreach member $order {
    if {$before($member) ne $previous} {
      set input [scan_input $member]
      dict set old_nets [[$input getNet] getName] 1
      $input disconnect
      $input connect [scan_output $previous]
      incr moved
      if {$previous ne "port" && ![string match DLL* [[$previous getMaster] getName]]} {
        lappend long_links $previous $input
      }
      if {[string match DLL* [[$member getMaster] getName]]} {
        set clock [$member findITerm CLK]
        $clock disconnect
        $clock connect [[$previous findITerm CLK] getNet]
        $member setLocation {*}[$previous getLocation]
      }
    }
    set previous $member
  }
  incr chain
}

# A flop's scan output is also its functional output, so a link that the new
# order makes long would slow the flop's functional paths by the wire's load.
# Such a link gets a buffer beside the launching flop, which takes the wire.
set scan_link_limit 25.0
set links 0
foreach {flop input} $long_links {
  lassign [$flop getLocation] x0 y0
  lassign [[$input getInst] getLocation] x1 y1
  if {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron]) <= $scan_link_limit} continue
  set pin "[[$input getInst] getName]/[[$input getMTerm] getName]"
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
    -location [list [expr {$x0 / double([$block getDbUnitsPerMicron])}] [expr {$y0 / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name scan_link -net_name scan_link
  incr links
}
puts "restitch: $links links over $scan_link_limit um buffered at their launching flop"

# Buffers and inverters left without a load on the old scan nets
set removed 0
set old_nets [dict keys $old_nets]
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0} continue
  foreach driver $drivers {
    if {![is_scan_buffer $driver]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    lappend old_nets [$input getName]
    incr removed
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "restitch: $moved scan inputs moved in $chain chains, $removed scan buffers removed"
