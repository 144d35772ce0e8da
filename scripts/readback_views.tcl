# ==============================================================================
# readback_views.tcl   Read-back of the hand-off LEF and Liberty views
# ==============================================================================

set step     $::env(READBACK_STEP)
set work     $::env(READBACK_DIR)
set platform $::env(PLATFORM_DIR)
set design   genzano_dve
source scripts/verdicts.tcl

proc listed {names} {
  if {![llength $names]} { return none }
  shown $names
}

# Agreement in ps between a view and the block's own timing. The model is a
# table of a few slews and loads, so it interpolates where the block does not.
set tolerance 3.0

proc read_corner_libraries {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set suffix  [string toupper $corner]
  foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${suffix}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${suffix}_nldm_211120.lib.gz
  }
}

# Port group of the timing comparison, or "" for ports left out of it
proc timing_group {name} {
  if {[string match csi_* $name]} { return csi }
  if {[string match res_* $name]} { return result }
  if {$name eq "irq" || ([string match h* $name] && $name ni {hclk hresetn})} { return ahb }
  return ""
}

# Worst of the path ends that a query gives, one for each path group
proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  return $worst
}

# Times at a port against the edge at the clock pin, in ps. An input gives
# the latest arrival that meets setup and the earliest that meets hold, an
# output its latest and earliest arrival.
proc port_times {port} {
  set times {}
  if {[get_property $port direction] eq "input"} {
    foreach {delay key sign} {max setup 1 min hold -1} {
      set end [worst_end [find_timing_paths -from $port -path_delay $delay]]
      if {$end eq ""} continue
      set arrival [get_property [lindex [get_property $end points] 0] arrival]
      dict set times $key [expr {$arrival + $sign * [get_property $end slack]}]
      dict set times ${key}_slack [get_property $end slack]
    }
  } else {
    foreach {delay key} {max late min early} {
      set end [worst_end [find_timing_paths -to $port -path_delay $delay]]
      if {$end eq ""} continue
      dict set times $key [get_property $end arrival]
      dict set times ${key}_slack [get_property $end slack]
    }
  }
  return $times
}

proc group_times {} {
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[timing_group $name] eq ""} continue
    dict set figures $name [port_times $port]
  }
  return $figures
}

proc write_figures {path figures} {
  set file [open $path w]
  puts $file $figures
  close $file
}

proc read_figures {path} {
  if {![file readable $path]} { error "readback: $path is missing, run the block step first" }
  set file [open $path]
  set figures [read $file]
  close $file
  return $figures
}

