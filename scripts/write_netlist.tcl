# ==============================================================================
# write_netlist.tcl   Verilog netlist of a placed or routed DEF
# ==============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def [file normalize $::env(DEF_FILE)]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Physical cells
# ------------------------------------------------------------------------------

# Taps, end caps and fill have no logic view, so they stay out of the netlist
set removed 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "netlist   $removed physical cells left out"

# Verilog keeps nets and instances in one name space, so a net named like an
# instance takes a suffix
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

write_verilog [file normalize $::env(NETLIST)]

# ------------------------------------------------------------------------------
# Copy without scan outputs
# ------------------------------------------------------------------------------

# The reference ties scan_out low, so the equivalence check compares a copy
# without the chain ends. The netlist writer keeps the ports that it read from
# the DEF, so they are taken off in the text.
if {[info exists ::env(NETLIST_NO_SCAN_OUT)]} {
  set file [open [file normalize $::env(NETLIST)]]
  set text [read $file]
  close $file

  set header_edits [regsub {,(\s*)scan_out(\s*[,)])} $text {\2} text]
  set declarations [regsub {\n\s*output \[15:0\] scan_out;} $text {} text]
  set connections  [regsub -all {\(scan_out\[[0-9]+\]\)} $text {()} text]
  if {$header_edits != 1 || $declarations != 1 || $connections != 16 || [string match *scan_out* $text]} {
    error "netlist: scan_out is not where it was expected ($header_edits, $declarations, $connections)"
  }

  set file [open [file normalize $::env(NETLIST_NO_SCAN_OUT)] w]
  puts -nonewline $file $text
  close $file
}
