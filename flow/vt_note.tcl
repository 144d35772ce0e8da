# ==============================================================================
# vt_note.tcl   Vt mix and leakage note of the hand-off database
# ==============================================================================

read_db $::env(VT_DB)

set block   [ord::get_db_block]
set dbu     [expr {double([$block getDbUnitsPerMicron])}]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# TT reads the same cell views as the sign-off power check. The SRAM has only
# a typical view, so every corner reads it.
define_corners ss tt ff
foreach {corner suffix} {ss SS tt TT ff FF} {
  foreach vt {R L SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${suffix}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}
set_thread_count $::env(NUM_CORES)

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Mix by instance and area
# ------------------------------------------------------------------------------

set figures [dict create database $::env(VT_DB)]
foreach key {SLVT LVT RVT SRAM physical} {
  dict set figures count_$key 0
  dict set figures area_$key 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set kind physical
  } elseif {[$master isBlock]} {
    set kind SRAM
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    set kind ${vt}VT
  } else {
    error "vt_note: $name of [$inst getName] has no threshold flavour"
  }
  dict incr figures count_$kind
  dict set figures area_$kind [expr {[dict get $figures area_$kind] + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

# ------------------------------------------------------------------------------
# Leakage
# ------------------------------------------------------------------------------

foreach corner {ss tt ff} {
  with_output_to_variable text {report_power -scene $corner -digits 4}
  if {![regexp {\nMacro\s+\S+\s+\S+\s+(\S+)} $text -> macro] ||
      ![regexp {\nTotal\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    error "vt_note: no leakage in the power report at $corner"
  }
  dict set figures leakage_$corner [expr {$total * 1e3}]
  dict set figures leakage_sram_$corner [expr {$macro * 1e3}]
}

set file [open $::env(VT_FIGURES) w]
dict for {key value} $figures { puts $file [list $key $value] }
close $file
puts "vt_note: figures of $::env(VT_DB) in $::env(VT_FIGURES)"
if {![info exists ::env(VT_NOTE)]} { exit 0 }

# ------------------------------------------------------------------------------
# Note
# ------------------------------------------------------------------------------

set before {}
set file [open $::env(VT_BEFORE)]
while {[gets $file line] >= 0} { dict set before {*}$line }
close $file
set after $figures

proc instances {figures} {
  expr {[dict get $figures count_SLVT] + [dict get $figures count_LVT] + [dict get $figures count_RVT] + [dict get $figures count_SRAM]}
}
proc share {figures kind} {
  expr {100.0 * [dict get $figures count_$kind] / [instances $figures]}
}
proc cell_area {figures} {
  expr {[dict get $figures area_SLVT] + [dict get $figures area_LVT] + [dict get $figures area_RVT]}
}
proc thousands {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,}
}

set max_slvt $::env(VT_MAX_SLVT)
set min_rvt  $::env(VT_MIN_RVT)
set slvt_met [expr {[share $after SLVT] <= $max_slvt ? "met" : "not met"}]
set rvt_met  [expr {[share $after RVT] >= $min_rvt ? "met" : "not met"}]

set changes $::env(HANDOFF_CHANGES)
set source "commit $::env(HANDOFF_COMMIT)"
if {$changes > 0} { append source " with uncommitted changes in $changes files" }

set note [open $::env(VT_NOTE) w]
puts $note "==============================
genzano_dve Vt mix and leakage
==============================

This note was written by flow/vt_note.tcl from the recovered database
[dict get $after database] of run $::env(HANDOFF_RUN), at $source. The
same script read the figures before recovery from [dict get $before database].

1 Vt mix
========

The mix of the recovered database is given in the table below. Instance
shares count every instance except taps, end caps and fillers
([thousands [dict get $after count_physical]] left out), so the [dict get $after count_SRAM] SRAMs count as
instances without a flavour. Area shares are of the standard-cell area,
without taps, fillers and SRAMs."
puts $note ""
puts $note "======= ========= ================= =========== ================= ================="
puts $note "Flavour Instances Share, instances  Area (um2)  Share, area       Share before"
puts $note "======= ========= ================= =========== ================= ================="
foreach kind {SLVT LVT RVT} {
  puts $note [format "%-7s %9s %16.1f%% %11.1f %16.1f%% %16.1f%%" $kind \
    [thousands [dict get $after count_$kind]] [share $after $kind] [dict get $after area_$kind] \
    [expr {100.0 * [dict get $after area_$kind] / [cell_area $after]}] [share $before $kind]]
}
puts $note [format "%-7s %9s %16.1f%% %11s %17s %16.1f%%" SRAM \
  [thousands [dict get $after count_SRAM]] [share $after SRAM] "" "" [share $before SRAM]]
puts $note [format "%-7s %9s %17s %11.1f %17s %17s" Total [thousands [instances $after]] "" [cell_area $after] "" ""]
puts $note "======= ========= ================= =========== ================= ================="
puts $note "
2 Bars of the power plan
========================

The specification bounds the mix of the recovered database by instance
count, as given in the table below.

======= =============== ========= ========
Flavour Bar             Recovered Status
======= =============== ========= ========"
puts $note [format "%-7s %-15s %8.1f%% %s" SLVT "at most $max_slvt%" [share $after SLVT] $slvt_met]
puts $note [format "%-7s %-15s %8.1f%% %s" RVT "at least $min_rvt%" [share $after RVT] $rvt_met]
puts $note "======= =============== ========= ========
"
puts $note "3 Leakage
=========

The leakage at each corner, with parasitics extracted from the layout and
the functional constraints, is given in the table below for the whole block
and for its standard cells alone. The SRAM view is typical only and is read
at every corner, so the SRAMs' share is the same at each corner and is an
estimate. Cell leakage depends on the state of each cell, and these figures
take the default switching activity. The sign-off power check reports
leakage at TT only, from the workload's activity, so its figure compares
with the TT row.

====== ================= ============ ============ ============ ============ ==========
Corner Conditions        Block before Block after  Cells before Cells after  SRAMs
                         (mW)         (mW)         (mW)         (mW)         (mW)
====== ================= ============ ============ ============ ============ =========="
foreach {corner conditions} {ss "0.63 V, 100 C" tt "0.70 V, 25 C" ff "0.77 V, 0 C"} {
  set sram [dict get $after leakage_sram_$corner]
  puts $note [format "%-6s %-17s %12.3f %12.3f %12.3f %12.3f %10.3f" [string toupper $corner] $conditions \
    [dict get $before leakage_$corner] [dict get $after leakage_$corner] \
    [expr {[dict get $before leakage_$corner] - [dict get $before leakage_sram_$corner]}] \
    [expr {[dict get $after leakage_$corner] - $sram}] $sram]
}
puts $note "====== ================= ============ ============ ============ ============ =========="
close $note
puts "vt_note: wrote $::env(VT_NOTE), SLVT [format %.1f [share $after SLVT]]% $slvt_met, RVT [format %.1f [share $after RVT]]% $rvt_met"
