# ==============================================================================
# timing_view.tcl   Liberty view and parasitics at one corner
# ==============================================================================

read_db $::env(RESULTS_DIR)/9_recover.odb

set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Libraries of this corner only
# ------------------------------------------------------------------------------

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set suffix  [string toupper $corner]
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${suffix}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners carry the same
# wires. The view is timed from the SPEF that is handed over.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${design}_${corner}.spef
read_spef $out/${design}_${corner}.spef

# ------------------------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------------------------

# Shift mode is read first and only reported. The functional constraints
# then come as a mode of their own, which starts empty and replaces it.
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
puts "$corner, shift mode"
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Functional view
# ------------------------------------------------------------------------------

read_sdc -mode func $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "$corner, functional mode, no driving cells"
report_worst_slack -max
report_worst_slack -min

# The model's checks keep the block's derates and its clock-to-output arcs
# are nominal, so a parent must derate the instance's cell delays as its own
# cells and set no check derate on it
write_timing_model -library_name ${design}_${corner} $out/${design}_${corner}.lib
