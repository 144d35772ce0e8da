# ==============================================================================
# floorplan.tcl   Notched outline, SRAM band, keep-outs and pins
# ==============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
source flow/libraries.tcl

read_verilog $::env(NETLIST)
link_design genzano_dve
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Area to place
# ------------------------------------------------------------------------------

# Every DFFHQN becomes its SDFH twin right after this stage, so the core is
# sized for the scan flops.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> size vt]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# A 1.6:1 rectangle W x H without its upper-right corner, 0.45W by 0.4H. The
# core keeps a margin of four rows to the die on every edge, also in the notch.
set site_width   0.054
set row_height   0.27
set margin       1.08
set aspect       1.6
set notch_width  0.45
set notch_height 0.4
set utilization  [expr {$::env(CORE_UTILIZATION) / 100.0}]
set tap_distance 25.0
set tap_area     [expr {0.108 * $row_height}]

# Core area of the notched shape, (W - 2m)(H - 2m) - 0.18WH, solved for H.
# Taps stand one tap distance apart in alternate rows, every row piece ends in
# two end caps, and each of the band's four channels adds two pieces a row.
proc die_height {area margin aspect notch} {
  set a [expr {$aspect * (1.0 - $notch)}]
  set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
  set c [expr {4.0 * $margin * $margin - $area}]
  expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}
}
set notch_share  [expr {$notch_width * $notch_height}]
set channel_caps [expr {8 * 84.0 / $row_height}]
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set needed    [expr {($cell_area + $tap_total + $macro_area) / $utilization}]
  set die_h     [die_height $needed $margin $aspect $notch_share]
  set per_row   [expr {2.0 + $aspect * $die_h / (2.0 * $tap_distance)}]
  set tap_total [expr {($die_h / $row_height * $per_row + $channel_caps) * $tap_area}]
}

# From RTL freeze on the outline is fixed, and the area above only checks it
set die_w [expr {$aspect * $die_h}]
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  puts [format "outline   fixed at W %.3f H %.3f um, %.3f um high needed at %.0f%%" \
    $::env(DIE_WIDTH) $::env(DIE_HEIGHT) $die_h $::env(CORE_UTILIZATION)]
  set die_w $::env(DIE_WIDTH)
  set die_h $::env(DIE_HEIGHT)
}

# Snap every edge of the core to rows and sites
set core_rows  [expr {round(($die_h - 2 * $margin) / $row_height)}]
set core_sites [expr {round(($die_w - 2 * $margin) / $site_width)}]
set low_rows   [expr {round(((1.0 - $notch_height) * $die_h - 2 * $margin) / $row_height)}]
set left_sites [expr {round(((1.0 - $notch_width) * $die_w - 2 * $margin) / $site_width)}]

set die_w   [expr {$core_sites * $site_width + 2 * $margin}]
set die_h   [expr {$core_rows * $row_height + 2 * $margin}]
set notch_x [expr {$left_sites * $site_width + 2 * $margin}]
set notch_y [expr {$low_rows * $row_height + 2 * $margin}]

set m $margin
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0  $die_w 0  $die_w $notch_y  $notch_x $notch_y  $notch_x $die_h  0 $die_h] \
  -core_area [list $m $m  [expr {$die_w - $m}] $m  [expr {$die_w - $m}] [expr {$notch_y - $m}] \
                   [expr {$notch_x - $m}] [expr {$notch_y - $m}]  [expr {$notch_x - $m}] [expr {$die_h - $m}] \
                   $m [expr {$die_h - $m}]]

source $platform/openRoad/make_tracks.tcl
align_tracks
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The notched core's area stays with the design, since later stages measure
# utilization over it and the tools give only its bounding box
set core_area [expr {($die_w - 2 * $m) * ($die_h - 2 * $m) - ($die_w - $notch_x) * ($die_h - $notch_y)}]
odb::dbDoubleProperty_create $block core_area_um2 $core_area
puts [format "outline   W %.3f H %.3f um, notch at x %.3f y %.3f um" $die_w $die_h $notch_x $notch_y]
puts [format "core      %.1f um2 for %.1f um2 of cells, %.1f um2 of SRAM, %d scan flops" \
  $core_area $cell_area $macro_area $flop_count]