# Power sources of the sign-off configuration, as a dict of net to points
# {layer x y}. Only the sources arrays of the [power] table are read, and a
# line in them that holds anything but points stops the read-back.
proc feed_points {path} {
  if {![file readable $path]} { error "readback: $path is missing" }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set table ""
  set net ""
  set points {}
  set number 0
  foreach line $lines {
    incr number
    set text [string trim [regsub {#.*$} $line ""]]
    if {$net eq ""} {
      if {[regexp {^\[\[?\s*([A-Za-z0-9_.-]+)\s*\]\]?$} $text -> table]} continue
      if {$table ne "power" || ![string match sources* $text]} continue
      if {![regexp {^sources\.(\w+)\s*=\s*\[(.*)$} $text -> net text]} {
        error "readback: $path line $number not parsed: $line"
      }
      dict set points $net {}
    }
    while {[regexp {^\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]\s*,?\s*(.*)$} $text -> layer x y text]} {
      dict lappend points $net [list $layer $x $y]
    }
    if {$text eq "]"} {
      set net ""
    } elseif {$text ne ""} {
      error "readback: $path line $number not parsed: $line"
    }
  }
  if {$net ne ""} { error "readback: $path ends inside sources.$net" }
  if {![dict size $points]} { error "readback: no power sources in $path" }
  return $points
}

proc shape_area {shapes} {
  set area 0.0
  foreach rect [odb::getRectangles $shapes] {
    set area [expr {$area + double([$rect xMax] - [$rect xMin]) * ([$rect yMax] - [$rect yMin])}]
  }
  return $area
}

proc shape_union {boxes} {
  set sets {}
  foreach box $boxes { lappend sets [odb::newSetFromRect {*}$box] }
  if {![llength $sets]} { return [odb::newSetFromRect 0 0 0 0] }
  odb::orSets $sets
}

# Load at each input in fF, as {least largest wire pins}: the port net's
# wire and the cell input pins on it. The timer sums the pins for each edge,
# and the smaller and the larger sum are kept.
proc input_loads {} {
  set scene [sta::cmd_scene]
  set loads {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set net  [get_nets -of_objects $port]
    if {[llength $net] != 1} { error "readback: input $name is on [llength $net] nets" }
    set pins [get_pins -of_objects $net -filter "direction == input"]
    foreach pin $pins {
      if {[$pin liberty_port] eq "NULL"} { error "readback: [get_full_name $pin] has no Liberty port" }
    }
    set figures {}
    foreach bound {min max} {
      lappend figures [expr {1e15 * ([$net wire_capacitance $scene $bound] + [$net pin_capacitance $scene $bound])}]
    }
    dict set loads $name [list {*}$figures [expr {1e15 * [$net wire_capacitance $scene max]}] [llength $pins]]
  }
  return $loads
}

# Rows of a pulse width or period report, as {pin figures...}. The timer's
# notes can land in the report when it times the design for it. Any other
# line that is neither a heading nor a row stops the read-back.
proc check_rows {path kind} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set number  {-?[0-9]+(?:\.[0-9]+)?}
  set heading {^\s*(-*|Required\s+Actual|Min|Pin\s+Width\s+Width\s+Slack|Pin\s+Period\s+Period\s+Slack)\s*$}
  set rows {}
  foreach line $lines {
    if {[regexp $heading $line] || [regexp {^\[INFO [A-Z]+-[0-9]+\] } $line]} continue
    if {$kind eq "pulse" &&
        [regexp "^(\\S+) \\((high|low)\\)\\s+($number)\\s+($number)\\s+($number) \\((MET|VIOLATED)\\)$" $line \
           -> pin sense required actual slack]} {
      lappend rows [list $pin $sense $required $actual $slack]
    } elseif {$kind eq "period" &&
              [regexp "^(\\S+)\\s+($number)\\s+($number)\\s+($number) \\((MET|VIOLATED)\\)$" $line \
                 -> pin period least slack]} {
      lappend rows [list $pin $period $least $slack]
    } else {
      error "readback: $path, line not parsed: $line"
    }
  }
  if {![llength $rows]} { error "readback: no $kind checks in $path" }
  return $rows
}

proc pin_clocks {name} {
  set pin [get_pins $name]
  if {[llength $pin] != 1} { error "readback: pin $name of a check not found" }
  set clocks {}
  foreach clock [get_property $pin clocks] { lappend clocks [get_full_name $clock] }
  return $clocks
}

# Worst setup slack in ps of the paths that a clock launches and captures
# between its own registers, SRAMs and clock gates, and the path's endpoint.
# Each endpoint gives its worst path, so one path more than there are
# outputs always reaches an endpoint inside the block.
proc internal_setup {clock} {
  set ends [find_timing_paths -from [all_registers -clock $clock -clock_pins] -to [get_clocks $clock] \
              -path_delay max -group_path_count [expr {[llength [all_outputs]] + 1}] -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[llength [get_ports -quiet $endpoint]]} continue
    return [list [get_property $end slack] $endpoint]
  }
  error "readback: no path of $clock ends inside the block"
}

proc define_period {clock port period} {
  create_clock -name $clock -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports $port]
  set_propagated_clock [get_clocks $clock]
}

# Least period at which the clock's internal paths meet setup, found by
# timing the block again at each trial period, since half-cycle paths and
# latches do not follow the period one for one
proc least_period {clock port} {
  set period [get_property [get_clocks $clock] period]
  lassign [internal_setup $clock] slack endpoint
  if {$slack < 0} { error "readback: $clock fails setup at its own period, $slack ps" }
  set pass $period
  set pass_slack $slack
  set pass_end $endpoint
  set fail ""
  set previous ""
  for {set trial 0} {$trial < 40 && $pass_slack >= 0.01} {incr trial} {
    if {$fail ne "" && $pass - $fail < 0.01} break
    if {$previous ne "" && [lindex $previous 1] != $slack} {
      lassign $previous last last_slack
      set next [expr {$period - $slack * ($period - $last) / ($slack - $last_slack)}]
    } else {
      set next [expr {$period - $slack}]
    }
    if {$fail ne "" && ($next <= $fail || $next >= $pass)} { set next [expr {($fail + $pass) / 2.0}] }
    set previous [list $period $slack]
    set period $next
    define_period $clock $port $period
    lassign [internal_setup $clock] slack endpoint
    if {$slack >= 0} {
      set pass $period
      set pass_slack $slack
      set pass_end $endpoint
    } else {
      set fail $period
    }
  }
  if {$pass_slack >= 0.01 && ($fail eq "" || $pass - $fail >= 0.01)} {
    error "readback: least period of $clock not found in 40 trials"
  }
  return [list $pass $pass_slack $pass_end]
}

