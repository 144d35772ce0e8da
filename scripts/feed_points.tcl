# ==============================================================================
# feed_points.tcl   Supply feed points on the M9 straps for sign-off
# ==============================================================================

# Prints one TOML line for each supply net, with points on every M9 strap no
# more than FEED_PITCH um apart and half a pitch from the strap's ends.
read_db $::env(FEED_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {[info exists ::env(FEED_PITCH)] ? $::env(FEED_PITCH) : 20.0}]

foreach name {VDD VSS} {
  set points {}
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x0 [expr {[$box xMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      set length [expr {$y1 - $y0}]
      set count  [expr {max(1, int(ceil($length / $pitch)))}]
      set step   [expr {$length / $count}]
      for {set i 0} {$i < $count} {incr i} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] [expr {$y0 + ($i + 0.5) * $step}]]
      }
    }
  }
  puts "FEED sources.$name = \[[join $points {, }]\]"
  puts stderr "$name: [llength $points] feed points"
}
