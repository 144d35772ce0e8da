# ==============================================================================
# vt_mix.tcl   Threshold-voltage mix of a netlist or DEF
# ==============================================================================
# tclsh scripts/vt_mix.tcl [-hold] [-max_slvt PCT] [-min_rvt PCT] FILE

set hold     0
set max_slvt ""
set min_rvt  ""
set path     ""
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -- $word {
    -hold     { set hold 1 }
    -max_slvt { set argv [lassign $argv max_slvt] }
    -min_rvt  { set argv [lassign $argv min_rvt] }
    default   { set path $word }
  }
}
if {$path eq "" || ![file readable $path]} {
  puts stderr "vt_mix: no readable netlist or DEF given ($path)"
  exit 2
}
if {$hold && ($max_slvt eq "" || $min_rvt eq "")} {
  puts stderr "vt_mix: -hold needs -max_slvt and -min_rvt"
  exit 2
}

# ------------------------------------------------------------------------------
# Instances by master
# ------------------------------------------------------------------------------

set masters {}
set file [open $path]
if {[string match *.def $path]} {
  set in_components 0
  while {[gets $file line] >= 0} {
    if {!$in_components} {
      if {[string match "COMPONENTS *" $line]} { set in_components 1 }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} { dict incr masters $master }
  }
} else {
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> master] &&
        $master ni {module input output inout wire assign}} {
      dict incr masters $master
    }
  }
}
close $file

# ------------------------------------------------------------------------------
# Mix
# ------------------------------------------------------------------------------

# Taps, end caps and fill have no leakage worth counting and no logic, so
# they stay out of the shares
set counts {SLVT 0 LVT 0 RVT 0 other 0 physical 0}
dict for {master count} $masters {
  switch -regexp -- $master {
    {^(TAPCELL|FILLER|DECAP)} { dict incr counts physical $count }
    {_ASAP7_75t_SL$}          { dict incr counts SLVT $count }
    {_ASAP7_75t_L$}           { dict incr counts LVT $count }
    {_ASAP7_75t_R$}           { dict incr counts RVT $count }
    default                   { dict incr counts other $count }
  }
}
set total [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts other]}]
if {$total == 0} {
  puts stderr "vt_mix: no instances found in $path"
  exit 2
}

proc share {flavour} {
  global counts total
  expr {100.0 * [dict get $counts $flavour] / $total}
}

puts "Vt mix of $path, $total instances without [dict get $counts physical] physical cells"
foreach flavour {SLVT LVT RVT other} {
  puts [format "  %-6s %7d  %5.1f%%" $flavour [dict get $counts $flavour] [share $flavour]]
}

if {!$hold} {
  puts "limits not held"
  exit 0
}
set failed 0
if {[share SLVT] > $max_slvt} {
  puts [format "FAIL  SLVT %.1f%% is above %g%%" [share SLVT] $max_slvt]
  set failed 1
}
if {[share RVT] < $min_rvt} {
  puts [format "FAIL  RVT %.1f%% is below %g%%" [share RVT] $min_rvt]
  set failed 1
}
if {!$failed} {
  puts [format "PASS  SLVT %.1f%% at most %g%%, RVT %.1f%% at least %g%%" [share SLVT] $max_slvt [share RVT] $min_rvt]
}
exit $failed
