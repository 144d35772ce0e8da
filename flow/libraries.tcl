# ==============================================================================
# libraries.tcl   Slow-corner views, cell choice and wire parasitics
# ==============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Cell libraries before the SRAM, which is in ns and pF
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib

set_thread_count $::env(NUM_CORES)

# Same exclusions as synthesis
set_dont_use {DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
