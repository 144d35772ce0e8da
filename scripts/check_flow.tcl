# ==============================================================================
# check_flow.tcl   Constraints, layout and timing of the final database
# ==============================================================================

set def_file     $::env(DEF_FILE)
set reports_dir  $::env(REPORTS_DIR)
set results_dir  $::env(RESULTS_DIR)
set pending_file $::env(PENDING_FILE)
set sdc_files    [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
set platform     $::env(PLATFORM_DIR)
set design       genzano_dve

set items {
  sdc/func check_setup/func setup/func/ss setup/func/ff hold/func/ss hold/func/ff
  sdc/shift check_setup/shift setup/shift/ss setup/shift/ff hold/shift/ss hold/shift/ff
  placement macros supplies routed_nets router_markers
}
source scripts/verdicts.tcl

# Runs a command and returns what it printed, the tool's warnings included
proc captured {command} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} message]
  set text [utl::redirectStringEnd]
  if {$failed} { error $message }
  return $text
}

foreach path [list $def_file $pending_file {*}[dict values $sdc_files]] {
  if {![file readable $path]} {
    puts "FAIL     input                $path can't be read"
    exit 2
  }
}

# ------------------------------------------------------------------------------
# Pending list
# ------------------------------------------------------------------------------

set pending {}
set file [open $pending_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[regexp {^(\S+)\s+(.*)$} $line -> key reason] || [regexp {^(\S+)$} $line -> key]} {
    set prefix "check-flow/"
    if {[string first $prefix $key] == 0} {
      dict set pending [string range $key [string length $prefix] end] 1
    }
  }
}
close $file

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def [file normalize $def_file]

source flow/corners.tcl
source flow/sram_clock.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

if {[catch {captured {check_placement -verbose}} text]} {
  judge placement 0 [lindex [split [string trim $text] \n] 0]
} else {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
  }
  judge placement [expr {$unplaced == 0}] \
    "check_placement clean, $unplaced of [llength [$block getInsts]] instances unplaced"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Inside the die outline shrunk by the core margin, which also keeps a macro
# out of the notch. A box whose corners lie inside a rectilinear outline, with
# no outline corner inside it, lies wholly inside.
proc inside_outline {points x0 y0 x1 y1} {
  foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
    set crossings 0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points $i] ax ay
      lassign [lindex $points [expr {($i + 1) % $count}]] bx by
      if {$ax == $bx && $ax == $x && $y >= min($ay, $by) && $y <= max($ay, $by)} { set crossings -1; break }
      if {$ay == $by && $ay == $y && $x >= min($ax, $bx) && $x <= max($ax, $bx)} { set crossings -1; break }
      if {$ax == $bx && $ax > $x && $y >= min($ay, $by) && $y < max($ay, $by)} { incr crossings }
    }
    if {$crossings >= 0 && $crossings % 2 == 0} { return 0 }
  }
  foreach point $points {
    lassign $point x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
  }
  return 1
}

# The layout tool gives the outline as a list of points, OpenROAD as a vector
set outline {}
set polygon [[$block getDieAreaPolygon] getPoints]
if {[llength [info commands $polygon]]} {
  set points {}
  for {set i 0} {$i < [$polygon size]} {incr i} {
    set point [$polygon get $i]
    lappend points [list [$point getX] [$point getY]]
  }
  set polygon $points
}
foreach corner $polygon {
  if {$corner ni $outline} { lappend outline $corner }
}

