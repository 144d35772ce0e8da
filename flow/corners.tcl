# ==============================================================================
# corners.tcl   Slow and fast views for the stages after placement
# ==============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

define_corners ss ff

# Cell libraries before the SRAM, which is in ns and pF. The SRAM has only a
# typical view, so both corners read it and the SDC derates it.
foreach {corner suffix} {ss SS ff FF} {
  foreach vt {R L SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${suffix}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

set_thread_count $::env(NUM_CORES)

# Same exclusions as synthesis
set_dont_use {DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
