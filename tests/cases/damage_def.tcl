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
