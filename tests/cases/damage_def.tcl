# ==============================================================================
# damage_def.tcl   Damaged copies of the placed DEF for the floorplan check
# ==============================================================================
# tclsh tests/cases/damage_def.tcl PLACED_DEF OUT_DIR

lassign $argv source out_dir
file mkdir $out_dir

set file [open $source]
set text [read $file]
close $file

proc write_case {name item text} {
  global out_dir
  set file [open $out_dir/$name.def w]
  puts -nonewline $file $text
  close $file
  puts "$name $item"
}

# ------------------------------------------------------------------------------
# Two CSI pins swapped
# ------------------------------------------------------------------------------

set location {\+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \)}
foreach bit {3 4} {
  if {![regexp "\\n    - csi_tdata\\\[$bit\\\] \[^;\]*$location" $text -> x($bit) y($bit)]} {
    error "damage: csi_tdata\[$bit\] has no location"
  }
}
set swapped $text
foreach {bit other} {3 4 4 3} {
  regsub "(\\n    - csi_tdata\\\[$bit\\\] \[^;\]*\\+ (?:FIXED|PLACED) \\( )-?\[0-9\]+ -?\[0-9\]+" \
    $swapped "\\1$x($other) $y($other)" swapped
}
write_case csi_swap "csi order" $swapped

# ------------------------------------------------------------------------------
# One SRAM in R180
# ------------------------------------------------------------------------------

set turned $text
if {![regsub {(fakeram_256x64 \+ (?:FIXED|PLACED|FIRM) \( [0-9]+ [0-9]+ \)) F?N ;} $text {\1 S ;} turned]} {
  error "damage: no SRAM found"
}
write_case macro_r180 "macro orientation" $turned

# ------------------------------------------------------------------------------
# One scan input cut
# ------------------------------------------------------------------------------

set nets [string first "\nNETS " $text]
if {![regexp -indices -start $nets {\( \S+ SI \) } $text cut]} {
  error "damage: no scan input found"
}
write_case chain_cut "scan chains" [string replace $text {*}$cut ""]

# ------------------------------------------------------------------------------
# One CSI net routed into the notch
# ------------------------------------------------------------------------------

if {![regexp {DIEAREA((?: \( -?[0-9]+ -?[0-9]+ \)){6}) ;} $text -> corners]} {
  error "damage: no six-corner DIEAREA"
}
set xs [lsort -integer -unique [regexp -all -inline {\-?[0-9]+} [regsub -all {\( (-?[0-9]+) -?[0-9]+ \)} $corners {\1}]]]
set ys [lsort -integer -unique [regexp -all -inline {\-?[0-9]+} [regsub -all {\( -?[0-9]+ (-?[0-9]+) \)} $corners {\1}]]]
set notch_x [lindex $xs 1]
set wire_y  [expr {[lindex $ys 1] + 1000}]
set nets [string first "\nNETS " $text]
if {![regexp -indices -start $nets {\n    - csi_tdata\[0\] [^;]*( ;)} $text -> end]} {
  error "damage: no net csi_tdata\[0\]"
}
set route [format " + ROUTED M4 ( %d %d ) ( %d * )" [expr {$notch_x - 500}] $wire_y [expr {$notch_x + 2000}]]
write_case notch_wire "notch wires" [string replace $text [lindex $end 0] [lindex $end 0] "$route "]
