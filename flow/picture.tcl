# ==============================================================================
# picture.tcl   Layout picture of the placed design
# ==============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def [file normalize $::env(PICTURE_DEF)]

# The batch session has no display controls, so the supply wires and pins,
# which would cover the cells at this scale, are dropped from this copy
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}

save_image -width 1600 [file normalize $::env(PICTURE)]