# Minimum period and minimum pulse widths that a Liberty view gives at one
# clock pin, read from the text, since the loaded model has no query for them
proc view_clock_limits {path pin} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { error "readback: no pin $pin in $path" }
  set depth 0
  set end [string length $text]
  for {set i [string first "\{" $text $start]} {$i < $end} {incr i} {
    set char [string index $text $i]
    if {$char eq "\{"} { incr depth }
    if {$char eq "\}"} {
      incr depth -1
      if {!$depth} break
    }
  }
  set limits {}
  foreach group [lrange [split [string map {"timing()" \x01} [string range $text $start $i]] \x01] 1 end] {
    if {![regexp {timing_type\s*:\s*(\w+)\s*;} $group -> type]} continue
    if {$type ni {minimum_period min_pulse_width}} continue
    foreach sense {rise fall} {
      set pattern {_constraint\([^)]*\)\s*\{\s*values\(([^)]*)\)}
      if {![regexp $sense$pattern $group -> values]} {
        error "readback: $pin $type in $path has no $sense values"
      }
      dict set limits $type $sense [regexp -all -inline {\-?[0-9]+(?:\.[0-9]+)?(?:[eE]-?[0-9]+)?} $values]
    }
  }
  return $limits
}

# Plain capacitance of every input pin, from the Liberty text, since the
# timer reads the rise and fall figures only
proc plain_capacitance {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set figures {}
  foreach {match name value} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;[^{}]*?\scapacitance : ([0-9.eE+-]+);} $text] {
    dict set figures $name $value
  }
  return $figures
}

proc span {values} {
  set sorted [lsort -real $values]
  if {[lindex $sorted 0] == [lindex $sorted end]} { return [format "%.2f" [lindex $sorted 0]] }
  format "%.2f to %.2f" [lindex $sorted 0] [lindex $sorted end]
}

# ------------------------------------------------------------------------------
# Block: outline, pins and own timing at one corner
# ------------------------------------------------------------------------------

if {$step eq "block"} {
  set corner $::env(READBACK_CORNER)
  read_db $::env(DB_FILE)
  read_corner_libraries $corner
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  set_thread_count $::env(NUM_CORES)

  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]

  # The reentrant corner is the one vertex of the outline inside its box
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set corners {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} { lappend corners $point }
  }
  if {[llength $corners] != 1} { error "readback: the outline has [llength $corners] reentrant corners" }
  lassign [lindex $corners 0] notch_x notch_y
  set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]

  set band_x [$die xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set band_x [expr {min($band_x, [[$inst getBBox] xMin])}] }
  }

  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$bterm getName] [list [$bterm getIoType] $shapes]
  }

  write_figures $work/block_$corner.txt [dict create dbu $dbu \
    die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] notch $notch band_x $band_x \
    pins $pins times [group_times]]
  puts "readback: block figures at $corner in $work/block_$corner.txt"
  exit 0
}

# ------------------------------------------------------------------------------
# Block with the view's own parasitics: load at each input
# ------------------------------------------------------------------------------

if {$step eq "loads"} {
  set corner $::env(READBACK_CORNER)
  read_db $::env(DB_FILE)
  read_corner_libraries $corner
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_spef $::env(SPEF_FILE)
  write_figures $work/loads_$corner.txt [dict create spef $::env(SPEF_FILE) loads [input_loads]]
  puts "readback: input loads at $corner in $work/loads_$corner.txt"
  exit 0
}

# ------------------------------------------------------------------------------
# Block with the sign-off parasitics: clock limits
# ------------------------------------------------------------------------------

