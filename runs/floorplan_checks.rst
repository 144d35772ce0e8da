.. ===========================================================================
.. floorplan_checks.rst   Floorplan, scan, Vt and equivalence checks of placement
.. ===========================================================================

=========================================================
Run C1: floorplan, scan, Vt and equivalence checks
=========================================================

The checks ran on the placement of the two-lane design (67,774 synthesized
cells, 78,911 placed instances with taps and end caps). ``make
check-floorplan`` reads the placed DEF, the synthesized netlist and the flow's
settings, ``make vt-mix`` counts threshold flavours in the placed DEF, and
``make equiv`` compares the netlist written from the placed DEF with the RTL.

1 Floorplan and scan
====================

Every item passed. The figures are given in the table below.

=================== =========================================== ===============
Item                Measured                                    Target
=================== =========================================== ===============
Outline             W 266.706 um, H 166.590 um, corner          notched
                    (146.664, 99.900)
Aspect              1.6010                                      1.6
Notch               0.4501 W x 0.4003 H                         0.45 W x 0.4 H
Utilization         62.9% at the floorplan, 64.2% placed        63 +-3 %
Macros              16, all R0 or MY, rows 1 um clear           16, R0 or MY
Keep-outs           8 um at the reentrant corner, 4 channel     as floorplanned
                    mouths
Pin sides           132 notch (M4), 131 bottom (M5), 68 left    by interface
                    (M4)
CSI order           ``csi_tdata[0]`` 0.576 um above the corner, interface order
                    pitch 0.48 um
Scan chains         16, 908 to 909 flops, 16 lockup latches     16, lengths within 1
Scan enable         14,531 flops and 7 clock gates              all
Routing layers      every setting at M7 or below                M7
Power layers        mesh on M8 and M9, no signal wire there     M8, M9
=================== =========================================== ===============

The same check on the routed DEF of the flow also passed every item. None
of its 1,404,104 signal wire segments lies above M7, and its utilization is
66.2% without fill cells.

The utilization at the floorplan counts the synthesized cells with every
flop taken as its scan twin (10,939.5 um2), the taps and end caps of the
placed DEF (148.0 um2) and the SRAMs (11,235.8 um2), over the notched core of
35,493.7 um2. The first CSI pin sits 0.016 um above its nominal 0.56 um,
because it is snapped to an M4 track.

2 Damaged inputs
================

``make check-floorplan-cases`` writes three damaged copies of the placed DEF
with ``tests/cases/damage_def.tcl`` and expects each to fail on its own item.
All three were caught, as the table below shows.

=========== ========================================= ==========================================
Case        Damage                                    Check output
=========== ========================================= ==========================================
csi_swap    ``csi_tdata[3]`` and ``[4]`` swapped      ``FAIL csi order position 3 holds
                                                      csi_tdata[4], not csi_tdata[3]``
macro_r180  bank 0 turned to R180                     ``FAIL macro orientation ... R180 FIRM``
chain_cut   one SI pin disconnected                   ``FAIL scan chains ... chain 1 stops after
                                                      897 flops`` and ``FAIL scan balance``
=========== ========================================= ==========================================

An unreadable DEF ends the check with exit 2, and a truncated one with the
DEF reader's error and exit 1.

3 Vt mix
========

The placed design holds 5,760 SLVT (7.8%), 19,452 LVT (26.3%) and 48,606 RVT
(65.8%) of 73,834 instances, with the 16 SRAMs as other and 5,077 taps and
end caps left out. This already meets the recovered mix of the
specification (SLVT at most 25%, RVT at least 35%). The routed DEF holds
8.9% SLVT, 22.8% LVT and 68.3% RVT of 80,931 instances. ``make vt-mix`` prints
the mix, and holds the limits only with ``VT_MIX_HOLD=1``.

4 Equivalence
=============

The netlist written from the placed DEF (scan flops, stitched chains,
lockup latches and placement repair) was proved equal to the RTL, and so
was the netlist of the routed DEF, with
``scan_en`` held at 0, both clocks listed and the scan outputs taken off both
sides. The runs are given in the table below.

================================= ========== =============================
Run                               Time       Result
================================= ========== =============================
placed, without synthesis stages  13 min     no answer, registers unpaired
placed, with synthesis stages     44 s       equal (63 s for the target)
routed, with synthesis stages     45 s       equal (81 s for the target)
placed, one AND2 of the ratio     9 min      no answer, the target fails
unit made OR2
================================= ========== =============================

Without the stages the search could not pair 21 bits of the reciprocal's
correction register and found no relation between the SRAM input
registers, so it gave no answer. The stages are written by synthesis with no
change to the netlist (the netlist of a run with them was byte-identical),
and the target takes them from the synthesis folder.

5 Not checked
=============

* The check follows the floorplan script's keep-outs. The partial
  blockages of the Genzano-DVE block specification, section 7.3 (50% within
  20 um of the corner, 30% on the strip under the notch) are not built.
* The order of the bottom and left pins is not checked. The floorplan script
  puts ``res_tdata`` lowest on the left edge and ``irq`` highest, the reverse
  of section 7.5, and places ``hresetn`` and ``hclk`` beside the clocks
  rather than before the AHB-Lite pins.
* The scan path is outside the equivalence proof, since ``scan_en`` is held
  low, and the crossings are unchecked.
