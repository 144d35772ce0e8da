# ==============================================================================
# cts.tcl   Clock trees, SRAM clock branch and timing repair
# ==============================================================================

read_db $::env(RESULTS_DIR)/4_place.odb
source flow/corners.tcl
read_sdc $::env(SDC_FILE)
source flow/sram_clock.tcl
source flow/input_hold.tcl
source flow/balance_gates.tcl
source flow/skew_plan.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

# Each SRAM is clocked through its own bank gate, and the gates' clock pins
# leave core_clk before the tree is built. Left on it, the tree builder puts
# them with the macros on a tree of their own and clocks the far pairs late.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  [$gate findITerm CLK] disconnect
  lappend sram_gates $gate
}
if {[llength $sram_gates] != 16} {
  error "cts: found [llength $sram_gates] SRAM bank gates, the band holds 16"
}

clock_tree_synthesis -max_skew 25

# ------------------------------------------------------------------------------
# SRAM branch
# ------------------------------------------------------------------------------

# Tapped from the core_clk pin ahead of the register tree and built as a tree
# of its own down to the bank gates in the channels. A bank gate adds about
# 100 ps at SS in the ICGx2 of the RTL wrapper, driving the macro's 25 fF, and
# about 45 ps as ICGx8DC. Buffers 60 um apart take another 40 ps off the
# branch, so that the pins still lead the lane input registers.
set core_clk_net [$block findNet core_clk]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set tap_x [expr {$pin_x / double($dbu)}]
set tap_y [expr {$pin_y / double($dbu) + 2.7}]

set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
set tap [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] sram_clock_tap]
[$tap findITerm A] connect $core_clk_net
[$tap findITerm Y] connect $sram_net
$tap setLocation [expr {round($tap_x * $dbu)}] [expr {round($tap_y * $dbu)}]
$tap setPlacementStatus PLACED
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_R]
foreach gate $sram_gates {
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $sram_net
}

clock_tree_synthesis -clk_nets sram_clock -max_skew 10 -distance_between_buffers 60 \
  -buf_list {BUFx12f_ASAP7_75t_R}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_sram_clock

# Extracted wires take 7 to 17 ps off the SS lead that placed wires give,
# and 4 to 11 ps off the FF lead, so the branch is built early. Where it
# comes out earlier still, a chain of buffers at the tap delays it until no
# SRAM pin leads the lane input registers by over 60 ps at either corner, as
# long as no lead falls below 25 ps. A BUFx12f takes the smallest step; in
# trial R22 one BUFx4f took 35 ps off the SS lead and 16 ps off the FF lead.
# Each ps of lead at FF is a ps of hold at the SRAM inputs, which need 50 ps.
set step  10.0
set trims 0
set last  ""
while {$trims < 16} {
  set least 1e9
  set most  -1e9
  dict for {corner values} [sram_clock_lead] {
    set least [expr {min($least, [lindex $values 1])}]
    set most  [expr {max($most, [lindex $values 2])}]
  }
  if {$last ne ""} { set step [expr {max(5.0, $last - $least)}] }
  if {$most <= 60.0 || $least - $step < 25.0} break
  set out_net [[$tap findITerm Y] getNet]
  insert_buffer -net [$out_net getName] -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list $tap_x $tap_y] \
    -buffer_name sram_clock_trim -net_name sram_clock_trim
  estimate_parasitics -placement
  set last $least
  incr trims
}
puts "sram clock trim: $trims buffers"
report_sram_clock

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------

# The tree builder balances a gated branch against the free registers only
# coarsely, and builds the hclk tree apart from core_clk. A branch that comes
# out early needs hold buffers on every path that it launches into later
# registers, across the domains too in shift mode.
#
# Only hclk is ever delayed at its pin. A later core_clk tree would take its
# delay out of the CSI inputs' hold in shift mode, whose budgets stay fixed.
#
# The configuration registers cross from hclk to core_clk at their shadow
# stage, which shift mode times on one edge. The two hclk stages before it
# are balanced to the shadow stage plus a lag instead, derived in the block
# specification, clock structure.
set config_lag [list [gate_of {u_config_sync.shadow_q*}] $::env(CONFIG_HCLK_LAG)]
balance_gates [lmap gate $sram_gates {$gate getName}] 4.0 BUFx4f_ASAP7_75t_R {hclk} \
  [dict create [gate_of {u_config_sync.committed_q*}] $config_lag [gate_of {u_config_sync.transmit_q*}] $config_lag]

# Write data registers after the SRAM pins, block specification, clock
# structure
delay_write_data $::env(WRITE_DATA_LAG) BUFx12f_ASAP7_75t_R BUFx4f_ASAP7_75t_R 4
report_sram_clock

# Scan order follows the finished tree, so that neighbours on a chain share
# as much of it as they can
source flow/restitch.tcl

# Branch, bank gates and balance buffers kept out of timing repair
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]] || [string match *_sram_clock [$inst getName]]
      || [string match *_balance* [$inst getName]] || [string match write_data_delay* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach gate $sram_gates {
  set_dont_touch [get_cells [$gate getName]]
}

detailed_placement

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets now count from the mean arrival of each clock's registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_corner_slack

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin 15
pad_csi_data $::env(CTS_HOLD_MARGIN) placement
repair_hold cts func $::env(CTS_HOLD_MARGIN)

# Case analysis holds scan_en constant in both modes, which hides its tree
# from the repair, so it is lifted while slews and loads are repaired
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_sram_clock
report_corner_slack
report_tns -max
report_tns -min
foreach corner {ss ff} {
  report_clock_skew -scenes $corner
}
report_design_area
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_cts_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end -scene ff > $::env(REPORTS_DIR)/5_cts_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/5_cts_paths.rpt

# ------------------------------------------------------------------------------
# Hold in shift mode
# ------------------------------------------------------------------------------

# In shift mode the scan chains and the crossings between core_clk and hclk
# are timed on one edge, and the two trees are not balanced against each
# other. Reading the shift constraints as a mode of their own drops the
# functional ones, so this comes last.
read_sdc -mode shift $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "shift mode"
report_corner_slack
repair_hold cts shift $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement
report_corner_slack

write_db $::env(RESULTS_DIR)/5_cts.odb
