# ==============================================================================
# check_floorplan.tcl   Floorplan and scan targets on the placed design
# ==============================================================================

set def_file      $::env(DEF_FILE)
set synth_netlist $::env(SYNTH_NETLIST)
set flow_config   $::env(FLOW_CONFIG)
set flow_scripts  [lsort [glob -nocomplain flow/*.tcl]]

set failures 0

proc result {status item text} {
  global failures
  if {$status eq "FAIL"} { incr failures }
  puts [format "%-4s  %-18s %s" $status $item $text]
}

proc verdict {passed item text} {
  result [expr {$passed ? "PASS" : "FAIL"}] $item $text
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

foreach path [concat [list $def_file $synth_netlist $flow_config] $flow_scripts] {
  if {![file readable $path]} {
    result FAIL input "$path can't be read"
    exit 2
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def [file normalize $def_file]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
  global dbu
  expr {$value / $dbu}
}

proc master_area {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set points {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [$corners get $i]
  set corner [list [format %.4f [microns [$point getX]]] [format %.4f [microns [$point getY]]]]
  if {$corner ni $points} { lappend points $corner }
}
set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
set width  [lindex $xs end]
set height [lindex $ys end]

# The notched outline has six corners, and the one missing from its bounding
# box is the upper-right one
set notch_x ""
set notch_y ""
if {[llength $points] == 6 && [llength $xs] == 3 && [llength $ys] == 3 && [lindex $xs 0] == 0 && [lindex $ys 0] == 0} {
  set origin   [lindex $xs 0]
  set notch_x  [lindex $xs 1]
  set notch_y  [lindex $ys 1]
  set expected [list [list $origin $origin] [list $width $origin] [list $width $notch_y] \
                     [list $notch_x $notch_y] [list $notch_x $height] [list $origin $height]]
  if {[lsort $expected] ne [lsort $points]} {
    set notch_x ""
  }
}
if {$notch_x eq ""} {
  result FAIL outline "die area $points is not a rectangle with its upper-right corner notched"
  exit 1
}
result PASS outline [format "notched, W %.3f H %.3f um, reentrant corner at (%.3f, %.3f)" \
  $width $height $notch_x $notch_y]

set ratio [expr {$width / $height}]
verdict [expr {abs($ratio - 1.6) <= 0.016}] aspect [format "W/H %.4f, target 1.6 +-1%%" $ratio]

set notch_width  [expr {($width - $notch_x) / $width}]
set notch_height [expr {($height - $notch_y) / $height}]
verdict [expr {abs($notch_width - 0.45) <= 0.01 && abs($notch_height - 0.40) <= 0.01}] notch \
  [format "%.4f W x %.4f H, target 0.45 W x 0.40 H +-0.01" $notch_width $notch_height]

# ------------------------------------------------------------------------------
# Notched core
# ------------------------------------------------------------------------------

# The core keeps one margin to every die edge, which the rows show. For a
# rectilinear outline, shrinking by m takes m times the perimeter and gives
# back 4 m^2.
set margin_x 1e9
set margin_y 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set margin_x [expr {min($margin_x, [microns [$box xMin]])}]
  set margin_y [expr {min($margin_y, [microns [$box yMin]])}]
}
if {abs($margin_x - $margin_y) > 0.001} {
  result FAIL core [format "rows start %.3f um from the left edge and %.3f um from the bottom" $margin_x $margin_y]
  exit 1
}
set margin    $margin_x
set die_area  [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set core_area [expr {$die_area - $margin * 2 * ($width + $height) + 4 * $margin * $margin}]
set corner_x  [expr {$notch_x - $margin}]
set corner_y  [expr {$notch_y - $margin}]

proc in_core {x0 y0 x1 y1} {
  global width height margin corner_x corner_y
  set tolerance 0.001
  if {$x0 < $margin - $tolerance || $y0 < $margin - $tolerance} { return 0 }
  if {$x1 > $width - $margin + $tolerance || $y1 > $height - $margin + $tolerance} { return 0 }
  expr {$x1 <= $corner_x + $tolerance || $y1 <= $corner_y + $tolerance}
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set setting ""
regexp -line {^\s*export\s+CORE_UTILIZATION\s*\??=\s*([0-9.]+)} [read_text $flow_config] -> setting
verdict [expr {$setting ne "" && abs($setting - 63) <= 3}] "utilization set" \
  "CORE_UTILIZATION $setting in $flow_config, target 63 +-3"

set macro_area 0.0
set tap_area   0.0
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [master_area $master]
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  }
}

# At the floorplan the design holds the synthesized cells with every DFFHQN
# already counted as its SDFH twin, as the floorplan sizes the core
set cell_area 0.0
set cell_count 0
set netlist [open $synth_netlist]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S} $line -> name]} continue
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> size flavour]} {
    set name SDFHx${size}_ASAP7_75t_$flavour
  }
  set master [$db findMaster $name]
  if {$master eq "NULL" || [$master isBlock]} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}
close $netlist
if {$cell_count == 0} {
  result FAIL utilization "no standard cells found in $synth_netlist"
  exit 2
}

set floorplan_used [expr {$cell_area + $tap_area + $macro_area}]
set floorplan_utilization [expr {100.0 * $floorplan_used / $core_area}]
verdict [expr {abs($floorplan_utilization - 63.0) <= 3.0}] "utilization" \
  [format "%.1f%% at the floorplan (%.1f um2 of cells, %.1f of taps, %.1f of SRAM over %.1f um2 of notched core), target 63 +-3" \
    $floorplan_utilization $cell_area $tap_area $macro_area $core_area]
result INFO "utilization placed" [format "%.1f%% (%.1f of %.1f um2)" \
  [expr {100.0 * $placed_area / $core_area}] $placed_area $core_area]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set sram_count 0
set wrong {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { incr sram_count }
  if {[$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
verdict [expr {$sram_count == 16 && [llength $macros] == 16}] "macro count" \
  "$sram_count fakeram_256x64 of [llength $macros] macros, target 16"
verdict [expr {[llength $wrong] == 0}] "macro orientation" \
  [expr {[llength $wrong] ? "not R0 or MY, or not placed: [join $wrong {, }]" : "all R0 or MY"}]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows stop a halo of 1 um short of every macro
set halo 1.0
set blocked 0
set outside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {![in_core $x0 $y0 $x1 $y1]} { incr outside }
  foreach inst $macros {
    set macro [$inst getBBox]
    if {$x1 > [microns [$macro xMin]] - $halo + 0.001 && $x0 < [microns [$macro xMax]] + $halo - 0.001 &&
        $y1 > [microns [$macro yMin]] - $halo + 0.001 && $y0 < [microns [$macro yMax]] + $halo - 0.001} {
      incr blocked
    }
  }
}
verdict [expr {$blocked == 0}] "macro halo" "$blocked rows within $halo um of a macro"

set misplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![in_core [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]} {
    incr misplaced
  }
}
verdict [expr {$outside == 0 && $misplaced == 0}] "notched core" \
  "$outside rows and $misplaced cells outside the notched core"

# Placement blockages as rectangles in microns
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc covered {x0 y0 x1 y1} {
  global blockages
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 + 0.001 && $by0 <= $y0 + 0.001 && $bx1 >= $x1 - 0.001 && $by1 >= $y1 - 0.001} {
      return 1
    }
  }
  return 0
}

# The three core quadrants at the reentrant corner are kept clear for 8 um
set keepout 8.0
set open_quadrants {}
foreach {x0 y0} [list [expr {$corner_x - $keepout}] [expr {$corner_y - $keepout}] \
                      [expr {$corner_x - $keepout}] $corner_y \
                      $corner_x [expr {$corner_y - $keepout}]] {
  if {![covered $x0 $y0 [expr {$x0 + $keepout}] [expr {$y0 + $keepout}]]} {
    lappend open_quadrants [format "(%.3f, %.3f)" $x0 $y0]
  }
}
verdict [expr {[llength $open_quadrants] == 0}] "corner keep-out" \
  [expr {[llength $open_quadrants] ? "no blockage over the $keepout um squares at [join $open_quadrants {, }]" :
         [format "%g um squares blocked on three sides of (%.3f, %.3f)" $keepout $corner_x $corner_y]}]

# Each channel of the SRAM band keeps its mouth above the top tier clear
set band_top 0.0
set sram_edges {}
foreach inst $macros {
  set box [$inst getBBox]
  set band_top [expr {max($band_top, [microns [$box yMax]])}]
}
foreach inst $macros {
  set box [$inst getBBox]
  if {abs([microns [$box yMax]] - $band_top) < 0.001} {
    lappend sram_edges [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set sram_edges [lsort -real -index 0 $sram_edges]
set channels 0
set open_mouths {}
for {set i 0} {$i < [llength $sram_edges] - 1} {incr i} {
  set left  [lindex $sram_edges $i 1]
  set right [lindex $sram_edges [expr {$i + 1}] 0]
  if {$right - $left < 1.0} continue
  incr channels
  if {![covered $left $band_top $right [expr {$band_top + 4.0}]]} {
    lappend open_mouths [format "%.3f to %.3f" $left $right]
  }
}
verdict [expr {$channels == 4 && [llength $open_mouths] == 0}] "channel keep-out" \
  [expr {[llength $open_mouths] ? "$channels channels, mouths without a blockage at x [join $open_mouths {, }]" :
         "$channels channels, each mouth blocked 4 um above the band"}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    dict set pins [$bterm getName] {}
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  dict set pins [$bterm getName] [list [[$box getTechLayer] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Edge of a pin, from its shape touching the outline
proc pin_edge {shape} {
  global width height notch_x notch_y
  if {$shape eq ""} { return unplaced }
  lassign $shape layer x0 y0 x1 y1
  set tolerance 0.001
  if {abs($x0) < $tolerance} { return left }
  if {abs($y0) < $tolerance && $x1 <= $width} { return bottom }
  if {abs($x1 - $notch_x) < $tolerance && $y0 >= $notch_y - $tolerance} { return notch }
  if {abs($y1 - $notch_y) < $tolerance && $x0 >= $notch_x - $tolerance} { return "notch bottom" }
  if {abs($x1 - $width) < $tolerance} { return right }
  if {abs($y1 - $height) < $tolerance} { return top }
  return inside
}

set sides {
  csi_*        notch  M4
  h*           bottom M5
  core_clk     bottom M5
  core_rst_n   bottom M5
  scan_*       bottom M5
  res_*        left   M4
  irq          left   M4
}
set counts {notch 0 bottom 0 left 0}
set astray {}
dict for {name shape} $pins {
  set edge [pin_edge $shape]
  set rule ""
  foreach {pattern side layer} $sides {
    if {[string match $pattern $name]} {
      set rule [list $side $layer]
      break
    }
  }
  if {$rule eq ""} {
    lappend astray "$name (no edge assigned)"
  } elseif {$edge ne [lindex $rule 0] || [lindex $shape 0] ne [lindex $rule 1]} {
    lappend astray "$name ($edge [lindex $shape 0])"
  } else {
    dict incr counts $edge
  }
}
set shown [lrange $astray 0 7]
if {[llength $astray] > 8} { lappend shown "and [expr {[llength $astray] - 8}] more" }
verdict [expr {[llength $astray] == 0}] "pin sides" \
  [format "notch %d on M4, bottom %d on M5, left %d on M4%s" \
    [dict get $counts notch] [dict get $counts bottom] [dict get $counts left] \
    [expr {[llength $astray] ? ", off their edge: [join $shown {, }]" : ""}]]

# CSI order up the notch edge
set csi_expected {}
for {set bit 0} {$bit < 128} {incr bit} { lappend csi_expected "csi_tdata\[$bit\]" }
lappend csi_expected csi_tvalid csi_tlast csi_tuser csi_tready
set csi_found {}
dict for {name shape} $pins {
  if {[string match csi_* $name] && $shape ne ""} {
    lassign $shape layer x0 y0 x1 y1
    lappend csi_found [list $name [expr {($y0 + $y1) / 2.0}]]
  }
}
set csi_found [lsort -real -index 1 $csi_found]
set csi_names [lmap entry $csi_found {lindex $entry 0}]
set csi_problems {}
if {$csi_names ne $csi_expected} {
  for {set i 0} {$i < [llength $csi_expected]} {incr i} {
    if {[lindex $csi_names $i] ne [lindex $csi_expected $i]} {
      lappend csi_problems "position $i holds [lindex $csi_names $i], not [lindex $csi_expected $i]"
      break
    }
  }
  if {[llength $csi_names] != [llength $csi_expected]} {
    lappend csi_problems "[llength $csi_names] of [llength $csi_expected] pins"
  }
} else {
  set first [expr {[lindex $csi_found 0 1] - $notch_y}]
  if {abs($first - 0.56) > 0.03} {
    lappend csi_problems [format "csi_tdata\[0\] %.3f um above the corner, not 0.56" $first]
  }
  for {set i 1} {$i < [llength $csi_found]} {incr i} {
    set pitch [expr {[lindex $csi_found $i 1] - [lindex $csi_found [expr {$i - 1}] 1]}]
    if {abs($pitch - 0.48) > 0.003} {
      lappend csi_problems [format "pitch %.3f um above [lindex $csi_found [expr {$i - 1}] 0]" $pitch]
      break
    }
  }
}
verdict [expr {[llength $csi_problems] == 0}] "csi order" \
  [expr {[llength $csi_problems] ? [join $csi_problems {, }] :
         [format "csi_tdata\[0\] to \[127\], tvalid, tlast, tuser, tready upward from %.3f um above the corner at 0.48 um" \
           [expr {[lindex $csi_found 0 1] - $notch_y}]]}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc is_buffer {name} {
  regexp {^(BUF|HB[0-9]|INV|CKINV)} $name
}

# Scan pins reached from a net through buffers and inverters: a scan flop's
# SI, a lockup latch's D or a scan output
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[is_buffer $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

set chain_count 0
set lengths {}
set lockups 0
set chain_problems {}
set on_chain {}
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  set chain $chain_count
  incr chain_count
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set end [expr {[llength $next] ? "forks to [llength $next] scan pins" : "stops"}]
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $on_chain $object]} {
      set end "meets [$object getName] a second time"
      break
    }
    dict set on_chain $object $chain
    if {$kind eq "flop"} {
      incr length
      set net [[$object findITerm QN] getNet]
    } else {
      incr lockups
      set net [[$object findITerm Q] getNet]
    }
  }
  lappend lengths $length
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_problems "chain $chain $end after $length flops"
  }
}

set total [tcl::mathop::+ 0 {*}$lengths]
set shortest [expr {[llength $lengths] ? [lindex [lsort -integer $lengths] 0] : 0}]
set longest  [expr {[llength $lengths] ? [lindex [lsort -integer $lengths] end] : 0}]
verdict [expr {$chain_count == 16 && [llength $chain_problems] == 0}] "scan chains" \
  [format "%d chains from scan_in to scan_out, target 16%s" $chain_count \
    [expr {[llength $chain_problems] ? ", [join [lrange $chain_problems 0 3] {, }]" : ""}]]
verdict [expr {$longest - $shortest <= 1 && $total == $scan_flops}] "scan balance" \
  [format "lengths %d to %d flops (%s), %d of %d scan flops on a chain, %d lockup latches" \
    $shortest $longest [join $lengths " "] $total $scan_flops $lockups]

# scan_en reaches every scan flop and clock gate, in its own polarity, through
# buffers and inverters alone
proc source_port {net} {
  global source_of
  if {[info exists source_of($net)]} { return $source_of($net) }
  set source {}
  foreach bterm [$net getBTerms] { set source [list [$bterm getName] 0] }
  if {$source eq {}} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![is_buffer $master]} continue
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL"} continue
      lassign [source_port $input] port inversions
      if {$port ne ""} {
        set source [list $port [expr {($inversions + [regexp {INV} $master]) % 2}]]
      }
    }
  }
  set source_of($net) $source
  return $source
}

set enabled 0
set unenabled {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && [source_port $net] eq {scan_en 0}} {
    incr enabled
  } else {
    lappend unenabled [$inst getName]
  }
}
verdict [expr {[llength $unenabled] == 0}] "scan enable" \
  [format "%d scan flops and clock gates take scan_en through buffers%s" $enabled \
    [expr {[llength $unenabled] ? ", [llength $unenabled] do not, such as [lindex $unenabled 0]" : ""}]]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Every bound on routing in the flow's settings stays at M7 or below
set bounds {}
foreach path [concat [list $flow_config] $flow_scripts] {
  set text [read_text $path]
  foreach line [split $text \n] {
    if {![string match *set_routing_layers* $line]} continue
    foreach {match kind top} [regexp -all -inline -- {-(signal|clock)\s+[^\s-]+-(\S+)} $line] {
      lappend bounds [list [file tail $path] $kind $top]
    }
  }
  foreach {match top} [regexp -all -inline -- {-top_routing_layer\s+(\S+)} $text] {
    lappend bounds [list [file tail $path] top_routing_layer $top]
  }
  foreach {match name top} [regexp -all -inline -line {^\s*(?:export\s+)?(MAX_ROUTING_LAYER|ROUTE_LAYERS)\s*\??=\s*(?:\S+-)?(\S+)} $text] {
    lappend bounds [list [file tail $path] $name $top]
  }
}
set above {}
foreach bound $bounds {
  lassign $bound file kind top
  if {[catch {layer_number $top} number] || $number > 7} { lappend above "$kind $top in $file" }
}
verdict [expr {[llength $bounds] > 0 && [llength $above] == 0}] "routing layers" \
  [expr {[llength $bounds] == 0 ? "no routing layer setting found" :
         [llength $above] ? "above M7: [join $above {, }]" :
         "[llength $bounds] settings, all at M7 or below ([join [lsort -unique [lmap bound $bounds {lindex $bound 2}]] { }])"}]

# Signal wires of the DEF, once routed, stay at M7 or below and out of the
# notch. A point given as * repeats the coordinate of the point before it,
# and a patch (RECT) is relative to the point before it, so it is skipped.
set signal_segments 0
set signal_high 0
set in_notch {}
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set def [open $def_file]
set in_nets 0
set net ""
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    continue
  }
  if {[string match "END NETS*" $line]} break
  regexp {^\s*-\s+(\S+)} $line -> net
  if {![regexp {(?:ROUTED|NEW|FIXED|COVER)\s+M([0-9]+)\s} $line -> level]} continue
  incr signal_segments
  if {$level > 7} { incr signal_high }
  regsub -all {RECT\s*\([^)]*\)} $line "" line
  set x ""
  set y ""
  foreach {match px py} [regexp -all -inline {\(\s*(-?[0-9]+|\*)\s+(-?[0-9]+|\*)} $line] {
    if {$px ne "*"} { set x $px }
    if {$py ne "*"} { set y $py }
    if {$x ne "" && $y ne "" && $x > $notch_x_dbu && $y > $notch_y_dbu && $net ni $in_notch} {
      lappend in_notch $net
    }
  }
}
close $def

# The grid puts its mesh on M8 and M9, and only the supplies use those layers
set grid_layers {}
set grid_text [read_text flow/power.tcl]
foreach {match layer} [regexp -all -inline {add_pdn_stripe[^\n]*-layer\s+(M[0-9]+)} $grid_text] {
  lappend grid_layers $layer
}
set supply_layers {}
set special_signal 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL" || [$sbox isVia]} continue
      if {$supply} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getName] in {M8 M9}} {
        incr special_signal
      }
    }
  }
}
set mesh_set    [expr {"M8" in $grid_layers && "M9" in $grid_layers}]
set mesh_drawn  [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}]
verdict [expr {$mesh_set && $mesh_drawn && $signal_high == 0 && $special_signal == 0}] "power layers" \
  [format "grid stripes on %s, supply wires on %s, %d of %d signal wires above M7" \
    [join [lsort -unique $grid_layers] { }] [join [lsort [dict keys $supply_layers]] { }] \
    [expr {$signal_high + $special_signal}] $signal_segments]

verdict [expr {[llength $in_notch] == 0}] "notch wires" \
  [expr {[llength $in_notch] ? "[llength $in_notch] nets routed into the notch, such as [lindex $in_notch 0]" :
         "no signal wire point in the notch, $signal_segments wire statements read"}]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