# ------------------------------------------------------------------------------
# SRAM band
# ------------------------------------------------------------------------------

# Two tiers of four facing pairs along the bottom edge, right-aligned with the
# core so that the band lies under the notch. In each pair the left SRAM is
# mirrored, so both turn their M4 pins into the channel between them.
set channel 8.0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
    lappend srams [list $index [$inst getName]]
  }
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 16} {
  error "floorplan: found [llength $srams] fakeram_256x64 instances, the band holds 16"
}

set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_w      [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h      [expr {[$sram_master getHeight] / double($dbu)}]
set pair_w      [expr {2 * $sram_w + $channel}]
set band_w      [expr {4 * $pair_w}]
set band_h      [expr {2 * $sram_h}]
set band_x      [expr {$die_w - $m - $band_w}]
# The macro's M4 pins sit on the track grid only when its origin is a whole
# number of M4 pitches (48 nm) above the die, so the band starts at the first
# such height above the core margin. Off the tracks the router finds no way
# into any pin.
set m4_pitch    0.048
set band_y      [expr {ceil($m / $m4_pitch - 1e-9) * $m4_pitch}]

# The lowest pin of an upper macro lies one track above its edge, too near the
# M4 obstruction of an abutting lower macro, so the tiers stand four tracks
# apart
set tier_gap    [expr {4 * $m4_pitch}]
set band_top    [expr {$band_y + $band_h + $tier_gap}]

# The strip under the notch carries the write bus to the band
set strip [expr {$notch_y - $m - $band_top}]
if {$strip < 4.0} {
  error [format "floorplan: %.2f um between band and notch, too little for the write bus" $strip]
}

set bank 0
foreach entry $srams {
  set name [lindex $entry 1]
  set tier [expr {$bank / 8}]
  set pair [expr {($bank % 8) / 2}]
  set side [expr {$bank % 2}]
  set x [expr {$band_x + $pair * $pair_w + $side * ($sram_w + $channel)}]
  set y [expr {$band_y + $tier * ($sram_h + $tier_gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation [expr {$side ? "R0" : "MY"}] -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr bank
}
puts [format "band      x %.3f to %.3f, y %.3f to %.3f um, strip %.2f um" \
  $band_x [expr {$band_x + $band_w}] $band_y $band_top $strip]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows stop 1 um short of each SRAM, which keeps the M4 pins reachable and
# leaves rows 6 um wide in each channel.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# The 64-bit read buses leave every channel at its top end and turn left over
# the band. Global placement keeps the mouths clear, and only legalization may
# put cells there. The blockages are soft because end caps lie under them.
for {set pair 0} {$pair < 4} {incr pair} {
  set x0 [expr {$band_x + $pair * $pair_w + $sram_w - 2.0}]
  set x1 [expr {$x0 + $channel + 4.0}]
  create_blockage -region [list $x0 $band_top $x1 [expr {$band_top + 4.0}]] -soft
}

# CSI data enters at the reentrant corner, where the write bus also turns down
# to the band. The 8 um around the corner are kept clear the same way.
set corner_x [expr {$notch_x - $m}]
set corner_y [expr {$notch_y - $m}]
create_blockage -region [list [expr {$corner_x - 8.0}] [expr {$corner_y - 8.0}] $corner_x $corner_y] -soft
create_blockage -region [list [expr {$corner_x - 8.0}] $corner_y $corner_x [expr {$corner_y + 8.0}]] -soft
create_blockage -region [list $corner_x [expr {$corner_y - 8.0}] [expr {$corner_x + 8.0}] $corner_y] -soft

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] { lappend bits [get_full_name $port] }
  lsort -dictionary $bits
}

# Nearest track of a layer, in microns, along y for a horizontal layer and
# along x for a vertical one
proc on_track {layer_name along} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(($along * $dbu - $origin) / double($step))}]
  expr {($origin + $index * $step) / double($dbu)}
}