if {[catch {
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set margin [expr {max([$core xMin] - [$die xMin], [$core yMin] - [$die yMin])}]
  set grid [[$db getTech] getManufacturingGrid]
  if {$grid <= 0} { set grid 1 }

  set macros {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend problems "$name [$inst getPlacementStatus]"
      continue
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] ||
        ![inside_outline $outline [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                                  [expr {$x1 + $margin}] [expr {$y1 + $margin}]]} {
      lappend problems [format "%s outside the core at (%.3f, %.3f)" $name [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]
    }
    if {$x0 % $grid || $y0 % $grid || $x1 % $grid || $y1 % $grid} {
      lappend problems [format "%s off the %.3f um grid" $name [expr {$grid / $dbu}]]
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  judge macros [expr {[llength $macros] > 0 && [llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] problems: [shown $problems]" :
           [format "%d macros placed inside the core, on the %.3f um grid, none overlapping" \
             [llength $macros] [expr {$grid / $dbu}]]}]
} message]} {
  unjudged macros $message
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

if {[catch {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set grid_problems {}
  foreach name {VDD VSS} {
    if {[$block findNet $name] eq "NULL"} {
      lappend grid_problems "no net $name"
      continue
    }
    if {[catch {captured [list check_power_grid -net $name]} text] ||
        [regexp -nocase {unconnected|not connected|disconnected} $text]} {
      lappend grid_problems "$name: [lindex [split [string trim $text] \n] 0]"
    }
  }
  judge supplies [expr {[llength $loose] == 0 && [llength $grid_problems] == 0}] \
    [expr {[llength $loose] || [llength $grid_problems] ?
           "[llength $loose] supply pins off their net[expr {[llength $loose] ? " ([shown $loose])" : ""}], [join [concat $grid_problems {{}}] {; }]check_power_grid on VDD and VSS" :
           "every supply pin on VDD or VSS, check_power_grid clean on both"}]
} message]} {
  unjudged supplies $message
}

# ------------------------------------------------------------------------------
# Signal routing
# ------------------------------------------------------------------------------

# A net with one pin, such as an unread input, needs no wire
if {[catch {
  set unrouted {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  judge routed_nets [expr {[llength $unrouted] == 0}] \
    [expr {[llength $unrouted] ? "[llength $unrouted] nets with pins and no wires ([shown $unrouted])" :
           "$routed signal nets with two or more pins, all routed"}]
} message]} {
  unjudged routed_nets $message
}

# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------

# The ECO stage writes its own report only when it routes again, so the report
# that belongs to the final database is the later one, and it must be newer
# than the database of the stage before it
proc newer {path than} {
  expr {[file exists $path] && [file exists $than] && [file mtime $path] >= [file mtime $than]}
}

if {[catch {
  set eco_report   $reports_dir/7_eco_drc.rpt
  set route_report $reports_dir/6_route_drc.rpt
  if {[newer $eco_report $results_dir/6_route.odb]} {
    set report $eco_report
  } elseif {[newer $route_report $results_dir/5_cts.odb]} {
    set report $route_report
  } else {
    error "no router report newer than the database it was routed from in $reports_dir"
  }
  set file [open $report]
  set text [read $file]
  close $file

  # Every marker of the report counts, whatever its kind or place
  set markers 0
  set kinds {}
  foreach {match type layer} [regexp -all -inline \
      {violation type: (\S+)\s+srcs: [^\n]*\n\s*bbox = \([-0-9.]+, [-0-9.]+\) - \([-0-9.]+, [-0-9.]+\) on Layer (\S+)} $text] {
    incr markers
    dict incr kinds "$type $layer"
  }
  set listed [regexp -all {violation type:} $text]
  if {$listed != $markers} { error "$report lists $listed markers, $markers of them readable" }
  set breakdown [lmap {kind count} $kinds {format "%d %s" $count [join $kind " on "]}]
  judge router_markers [expr {$markers == 0}] \
    [expr {$markers ? "$markers markers in [file tail $report] ([join $breakdown {, }])" :
           "no markers in [file tail $report]"}]
} message]} {
  unjudged router_markers $message
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Warnings while the SDC is read mean a command matched nothing. The notice
# that a new mode drops the first one is expected.
proc sdc_warnings {text} {
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\[WARNING ([A-Z]+-[0-9]+)\]\s*(.*)$} $line -> id message] && $id ne "STA-3451"} {
      lappend found "$id $message"
    }
  }
  return $found
}

# An input without a delay is allowed when a path delay exception bounds its
# paths, as with the asynchronous reset. An unread input ends no path. The
# timer words a single finding in the singular.
proc setup_problems {text} {
  set problems {}
  set allowed {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.*)\.$} $line -> count kind]} continue
    if {$kind eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
      if {[string trim $line] ne ""} { lappend problems [string trim $line] }
      set kind ""
      continue
    }
    set port [get_ports -quiet $name]
    if {[regexp {^input ports? missing set_input_delay$} $kind] && [llength $port]} {
      set paths [captured [list report_checks -from $port -path_delay max -format end -group_path_count 1]]
      if {[regexp {\((MET|VIOLATED)\)} $paths]} {
        dict lappend allowed "bounded by set_max_delay" $name
        continue
      }
    }
    if {[regexp {^unconstrained endpoints?$} $kind] && [llength $port] &&
        [get_property $port direction] eq "input" &&
        [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      dict lappend allowed "unread" $name
      continue
    }
    lappend problems "$kind: $name"
  }
  list $problems $allowed
}

