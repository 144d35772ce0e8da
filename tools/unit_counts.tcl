# ==============================================================================
# unit_counts.tcl   Cells of each unit from the synthesis hierarchy report
# ==============================================================================
# Usage: tclsh tools/unit_counts.tcl cells_by_unit.rpt

set report [open [lindex $argv 0]]
set module ""
while {[gets $report line] >= 0} {
  if {[string match "===*" $line]} {
    if {![regexp {^=== (\S+) ===$} $line -> module]} { set module "" }
    set in_subs 0
    continue
  }
  if {$module eq ""} continue
  if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+cells$} $line -> count area]} {
    set own($module) [list $count $area]
    set subs($module) {}
  } elseif {[regexp {^\s+\d+\s+-\s+submodules$} $line]} {
    set in_subs 1
  } elseif {$in_subs && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
    lappend subs($module) $child $count
  }
}
close $report

# Cells of a module with everything below it
proc total {module} {
  global own subs
  lassign $own($module) cells area
  foreach {child count} $subs($module) {
    lassign [total $child] child_cells child_area
    set cells [expr {$cells + $count * $child_cells}]
    set area  [expr {$area + $count * $child_area}]
  }
  list $cells $area
}

# Units are the top's submodules, with their variants ($1, __hash) joined
set top genzano_dve
set instances {}
set unit_cells {}
set unit_area {}
foreach {child count} $subs($top) {
  regsub {(\$[0-9]+|__[0-9a-f]+)$} $child {} unit
  lassign [total $child] cells area
  dict incr instances $unit $count
  dict incr unit_cells $unit [expr {$count * $cells}]
  if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $count * $area}]
}
lassign [total $top] all_cells all_area
set glue_cells [lindex $own($top) 0]

puts [format "%-24s %9s %9s %11s" unit instances cells area_um2]
foreach unit [lsort [dict keys $instances]] {
  puts [format "%-24s %9d %9d %11.1f" $unit [dict get $instances $unit] [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
puts [format "%-24s %9s %9d %11s" (top) - $glue_cells -]
puts [format "%-24s %9s %9d %11.1f" total - $all_cells $all_area]