# Spread a list of ports evenly over an edge, from start to end along it. Each
# pin is 96 nm long and lies wholly inside the die, on its side of the edge.
proc place_edge {names layer edge start end fixed inward} {
  set count [llength $names]
  set step  [expr {($end - $start) / double(max($count, 1))}]
  set depth [expr {$fixed + $inward * 0.048}]
  set i 0
  foreach name $names {
    set along [on_track $layer [expr {$start + ($i + 0.5) * $step}]]
    if {$edge eq "vertical"} {
      place_pin -pin_name $name -layer $layer -location [list $depth $along] -pin_size {0.096 0.024}
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $depth] -pin_size {0.024 0.096}
    }
    incr i
  }
}

# CSI on the inner vertical edge of the notch, in the estimator's bit order
# from the reentrant corner up, with the stream controls above the data. The
# pitch of 0.48 um is ten M4 tracks, and the first centre lies 0.56 um above
# the corner, as the estimator's pins are drawn.
set csi_pins  [concat [bus_bits {csi_tdata[*]}] {csi_tvalid csi_tlast csi_tuser csi_tready}]
set csi_first [on_track M4 [expr {$notch_y + 0.56}]]
set csi_last  [expr {$csi_first + 0.48 * ([llength $csi_pins] - 1)}]
if {$csi_last > $die_h - 1.0} {
  error [format "floorplan: the CSI pins reach %.2f um, beyond the notch edge" $csi_last]
}
set i 0
foreach name $csi_pins {
  place_pin -pin_name $name -layer M4 -pin_size {0.096 0.024} \
    -location [list [expr {$notch_x - 0.048}] [expr {$csi_first + 0.48 * $i}]]
  incr i
}

# The outline puts an obstruction over the notch on every layer, up to the
# edge where the CSI pins end. The router takes a pin end that touches the M4
# obstruction for a short and an end-of-line violation. In front of each pin
# the M4 obstruction therefore starts two tracks into the notch, beyond the
# 72 nm that a wide shape needs, in a window two tracks above and below the
# pin. Between the windows it stays at the edge, so that other M4 wires keep
# their spacing to the notch.
set m4_layer  [[[ord::get_db] getTech] findLayer M4]
set notch_dbu [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}]]
set setback   [expr {round(0.096 * $dbu)}]
set window    [expr {round((0.012 + 0.096) * $dbu)}]
set notch_m4  {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m4_layer} continue
  if {[list [$box xMin] [$box yMin]] ne $notch_dbu} continue
  lappend notch_m4 [list $obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $notch_m4] != 1} { error "floorplan: [llength $notch_m4] M4 obstructions at the notch, one expected" }
lassign [lindex $notch_m4 0] obstruction x0 y0 x1 y1
odb::dbObstruction_destroy $obstruction
odb::dbObstruction_create $block $m4_layer [expr {$x0 + $setback}] $y0 $x1 $y1
set bottom $y0
foreach name $csi_pins {
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  odb::dbObstruction_create $block $m4_layer $x0 $bottom [expr {$x0 + $setback}] [expr {$y - $window}]
  set bottom [expr {$y + $window}]
}
odb::dbObstruction_create $block $m4_layer $x0 $bottom [expr {$x0 + $setback}] $y1

# Result stream and interrupt on the left edge, beside the combiner and tracker
set left_pins [concat [bus_bits {res_tdata[*]}] {res_tvalid res_tlast res_tready irq}]
place_edge $left_pins M4 vertical [expr {0.3 * $die_h}] [expr {$die_h - 2.0}] 0 1

# Bottom edge left of the band: scan at the outside, AHB-Lite in the middle,
# resets and clocks nearest the band
set bottom_pins [concat \
  [bus_bits {scan_in[*]}] [bus_bits {scan_out[*]}] {scan_en scan_mode} \
  {hsel hwrite hready} [bus_bits {htrans[*]}] [bus_bits {hsize[*]}] [bus_bits {hburst[*]}] \
  [bus_bits {hprot[*]}] [bus_bits {haddr[*]}] [bus_bits {hwdata[*]}] [bus_bits {hrdata[*]}] \
  {hreadyout hresp} {hresetn hclk core_rst_n core_clk}]
place_edge $bottom_pins M5 horizontal 2.0 [expr {$band_x - 2.0}] 0 1

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {PLACED FIRM LOCKED COVER}} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] ports have a place"
}

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------

report_design_area
write_db $::env(RESULTS_DIR)/1_floorplan.odb
