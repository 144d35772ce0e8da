# ==============================================================================
# idle_power.tcl   Power by instance at TT from a dumped window
# ==============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# No clock is defined, so that every pin, the clock pins behind a gate too,
# takes the activity that the dump gives it and not its clock's
set_load 0.010 [all_outputs]
source $::env(POWER_ACTIVITY)

# ------------------------------------------------------------------------------
# Instances and SRAM clock pins
# ------------------------------------------------------------------------------

set out [open $::env(POWER_OUT)/instances.tsv w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set origins [dict create]
foreach inst [get_cells *] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $out [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power] \t]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
close $out

set out [open $::env(POWER_OUT)/sram_clocks.tsv w]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"] {
  puts $out "[get_full_name $pin]\t[lindex [get_property $pin activity] 0]"
}
close $out

dict for {origin count} $origins {
  puts "idle power: $count input pins with activity from $origin"
}
report_power