if {$step eq "clocks"} {
  set corner $::env(READBACK_CORNER)
  read_db $::env(DB_FILE)
  read_corner_libraries $corner
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  set_thread_count $::env(NUM_CORES)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]

  set clocks {}
  foreach clock [all_clocks] {
    set period   [get_property $clock period]
    set waveform [$clock waveform]
    set high     [expr {$period * ([lindex $waveform 1] - [lindex $waveform 0]) / [$clock period]}]
    dict set clocks [get_full_name $clock] [dict create period $period high $high sink_period {0 none} period_sinks 0]
  }

  # Pulse width checks of every clock sink, under the sink's own clock. The
  # width that the pin must get is the clock's own pulse less the worst slack.
  report_check_types -min_pulse_width -max_count 1000000 -no_line_splits > $work/pulse_$corner.rpt
  set sinks {}
  foreach row [check_rows $work/pulse_$corner.rpt pulse] {
    lassign $row pin sense required actual slack
    foreach clock [pin_clocks $pin] {
      dict set sinks $clock $pin 1
      dict update clocks $clock figures {
        set width [dict get $figures high]
        if {$sense eq "low"} { set width [expr {[dict get $figures period] - $width}] }
        set at_pin [expr {$width - $slack}]
        if {![dict exists $figures pin_$sense] || $at_pin > [lindex [dict get $figures pin_$sense] 0]} {
          dict set figures pin_$sense [list $at_pin $pin $required $actual $slack]
        }
        if {![dict exists $figures sink_$sense] || $required > [lindex [dict get $figures sink_$sense] 0]} {
          dict set figures sink_$sense [list $required $pin]
        }
      }
    }
  }

  # Least period that a sink asks for, such as the SRAM's
  report_check_types -min_period -max_count 1000000 -no_line_splits > $work/period_$corner.rpt
  foreach row [check_rows $work/period_$corner.rpt period] {
    lassign $row pin period least slack
    foreach clock [pin_clocks $pin] {
      dict with clocks $clock { incr period_sinks }
      if {$least > [lindex [dict get $clocks $clock sink_period] 0]} { dict set clocks $clock sink_period [list $least $pin] }
    }
  }

  # Least period from setup, last, since it defines the clocks anew
  dict for {clock figures} $clocks {
    if {![dict exists $sinks $clock]} { error "readback: $clock has no pulse width check at any sink" }
    set gates 0
    foreach pin [dict keys [dict get $sinks $clock]] {
      if {[string match ICG* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} { incr gates }
    }
    dict set clocks $clock pulse_sinks [list [dict size [dict get $sinks $clock]] $gates]
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    dict set clocks $clock setup_period [least_period $clock $port]
  }

  write_figures $work/clocks_$corner.txt [dict create spef $::env(SPEF_FILE) clocks $clocks loads [input_loads]]
  puts "readback: clock limits at $corner in $work/clocks_$corner.txt"
  exit 0
}

# ------------------------------------------------------------------------------
# Abstract: pins, feed points and obstructions
# ------------------------------------------------------------------------------

