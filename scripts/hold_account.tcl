# ==============================================================================
# hold_account.tcl   Hold buffers of a database by endpoint group
# ==============================================================================

set db_file $::env(DB_FILE)
set out     $::env(HOLD_TABLE)

foreach path [list $db_file $::env(SDC_FUNC)] {
  if {![file readable $path]} {
    puts "FAIL     input  $path can't be read"
    exit 2
  }
}
read_db [file normalize $db_file]
source flow/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  expr {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $name] || [[$inst getMaster] isBlock]}
}

# Source of a net behind any buffers: a port name, or an instance and pin
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set input [[$inst findITerm A] getNet]
      return [source_of $input]
    }
    return [list pin $inst [[$iterm getMTerm] getName]]
  }
  return [list none]
}

# Register pins and ports that a net reaches, through buffers and up to six
# levels of other logic
proc ends_of {net depth} {
  global seen_net
  if {[info exists seen_net($net)]} { return {} }
  set seen_net($net) 1
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend ends [list pin $inst [[$iterm getMTerm] getName]]
      continue
    }
    set through [expr {[is_buffer $inst] ? $depth : $depth + 1}]
    if {$through > 6} {
      lappend ends [list deep $inst]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ends {*}[ends_of [$output getNet] $through]
      }
    }
  }
  return $ends
}

# Clock port that drives a register, through the tree and its gates
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} { return $clock_root_of($net) }
  set root ""
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input {CLK A} {
        set term [[$iterm getInst] findITerm $input]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
          set root [clock_root [$term getNet]]
          break
        }
      }
    }
  }
  set clock_root_of($net) $root
  return $root
}

proc domain_of {inst} {
  foreach pin {CLK clk} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} { return [clock_root [$term getNet]] }
  }
  return unclocked
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

proc group_of {inst} {
  global seen_net
  array unset seen_net
  set source [source_of [[$inst findITerm A] getNet]]
  set ends   [ends_of [[$inst findITerm Y] getNet] 0]

  if {[lindex $source 0] eq "port"} {
    set port [lindex $source 1]
    if {[string match csi_* $port]} { return "CSI inputs" }
    if {[string match scan_in* $port]} { return "scan_in ports" }
    if {[string match h* $port]} { return "AHB inputs" }
    return "other inputs"
  }
  set kinds {}
  foreach end $ends {
    lassign $end kind end_inst pin
    if {$kind eq "port"} {
      dict set kinds "outputs" 1
    } elseif {$kind eq "deep"} {
      dict set kinds "logic beyond six levels" 1
    } elseif {[[$end_inst getMaster] isBlock]} {
      dict set kinds "SRAM write pins" 1
    } elseif {$pin eq "SI"} {
      set from [lindex $source 1]
      if {[lindex $source 0] eq "pin" && [string match scan_lockup_* [$from getName]]} {
        dict set kinds "SI, after a lockup latch" 1
      } else {
        dict set kinds "SI, within a chain segment" 1
      }
    } elseif {[string match DLL* [[$end_inst getMaster] getName]]} {
      dict set kinds "lockup latch D" 1
    } else {
      dict set kinds "register to register, [domain_of $end_inst]" 1
    }
  }
  # A buffer on a net that several groups share counts in the first of them
  foreach name {"SRAM write pins" "SI, after a lockup latch" "SI, within a chain segment"
                "lockup latch D" "outputs"} {
    if {[dict exists $kinds $name]} { return $name }
  }
  set names [lsort [dict keys $kinds]]
  if {[llength $names] == 0} { return "no load" }
  return [lindex $names 0]
}

set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^(hold|csi_hold)} [$inst getName]]} { lappend buffers $inst }
}

set names {}
set count {}
set area  {}
foreach inst $buffers {
  set group [group_of $inst]
  set master [$inst getMaster]
  dict lappend names $group [$inst getName]
  dict incr count $group
  if {![dict exists $area $group]} { dict set area $group 0.0 }
  dict set area $group [expr {[dict get $area $group] + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

# ------------------------------------------------------------------------------
# Leakage at SS
# ------------------------------------------------------------------------------

proc leakage_of {names} {
  with_output_to_variable text {report_power -instances [get_cells $names] -scene ss -digits 6 -format json}
  set total 0.0
  set found 0
  foreach {match value} [regexp -all -inline {"leakage":\s*([-0-9.eE+]+)} $text] {
    set total [expr {$total + $value}]
    incr found
  }
  if {$found != [llength $names]} { error "hold_account: leakage of $found of [llength $names] cells" }
  return $total
}

set file [open $out w]
puts $file [format "%-44s %7s %10s %12s" group buffers "area um2" "leakage nW"]
set all_count 0
set all_area  0.0
set all_leak  0.0
set listed {"SI, within a chain segment" "SI, after a lockup latch" "lockup latch D" "scan_in ports"
            "CSI inputs" "SRAM write pins" "register to register, core_clk"
            "register to register, hclk" "AHB inputs" "other inputs" "outputs"}
foreach group [concat $listed [lsort [dict keys $names]]] {
  if {[info exists done($group)]} continue
  set done($group) 1
  if {![dict exists $names $group]} {
    puts $file [format "%-44s %7d %10.2f %12.1f" $group 0 0.0 0.0]
    continue
  }
  set leakage [expr {[leakage_of [dict get $names $group]] * 1e9}]
  puts $file [format "%-44s %7d %10.2f %12.1f" $group [dict get $count $group] [dict get $area $group] $leakage]
  incr all_count [dict get $count $group]
  set all_area [expr {$all_area + [dict get $area $group]}]
  set all_leak [expr {$all_leak + $leakage}]
}
puts $file [format "%-44s %7d %10.2f %12.1f" total $all_count $all_area $all_leak]
close $file

set file [open $out.names w]
dict for {group list} $names { puts $file [list $group $list] }
close $file
puts "hold_account: [llength $buffers] buffers of $db_file in $out"

# ------------------------------------------------------------------------------
# Bounds
# ------------------------------------------------------------------------------

proc group_count {group} {
  if {[dict exists $::count $group]} { return [dict get $::count $group] }
  return 0
}

set bounds [list total $all_count $::env(HOLD_MAX_TOTAL) \
                 "SRAM write pins" [group_count "SRAM write pins"] $::env(HOLD_MAX_SRAM) \
                 "register to register, core_clk" [group_count "register to register, core_clk"] $::env(HOLD_MAX_CORE)]
set failures 0
foreach {group found bound} $bounds {
  if {![string is integer -strict $bound]} {
    puts "FAIL  bound  $group: no bound given"
    incr failures
  } elseif {$found > $bound} {
    puts "FAIL  bound  $group: $found hold buffers, bound $bound"
    incr failures
  } else {
    puts "PASS  bound  $group: $found hold buffers, bound $bound"
  }
}
if {$failures} { exit 1 }
