# ==============================================================================
# scan.tcl   Swap of every DFFHQN for its SDFH scan twin
# ==============================================================================

read_db $::env(RESULTS_DIR)/1_floorplan.odb
source flow/libraries.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# SDFH stores !(SE ? SI : D) on QN, as DFFHQN stores !D, so the function is
# unchanged while scan_en is low. The asynchronous reset flops of the reset
# synchronizers have no scan twin and stay off the chains.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the netlist has no net scan_en"
}

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> size vt]} {
    if {[string match DFF* $master]} { incr skipped }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $term] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan      $swapped flops swapped to SDFH, $skipped other flops left as they are"

# Chains are stitched by location after global placement; until then SI is open
write_db $::env(RESULTS_DIR)/2_scan.odb