if {$step eq "abstract"} {
  set items {lef/size lef/ports lef/feeds pins/match pins/notch pins/csi_order pins/left pins/bottom
             obs/notch obs/body obs/layers obs/pins}
  set facts [read_figures $work/block_ss.txt]
  set dbu   [dict get $facts dbu]
  lassign [dict get $facts die] die_x0 die_y0 die_x1 die_y1
  lassign [dict get $facts notch] notch_x notch_y
  set band_x [dict get $facts band_x]
  set pins   [dict get $facts pins]

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(LEF_FILE)
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} { set master $found }
  }
  if {$master eq ""} { error "readback: no macro $design in $::env(LEF_FILE)" }
  set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  if {$lef_dbu != $dbu} { error "readback: LEF in $lef_dbu units a micron, database in $dbu" }

  # Size and origin
  set size [list [$master getWidth] [$master getHeight]]
  lassign [$master getOrigin] origin_x origin_y
  judge lef/size [expr {$size eq [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]] &&
                        $origin_x == 0 && $origin_y == 0 && [$master getType] eq "BLOCK"}] \
    [format "SIZE %.3f by %.3f um, class %s, the bounding box of the outline" \
      [expr {[lindex $size 0] / double($dbu)}] [expr {[lindex $size 1] / double($dbu)}] [$master getType]]

  # Pins against the database's ports
  set lef_pins {}
  set power {}
  set supply_shapes {}
  set pin_boxes {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend pin_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend power [$mterm getName]
      dict set supply_shapes [$mterm getName] $shapes
      continue
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] $shapes]
  }
  set missing {}
  set extra {}
  set differ {}
  dict for {name pin} $pins {
    if {![dict exists $lef_pins $name]} {
      lappend missing $name
    } elseif {[lindex [dict get $lef_pins $name] 0] ne [lindex $pin 0]} {
      lappend differ "$name direction"
    } elseif {[lsort [lindex [dict get $lef_pins $name] 1]] ne [lsort [lindex $pin 1]]} {
      lappend differ $name
    }
  }
  dict for {name pin} $lef_pins {
    if {![dict exists $pins $name]} { lappend extra $name }
  }
  judge lef/ports [expr {![llength $missing] && ![llength $extra] && [lsort $power] eq {VDD VSS}}] \
    "[dict size $lef_pins] signal pins for [dict size $pins] ports, supplies [lsort $power]; missing [listed $missing], extra [listed $extra]"
  judge pins/match [expr {![llength $differ] && ![llength $missing]}] \
    "[expr {[dict size $pins] - [llength $differ] - [llength $missing]}] pins equal to the database's; differ [listed $differ]"

  # Every feed point of sign-off's IR analysis on an M9 pin of its own net,
  # since a parent that connects to pins only would miss any other
  set toml signoff/genzano_dve_design.toml
  if {[info exists ::env(FEED_TOML)]} { set toml $::env(FEED_TOML) }
  set feeds  [feed_points $toml]
  set off    {}
  set text   {}
  dict for {net points} $feeds {
    set straps {}
    if {[dict exists $supply_shapes $net]} {
      foreach shape [dict get $supply_shapes $net] {
        if {[lindex $shape 0] eq "M9"} { lappend straps [lrange $shape 1 4] }
      }
    }
    set on 0
    foreach point $points {
      lassign $point layer x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set hit 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$layer eq "M9" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        incr on
      } else {
        lappend off [format "%s %s %.3f %.3f" $net $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    set count [expr {[dict exists $supply_shapes $net] ? [llength [dict get $supply_shapes $net]] : 0}]
    lappend text "$net $on of [llength $points] on its $count pin shapes"
  }
  judge lef/feeds [expr {![llength $off] && [lsort [dict keys $feeds]] eq [lsort $power]}] \
    "feed points of $toml: [join $text {, }]; off [listed $off]"

  # Each signal pin is one rectangle on the layer of its edge, touching that
  # edge from inside the outline
  set notch_pins {}
  set left_pins {}
  set bottom_pins {}
  set csi_centres {}
  dict for {name pin} $lef_pins {
    set shapes [lindex $pin 1]
    if {[llength $shapes] != 1} {
      lappend bottom_pins "$name has [llength $shapes] shapes"
      continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {[string match csi_* $name]} {
      if {$layer ne "M4" || $x1 != $notch_x || $x0 >= $notch_x || $y0 < $notch_y || $y1 > $die_y1} {
        lappend notch_pins "$name $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]"
      }
      lappend csi_centres [list $name [expr {($y0 + $y1) / 2.0}]]
    } elseif {[string match res_* $name] || $name eq "irq"} {
      if {$layer ne "M4" || $x0 != $die_x0 || $y0 < $die_y0 || $y1 > $die_y1} {
        lappend left_pins "$name $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]"
      }
    } else {
      if {$layer ne "M5" || $y0 != $die_y0 || $x1 > $band_x} {
        lappend bottom_pins "$name $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]"
      }
    }
  }
  set csi_count [llength $csi_centres]
  judge pins/notch [expr {$csi_count == 132 && ![llength $notch_pins]}] \
    [format "%d CSI pins on M4 against x %.3f um, y %.3f to %.3f um; off %s" \
      $csi_count [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}] \
      [expr {$die_y1 / double($dbu)}] [listed $notch_pins]]

  # The estimator's bit order from the reentrant corner up, 0.48 um apart
  set expected {}
  for {set bit 0} {$bit < 128} {incr bit} { lappend expected "csi_tdata\[$bit\]" }
  lappend expected csi_tvalid csi_tlast csi_tuser csi_tready
  set ordered [lsort -real -index 1 $csi_centres]
  set order_errors {}
  set pitch_errors {}
  for {set i 0} {$i < [llength $ordered]} {incr i} {
    lassign [lindex $ordered $i] name centre
    if {$name ne [lindex $expected $i]} { lappend order_errors "$name at place $i" }
    if {$i > 0} {
      set step_um [expr {($centre - [lindex $ordered $i-1 1]) / double($dbu)}]
      if {abs($step_um - 0.48) > 0.0005} { lappend pitch_errors [format "%s %.3f um" $name $step_um] }
    }
  }
  set first [expr {[llength $ordered] ? ([lindex $ordered 0 1] - $notch_y) / double($dbu) : -1}]
  judge pins/csi_order [expr {[llength $ordered] == 132 && ![llength $order_errors] && ![llength $pitch_errors] && $first > 0}] \
    [format "first centre %.3f um above the corner, pitch 0.48 um; out of order %s, off pitch %s" \
      $first [listed $order_errors] [listed $pitch_errors]]
  judge pins/left [expr {![llength $left_pins]}] "res_* and irq on M4 at x 0; off [listed $left_pins]"
  judge pins/bottom [expr {![llength $bottom_pins]}] \
    [format "other pins on M5 at y 0, left of the SRAM band at x %.3f um; off %s" \
      [expr {$band_x / double($dbu)}] [listed $bottom_pins]]

  # No obstruction may overlap the notch. Shapes that end on its edges are
  # counted by layer for the integration notes.
  set inside {}
  set layers {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr layers $layer 0
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      lappend inside [format "%s %.3f %.3f %.3f %.3f" $layer [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    if {([$box xMax] == $notch_x && [$box yMax] > $notch_y) || ([$box yMax] == $notch_y && [$box xMax] > $notch_x)} {
      dict incr layers $layer
    }
  }
  judge obs/notch [expr {![llength $inside]}] \
    [format "notch x %.3f to %.3f, y %.3f to %.3f um; %d obstructions in it %s" \
      [expr {$notch_x / double($dbu)}] [expr {$die_x1 / double($dbu)}] [expr {$notch_y / double($dbu)}] \
      [expr {$die_y1 / double($dbu)}] [llength $inside] [shown $inside 2]]

  # The body is obstructed on M1 to M9 wherever no pin lies, so that a
  # parent routes no wire over it. Nothing is obstructed above M9, where the
  # SoC grid lands on the supply pins.
  set tech   [[ord::get_db] getTech]
  set top    [[$tech findLayer M9] getRoutingLevel]
  set body   [odb::orSet [odb::newSetFromRect $die_x0 $die_y0 $die_x1 $notch_y] \
                         [odb::newSetFromRect $die_x0 $notch_y $notch_x $die_y1]]
  set body_area [shape_area $body]
  set obstructed {}
  foreach box [$master getObstructions] {
    dict lappend obstructed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set coverage {}
  set open {}
  set above {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {[$layer getRoutingLevel] > $top} {
      if {[dict exists $obstructed $name]} { lappend above $name }
      continue
    }
    set boxes {}
    set pins  {}
    if {[dict exists $obstructed $name]} { set boxes [dict get $obstructed $name] }
    if {[dict exists $pin_boxes $name]} { set pins [dict get $pin_boxes $name] }
    set shapes [shape_union $boxes]
    lappend coverage [format "%s %.1f%%" $name [expr {100.0 * [shape_area [odb::andSet $body $shapes]] / $body_area}]]
    set gaps [shape_area [odb::subtractSet [odb::subtractSet $body $shapes] [shape_union $pins]]]
    if {$gaps > 0} { lappend open [format "%s %.1f um2" $name [expr {$gaps / double($dbu) / $dbu}]] }
  }
  judge obs/body [expr {![llength $open] && ![llength $above]}] \
    "body obstructed [join $coverage {, }]; open outside the pins [listed $open]; obstructed above M9 [listed $above]"

  set text {}
  dict for {layer count} $layers { lappend text "$layer $count" }
  inform obs/layers "obstruction layers, with the shapes ending on the notch edges: [join $text {, }]"

  # Pins under an obstruction of their own layer, which a parent's router
  # may or may not reach
  set covered {}
  dict for {name pin} $lef_pins {
    lassign [lindex $pin 1 0] layer x0 y0 x1 y1
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0 &&
          [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        dict incr covered [expr {[string match csi_* $name] ? "notch" : ($layer eq "M5" ? "bottom" : "left")}]
        break
      }
    }
  }
  set text {}
  dict for {edge count} $covered { lappend text "$edge $count" }
  inform obs/pins "pins lying wholly under an obstruction of their layer: [listed $text]"
}

# ------------------------------------------------------------------------------
# Timing view: the Liberty cell alone, timed as the block was
# ------------------------------------------------------------------------------

if {$step eq "view"} {
  set corner $::env(READBACK_CORNER)
  set items {}
  foreach group {csi result ahb} {
    foreach figure {setup hold late early} { lappend items timing/$corner/$group/$figure }
  }
  set block_times [dict get [read_figures $work/block_$corner.txt] times]

  read_corner_libraries $corner
  read_liberty $::env(LIB_FILE)
  set cell [get_lib_cells */$design]
  if {[llength $cell] != 1} { error "readback: [llength $cell] cells $design in $::env(LIB_FILE)" }

  # A wrapper with the cell's ports, so that the same port names are timed
  set buses {}
  set scalars {}
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      set msb $bit
      if {[dict exists $buses $base]} { set msb [expr {max($bit, [lindex [dict get $buses $base] 1])}] }
      dict set buses $base [list $direction $msb]
    } elseif {$direction in {input output}} {
      dict set scalars $name $direction
    }
  }
  set ports {}
  set connections {}
  set declarations {}
  dict for {name bus} $buses {
    lassign $bus direction msb
    lappend ports $name
    lappend connections ".$name\($name\)"
    lappend declarations "  $direction \[$msb:0\] $name;"
  }
  dict for {name direction} $scalars {
    lappend ports $name
    lappend connections ".$name\($name\)"
    lappend declarations "  $direction $name;"
  }
  set wrapper $work/wrapper_$corner.v
  set file [open $wrapper w]
  puts $file "module ${design}_wrapper ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $design u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_wrapper

  # The block's clocks, drivers, loads and derates, as a parent applies them
  create_clock -name core_clk -period 740.7 [get_ports core_clk]
  set_clock_uncertainty -setup 22 [get_clocks core_clk]
  set_clock_uncertainty -hold  8  [get_clocks core_clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
  set_clock_uncertainty -setup 75 [get_clocks hclk]
  set_clock_uncertainty -hold  8  [get_clocks hclk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10.0 [all_outputs]
  set_load 5.0 [get_ports csi_tready]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay

  # Port delays of zero, since only the times at the ports are compared
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set group [timing_group $name]
    if {$group eq ""} continue
    set clock [expr {$group eq "ahb" ? "hclk" : "core_clk"}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  set view_times [group_times]

  # Per group, the worst time in the block and in the view, and the largest
  # difference at one port
  set rows {}
  dict for {name times} $block_times {
    set group [timing_group $name]
    set view {}
    if {[dict exists $view_times $name]} { set view [dict get $view_times $name] }
    dict for {figure value} $times {
      if {[string match *_slack $figure]} continue
      set item timing/$corner/$group/$figure
      if {![dict exists $view $figure]} {
        dict lappend rows $item [list $name $value "" ""]
        continue
      }
      dict lappend rows $item [list $name $value [dict get $view $figure] [dict get $times ${figure}_slack]]
    }
  }
  foreach item $items {
    if {![dict exists $rows $item]} {
      unjudged $item "no port of the group has this figure in the block"
      continue
    }
    set figure [lindex [split $item /] end]
    set worst_block ""
    set worst_view ""
    set worst_slack ""
    set largest 0.0
    set largest_port ""
    set lost {}
    foreach row [dict get $rows $item] {
      lassign $row name block_value view_value slack
      if {$view_value eq ""} {
        lappend lost $name
        continue
      }
      # Setup and late times are worst when late, hold and early ones when early
      set pick [expr {$figure in {setup early} ? "min" : "max"}]
      set worst_block [expr {$worst_block eq "" ? $block_value : [tcl::mathfunc::$pick $worst_block $block_value]}]
      set worst_view  [expr {$worst_view eq "" ? $view_value : [tcl::mathfunc::$pick $worst_view $view_value]}]
      set worst_slack [expr {$worst_slack eq "" ? $slack : min($worst_slack, $slack)}]
      set difference [expr {$view_value - $block_value}]
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set largest_port $name
      }
    }
    judge $item [expr {![llength $lost] && abs($largest) <= $tolerance}] \
      [format "block %8.2f  view %8.2f ps, largest difference %+6.2f ps at %s, block slack %.2f ps; no arc %s" \
        $worst_block $worst_view $largest $largest_port $worst_slack [listed $lost]]
  }

  # Input pin capacitance against the block's load on the view's own SPEF:
  # the least and the largest figure that the timer reads, and the plain
  # capacitance, which is the largest rounded. The two sides differ by the
  # files' rounding, under a hundredth of the tolerance, while the lightest
  # real fault, a load at the wrong corner on a BUFx2 input, moves a pin by
  # 0.07 fF.
  set cap_tolerance 0.01
  lappend items capacitance/$corner
  set load_figures  [read_figures $work/loads_$corner.txt]
  set clock_figures [read_figures $work/clocks_$corner.txt]
  set loads         [dict get $load_figures loads]
  set signoff_loads [dict get $clock_figures loads]
  set plain [plain_capacitance $::env(LIB_FILE)]
  set view_loads {}
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    if {[get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    if {![dict exists $plain $name]} { error "readback: input $name has no plain capacitance in $::env(LIB_FILE)" }
    dict set view_loads $name [list \
      [expr {1e15 * min([$pin capacitance rise min], [$pin capacitance fall min])}] \
      [expr {1e15 * max([$pin capacitance rise max], [$pin capacitance fall max])}] [dict get $plain $name]]
  }
  set beyond  {}
  set largest 0.0
  set largest_pin none
  set signoff_largest 0.0
  set signoff_pin none
  dict for {name view} $view_loads {
    if {![dict exists $loads $name]} continue
    lassign $view view_least view_largest view_plain
    lassign [dict get $loads $name] block_least block_largest wire count
    set difference 0.0
    foreach {view_figure block_figure} [list $view_least $block_least $view_largest $block_largest $view_plain $block_largest] {
      if {abs($view_figure - $block_figure) > abs($difference)} { set difference [expr {$view_figure - $block_figure}] }
    }
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set largest_pin $name
    }
    if {abs($difference) > $cap_tolerance} {
      lappend beyond $name
      lappend items capacitance/$corner/$name
      judge capacitance/$corner/$name 0 [format "view %.4f to %.4f fF, plain %.4f fF; block %.4f to %.4f fF (wire %.4f fF, loads %d); %+.4f fF" \
        $view_least $view_largest $view_plain $block_least $block_largest $wire $count $difference]
    }
    set signoff_difference [expr {$view_largest - [lindex [dict get $signoff_loads $name] 1]}]
    if {abs($signoff_difference) > abs($signoff_largest)} {
      set signoff_largest $signoff_difference
      set signoff_pin $name
    }
  }
  set missing {}
  foreach name [dict keys $loads] {
    if {![dict exists $view_loads $name]} { lappend missing $name }
  }
  set extra {}
  foreach name [dict keys $view_loads] {
    if {![dict exists $loads $name]} { lappend extra $name }
  }
  judge capacitance/$corner [expr {![llength $beyond] && ![llength $missing] && ![llength $extra]}] \
    [format "%d input pins against %s, largest difference %+.6f fF at %s, beyond %.2f fF %d; no pin in the view %s, no input on the block %s" \
      [dict size $view_loads] [file tail [dict get $load_figures spef]] $largest $largest_pin \
      $cap_tolerance [llength $beyond] [listed $missing] [listed $extra]]
  lappend items capacitance/$corner/signoff
  inform capacitance/$corner/signoff [format "largest difference from the sign-off extraction %+.4f fF at %s (%s)" \
    $signoff_largest $signoff_pin [dict get $clock_figures spef]]

  # Clock limits that the view carries, and the block's own with the
  # sign-off parasitics
  set clock_limits [dict get $clock_figures clocks]
  foreach clock {core_clk hclk} {
    lappend items clocks/$corner/$clock/view clocks/$corner/$clock/period clocks/$corner/$clock/pulse
    set carried [view_clock_limits $::env(LIB_FILE) $clock]
    set text {}
    if {[dict exists $carried minimum_period]} {
      lappend text "minimum_period [span [dict get $carried minimum_period rise]] ps"
    } else {
      lappend text "no minimum_period"
    }
    if {[dict exists $carried min_pulse_width]} {
      lappend text "min_pulse_width high [span [dict get $carried min_pulse_width rise]] ps,\
        low [span [dict get $carried min_pulse_width fall]] ps over its input slews"
    } else {
      lappend text "no min_pulse_width"
    }
    inform clocks/$corner/$clock/view "the view gives [join $text {, }]"

    if {![dict exists $clock_limits $clock]} {
      unjudged clocks/$corner/$clock/period "no clock $clock in the block"
      unjudged clocks/$corner/$clock/pulse "no clock $clock in the block"
      continue
    }
    set figures [dict get $clock_limits $clock]
    lassign [dict get $figures setup_period] least slack endpoint
    lassign [dict get $figures sink_period] sink_least sink_pin
    set limit "setup at $endpoint"
    if {$sink_least > $least} { set limit "the least period of $sink_pin" }
    set sinks "no sink has a least period of its own"
    if {[dict get $figures period_sinks]} {
      set sinks [format "%d sinks have a least period of their own, at most %.2f ps at %s" \
        [dict get $figures period_sinks] $sink_least $sink_pin]
    }
    set period [expr {max($least, $sink_least)}]
    inform clocks/$corner/$clock/period [format "%.2f ps (%.1f MHz), set by %s; %s; defined at %.2f ps" \
      $period [expr {1e6 / $period}] $limit $sinks [dict get $figures period]]

    set text {}
    foreach sense {high low} {
      lassign [dict get $figures pin_$sense] at_pin pin required actual slack
      lassign [dict get $figures sink_$sense] sink_required sink_pin
      lappend text [format "%s %.2f ps at the clock pin, set by %s (requires %.2f, gets %.2f, slack %.2f), largest at a sink %.2f at %s" \
        $sense $at_pin $pin $required $actual $slack $sink_required $sink_pin]
    }
    lassign [dict get $figures pulse_sinks] count gates
    inform clocks/$corner/$clock/pulse "[join $text {; }]; $count sinks with a pulse width check, $gates of them clock gates"
  }
}

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

set failures 0
foreach item $items {
  if {![dict exists $verdicts $item]} { unjudged $item "never reached" }
  lassign [dict get $verdicts $item] status figure
  if {$status eq "UNKNOWN"} { set status FAIL }
  if {$status eq "FAIL"} { incr failures }
  puts [format "%-5s  %-28s %s" $status $item $figure]
}
if {$failures} {
  puts "readback_views: $step, $failures failed"
  exit 1
}
puts "readback_views: $step, all passed"
