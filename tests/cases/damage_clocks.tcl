# ==============================================================================
# damage_clocks.tcl   Damaged copies of a routed database for the clock check
# ==============================================================================

set source_db $::env(SOURCE_DB)
set case_dir  $::env(CASE_DIR)
file mkdir $case_dir

read_db [file normalize $source_db]
set db    [ord::get_db]
set block [ord::get_db_block]

# The kit's weakest buffer
set weak_buffer [$db findMaster HB1xp67_ASAP7_75t_R]

set cases [open $case_dir/cases.txt w]

proc write_case {name items} {
  global case_dir cases
  write_db $case_dir/$name.odb
  puts $cases "$name $items"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "damage: net [$net getName] has no driver"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  error "damage: [$inst getName] has no input"
}

# Cells of the clock trees are kept from repair, so the mark is lifted for
# the swap and put back after it. A refused swap only warns, so it is caught
# here to avoid writing an undamaged copy.
proc swap_master {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
  if {[[$inst getMaster] getName] ne [$master getName]} {
    error "damage: [$inst getName] can't take [$master getName]"
  }
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
if {[llength $srams] == 0} { error "damage: no SRAM found" }
set sram_clock [[lindex $srams 0] findITerm clk]
set sram_net   [$sram_clock getNet]

# ------------------------------------------------------------------------------
# SRAM branch buffer swapped to a weak cell
# ------------------------------------------------------------------------------

# The SRAM pin sits behind its bank's clock gate, so the buffer that drives
# the gate is swapped
set leaf [driver $sram_net]
if {[string match ICG* [[$leaf getMaster] getName]]} { set leaf [driver [[$leaf findITerm CLK] getNet]] }
set strong [$leaf getMaster]
swap_master $leaf $weak_buffer
write_case sram_weak_buffer sram_lead/ff
swap_master $leaf $strong

# ------------------------------------------------------------------------------
# SRAM clock pin moved to the root of its branch
# ------------------------------------------------------------------------------

# Walk up to the tap, the buffer whose input is the clock port's own net
set tap [driver $sram_net]
while {[llength [[input_net $tap] getBTerms]] == 0} {
  set tap [driver [input_net $tap]]
}
$sram_clock disconnect
$sram_clock connect [[$tap findITerm Y] getNet]
write_case sram_early sram_lead/ff
$sram_clock disconnect

# ------------------------------------------------------------------------------
# SRAM clock pin left open
# ------------------------------------------------------------------------------

write_case sram_open sram_lead/ff
$sram_clock connect $sram_net

# ------------------------------------------------------------------------------
# Register tree buffer swapped to a weak cell
# ------------------------------------------------------------------------------

# The clock buffer with the most loads
set busiest ""
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set buffer [driver $net]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $most} {
    set most $loads
    set busiest $buffer
  }
}
if {$busiest eq ""} { error "damage: no clock net found" }
set strong [$busiest getMaster]
swap_master $busiest $weak_buffer
write_case clock_buffer_weak "clock_slew/func/ss clock_slew/shift/ss"
swap_master $busiest $strong

# ------------------------------------------------------------------------------
# Scan enable of a flop and a clock gate, and every scan_mode load, left open
# ------------------------------------------------------------------------------

set scan_flop ""
set clock_gate ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$scan_flop eq "" && [string match SDF* $master]} { set scan_flop $inst }
  if {$clock_gate eq "" && [string match ICG* $master]} { set clock_gate $inst }
}
if {$scan_flop eq "" || $clock_gate eq ""} { error "damage: no scan flop or clock gate found" }
set open_pins [list [$scan_flop findITerm SE] [$clock_gate findITerm SE]]
lappend open_pins {*}[[[$block findBTerm scan_mode] getNet] getITerms]
set open_nets [lmap iterm $open_pins { $iterm getNet }]
foreach iterm $open_pins { $iterm disconnect }
write_case scan_pins_open "scan_en/flop/ss scan_en/flop/ff scan_en/gate/ss scan_en/gate/ff scan_mode/ss scan_mode/ff"
foreach iterm $open_pins net $open_nets { $iterm connect $net }

# ------------------------------------------------------------------------------
# Register clock pin left open
# ------------------------------------------------------------------------------

set register ""
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
if {$register eq ""} { error "damage: no register found" }
set register_clock [$register findITerm CLK]
$register_clock disconnect
write_case register_open registers

close $cases
