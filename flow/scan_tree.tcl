# ==============================================================================
# scan_tree.tcl   Buffer tree of scan_en
# ==============================================================================

# scan_en reaches every scan flop and clock gate. Left to the electrical
# repair, its net becomes a chain of buffers, one split after another, whose
# depth follows the placement: the final database of run R43 had 33 levels,
# and the latest arrival at SS rose to 1.48 ns (release 1.3.1: 1.20 ns).
# Here the loads are split by location, halving along the wider side until a
# group holds at most a level's fanout, and each group gets a buffer at its
# centroid. The buffers are grouped the same way, level by level, until the
# port drives no more than the last level's fanout. The buffers and inverters
# that timing-driven placement left on the net are taken out first, and the
# repairs after this only mend what still breaks a limit.

# Groups of at most limit items {pin x y}, halved along the wider side
proc scan_tree_split {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  concat [scan_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [scan_tree_split [lrange $sorted $half end] $limit]
}

# Loads of a port's net and of the buffers and inverters below it, as
# iterms, and those buffers and inverters. A load behind an odd number of
# inverters stops the build.
proc scan_tree_loads {net} {
  set loads {}
  set cells {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master] && ![$inst isDoNotTouch]} {
        lappend cells $inst
        lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV* $master]}]
      } elseif {$inverted} {
        error "scan_tree: [$inst getName] ($master, do not touch [$inst isDoNotTouch]) takes [$net getName] inverted"
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $cells
}

# Builds the tree below the port's net, after taking out the buffers and
# inverters that stand there. Each level is {cell fanout}, from the leaves up;
# returns the number of buffers added.
proc build_scan_tree {port levels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "scan_tree: no port $port" }
  set net [$bterm getNet]

  lassign [scan_tree_loads $net] loads cells
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $cells {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts [format "scan tree  %s: %d buffers and inverters taken out" $port [llength $cells]]

  set items {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "scan_tree: [[$iterm getInst] getName] is not placed" }
    lappend items [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set sinks [llength $items]
  if {$sinks < 100} {
    error "scan_tree: $port has only $sinks loads: [lmap item $items {lindex $item 0}]"
  }

  set added 0
  set level 0
  foreach step $levels {
    lassign $step cell fanout
    if {[llength $items] <= $fanout} break
    incr level
    set next {}
    foreach group [scan_tree_split $items $fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set buffer [insert_buffer -buffer_cell $cell \
        -load_pins [get_pins [lmap item $group {lindex $item 0}]] -location [list $x $y] \
        -buffer_name ${port}_tree_$level -net_name ${port}_tree_${level}_net]
      lappend next [list "[get_full_name $buffer]/A" $x $y]
      incr added
    }
    puts [format "scan tree  %s level %d: %d %s for %d loads" $port $level [llength $next] $cell [llength $items]]
    set items $next
  }
  puts [format "scan tree  %s: %d buffers in %d levels for %d loads, %d on the port's net" \
    $port $added $level $sinks [llength $items]]
  return $added
}
