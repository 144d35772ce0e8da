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
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 21.6 -offset 4.0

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
