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

# The write data registers get a branch of their own, block specification,
# clock structure
split_write_data BUFx12f_ASAP7_75t_R

# The tree builder would copy the branch's root buffer for a far cluster of
# its registers, and the delay ahead of the root would then reach only part
# of the branch (R38: two halves 45 ps apart at FF)
clock_tree_synthesis -max_skew 25 -no_gate_clones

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

# Extracted wires have taken 6 to 17 ps off the SS lead that placed wires
# give, and 4 to 11 ps off the FF lead, so the branch is built early. Where
# it comes out earlier still, buffers at the tap delay it until no SRAM pin
# leads the lane input registers by over 56 ps at either corner, which
# extraction has mostly brought to 49 ps or less (the ECO stage resizes the
# trim where it has not), as long as no lead falls below 15 ps, which
# extraction leaves at 4 ps or more. Each ps of lead at FF is a ps of
# hold at the SRAM address and control pins, whose registers cannot launch
# later (their D pins keep 20 to 40 ps of hold, R39), so each trim is the
# cell of the list that meets the aim with the most lead left at FF: one
# step of a BUFx12f takes about 20 ps off the SS lead and 11 ps off the FF
# lead, and one of a BUFx4f 35 and 16 (trial R22). A trim whose output slew
# at SS exceeds 45 ps is not taken, which keeps the branch within the clock
# slew limit at TT.
proc lead_span {} {
  set least 1e9
  set most  -1e9
  dict for {corner values} [sram_clock_lead] {
    set least [expr {min($least, [lindex $values 1])}]
    set most  [expr {max($most, [lindex $values 2])}]
  }
  list $least $most
}

# The trim next to the tap, which the latest insert_buffer put there
proc first_trim {tap} {
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getInst] }
  }
  error "cts: the SRAM clock tap drives nothing"
}

proc remove_first_trim {tap} {
  set trim  [first_trim $tap]
  set above [[$tap findITerm Y] getNet]
  set below [[$trim findITerm Y] getNet]
  [$tap findITerm Y] disconnect
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $above
  [$tap findITerm Y] connect $below
  estimate_parasitics -placement
}

proc insert_trim {tap cell x y} {
  insert_buffer -net [[[$tap findITerm Y] getNet] getName] -buffer_cell $cell \
    -location [list $x $y] -buffer_name sram_clock_trim -net_name sram_clock_trim
  estimate_parasitics -placement
}

set trim_cells [lmap size {12f 8 6f 4f} {string cat BUFx $size _ASAP7_75t_R}]
set trims 0
while {$trims < 4} {
  lassign [lead_span] least most
  if {$most <= 56.0} break
  set trials {}
  foreach cell $trim_cells {
    insert_trim $tap $cell $tap_x $tap_y
    set slew 0.0
    foreach edge {rise fall} {
      set value [get_property [get_pins [[first_trim $tap] getName]/Y] slew_max_$edge]
      if {$value ne "" && $value > $slew} { set slew $value }
    }
    lappend trials $cell {*}[lead_span] $slew
    remove_first_trim $tap
  }
  puts "sram clock trim [expr {$trims + 1}]: trials (cell, least and most lead, slew) $trials"
  set best ""
  foreach {cell trial_least trial_most slew} $trials {
    if {$trial_least < 15.0 || $slew > 45.0} continue
    if {$best eq ""} {
      set best [list $cell $trial_least $trial_most]
      continue
    }
    lassign $best - best_least best_most
    if {$best_most <= 56.0 ? ($trial_most <= 56.0 && $trial_least > $best_least) : $trial_most < $best_most} {
      set best [list $cell $trial_least $trial_most]
    }
  }
  if {$best eq ""} break
  insert_trim $tap [lindex $best 0] $tap_x $tap_y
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
# The transmit stage lags the shadow stage by at least the plan's figure, the
# committed stage, which launches into it, lags it by at least the stage lag,
# and the staging branch, which launches into the committed stage, lags that
# by as much again. A stage ahead of a gate is the buffer of the list that
# comes closest, since one size adds about 12 ps at FF and each lag is a
# floor.
set transmit_gate  [gate_of {u_config_sync.transmit_q*}]
set committed_gate [gate_of {u_config_sync.committed_q*}]
set config_lags [dict create \
  $transmit_gate [list [gate_of {u_config_sync.shadow_q*}] $::env(CONFIG_HCLK_LAG) least] \
  $committed_gate [list $transmit_gate $::env(CONFIG_STAGE_LAG) least] \
  [gate_of {u_regs.mask_q*}] [list $committed_gate $::env(CONFIG_STAGE_LAG) least]]
set stage_cells [lmap size {2 3 4f 6f 8 12f} {string cat BUFx $size _ASAP7_75t_R}]
balance_gates [lmap gate $sram_gates {$gate getName}] 4.0 BUFx4f_ASAP7_75t_R {hclk} $config_lags $stage_cells

# Write data registers after the SRAM pins, block specification, clock
# structure
delay_write_data $::env(WRITE_DATA_LAG) $stage_cells
report_sram_clock

# Scan order follows the finished tree, so that neighbours on a chain share
# as much of it as they can
source flow/restitch.tcl

# Branch, bank gates and balance buffers kept out of timing repair
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]] || [string match *_sram_clock [$inst getName]]
      || [string match *_balance* [$inst getName]] || [string match write_data_* [$inst getName]]} {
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
