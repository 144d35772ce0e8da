# ==============================================================================
# power.tcl   Power grid from M1 rails to the M9 mesh
# ==============================================================================

read_db $::env(RESULTS_DIR)/2_scan.odb
source flow/libraries.tcl

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 to M7, and an M8/M9 mesh whose M9 straps are
# the block's supply pins. The SoC feeds them no more than 25 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# Channel straps
# The SRAM grids cut the core's M7 and M9 straps, so a channel that no strap
# happens to cross keeps its rails on one M7 strap fed from above the band.
# M7 and M9 therefore repeat at a quarter and a half of the channel pitch,
# from offsets that put a pair of each inside every channel.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core_x   [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set tier_y   {}
set macros   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [$box yMin]]
  lappend tier_y [$box yMin]
}
set tier_y   [lindex [lsort -integer $tier_y] 0]
set edges    {}
foreach macro $macros {
  if {[lindex $macro 2] == $tier_y} { lappend edges [lrange $macro 0 1] }
}
set edges    [lsort -real -index 0 $edges]
set centres  {}
for {set i 1} {$i < [llength $edges]} {incr i} {
  set left  [lindex $edges [expr {$i - 1}] 1]
  set right [lindex $edges $i 0]
  if {$right - $left > 1.0} { lappend centres [expr {($left + $right) / 2.0}] }
}
set channel_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
for {set i 1} {$i < [llength $centres]} {incr i} {
  set step [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
  if {abs($step - $channel_pitch) > 0.001} {
    error "SRAM channels are not evenly spaced: [join $centres {, }]"
  }
}
set m7_pitch  [expr {$channel_pitch / 4.0}]
set m7_offset [expr {fmod([lindex $centres 0] + 2.0 - $core_x, $m7_pitch)}]
set m9_pitch  [expr {$channel_pitch / 2.0}]
set m9_offset [expr {fmod([lindex $centres 0] - 1.32 - $core_x, $m9_pitch)}]
puts [format "channels  %s um, M7 pitch %.3f offset %.3f, M9 pitch %.3f offset %.3f" \
  [join [lmap centre $centres {format %.3f $centre}] {, }] $m7_pitch $m7_offset $m9_pitch $m9_offset]

add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.04  -pitch $m9_pitch -offset $m9_offset

# Cut pitches keep the V6, V7 and V8 arrays inside the kit's cut spacing,
# which the default arrays break on wide straps.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# M5 straps cross every SRAM's M4 rails and M6 straps tie them together. The
# band draws about 64 mW of the block's power, so it gets M8 and M9 straps at
# twice the mesh density on top of the core mesh.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}

add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid sram -layer M8 -width 1.6   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid sram -layer M9 -width 1.6   -pitch 8.36 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $::env(REPORTS_DIR)/pdn_failed_vias.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/3_power.odb
