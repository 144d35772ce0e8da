# ==============================================================================
# synth.tcl   Synthesis of genzano_dve at the slow corner
# ==============================================================================
# Usage: gatesyn tools/synth.tcl OUT_DIR THREADS SDC RTL_FILES...

lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# RVT and LVT carry the design. SLVT is loaded too, but its leakage is priced
# high enough that it is taken only on paths that miss the clock without it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz]
}
read_liberty $lib_dir/fakeram_256x64.lib

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef [list \
  $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeram_256x64.lef]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and every other flop is swapped for SDFH after the
# floorplan. Weak xp cells are left out as in the kit's own flow.
set_dont_use [list \
  DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL* \
  *x1p*_ASAP7* *xp*_ASAP7*]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ------------------------------------------------------------------------------
# Registers and hierarchy
# ------------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_thread_count $threads

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_rtl -top genzano_dve $rtl_files
link_design genzano_dve

set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc_file
set_layout_estimate -figures {leak_price 0.3}

# ------------------------------------------------------------------------------
# Synthesis and reports
# ------------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

report_results                          > $out_dir/results.rpt
report_cell_usage                       > $out_dir/cells_by_unit.rpt
report_cell_usage -flat                 > $out_dir/cells.rpt
report_checks -path_count 20            > $out_dir/paths.rpt
report_check_types -violators           > $out_dir/electrical.rpt

write_netlist -flat -paths $out_dir/genzano_dve.v