# The first timing update links the libraries and warns about their arcs,
# so it is done before any SDC is read
captured {report_checks -path_delay max -format end}

set ::clock_tree_built 1
foreach mode {func shift} {
  set sdc [dict get $sdc_files $mode]
  if {[catch {
    if {$mode eq "func"} {
      set text [captured [list read_sdc $sdc]]
    } else {
      set text [captured [list read_sdc -mode $mode $sdc]]
    }
    set_propagated_clock [all_clocks]
    set warnings [sdc_warnings $text]
    judge sdc/$mode [expr {[llength $warnings] == 0}] \
      [expr {[llength $warnings] ? "[llength $warnings] warnings reading [file tail $sdc]: [shown $warnings 2]" :
             "[file tail $sdc] read without warnings"}]
  } message]} {
    foreach item [list sdc/$mode check_setup/$mode setup/$mode/ss setup/$mode/ff hold/$mode/ss hold/$mode/ff] {
      unjudged $item "reading [file tail $sdc]: $message"
    }
    continue
  }

  if {[catch {
    lassign [setup_problems [captured {check_setup -verbose}]] problems allowed
    judge check_setup/$mode [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] ? "[llength $problems] findings: [shown $problems]" :
             "clean[join [lmap {reason names} $allowed {format ", %d inputs %s (%s)" [llength $names] $reason [shown $names 2]}] {}]"}]
  } message]} {
    unjudged check_setup/$mode $message
  }

  foreach corner {ss ff} {
    foreach {check side} {setup max hold min} {
      if {[catch {corner_slack $corner $side} slack]} {
        unjudged $check/$mode/$corner $slack
      } else {
        judge $check/$mode/$corner [expr {$slack >= 0}] [format "worst slack %.2f ps" $slack]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set failures 0
foreach item $items {
  if {![dict exists $verdicts $item]} { unjudged $item "never reached" }
  lassign [dict get $verdicts $item] status figure
  if {$status eq "FAIL" && [dict exists $pending $item]} { set status PENDING }
  if {$status eq "UNKNOWN"} { set status FAIL }
  if {$status eq "FAIL"} { incr failures }
  puts [format "%-7s  %-20s %s" $status $item $figure]
}
dict for {item value} $pending {
  if {$item ni $items} {
    puts [format "%-7s  %-20s %s" NOTE $item "pending row $design:flow:$item names no item of this check"]
  } elseif {[lindex [dict get $verdicts $item] 0] eq "PASS"} {
    puts [format "%-7s  %-20s %s" NOTE $item "passes, so its pending row can go"]
  }
}

if {$failures} {
  puts "check_flow: $failures failed"
  exit 1
}
puts "check_flow: all passed or pending"
