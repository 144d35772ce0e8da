.. ===========================================================================
.. readback_views.rst   Read-back of the hand-off LEF and Liberty views
.. ===========================================================================

=============================================
Run H1: read-back of the hand-off views
=============================================

Run H1 is ``make handoff THREADS=4 HANDOFF_RUN=R8`` followed by ``make
readback-views THREADS=4``, on the final and recovered databases of run R8,
from the checkout at commit 1abf329 with the changes that this record lands
with. The stage stamps were unchanged, so only the recovered GDS and the
hand-off views were written again. ``make readback-views`` is not part of
CI. It runs ``scripts/readback_views.tcl`` in five sessions: the block's own
timing at SS and at FF, the abstract, and each Liberty view alone.

1 Pins and obstructions
=======================

The LEF was read with the kit's technology LEF and compared with the ports
of ``9_recover.odb`` and the outline of the floorplan. Every item passed, as
the table below shows.

================= ==============================================================
Item              Result
================= ==============================================================
lef/size          SIZE 266.706 by 166.590 um, class BLOCK, the outline's box
lef/ports         331 signal pins for 331 ports, VDD and VSS
pins/match        331 pin rectangles equal to the database's
pins/notch        132 CSI pins on M4 against x 146.664 um, y 99.900 to 166.590
pins/csi_order    ``csi_tdata[0]`` to ``[127]``, then ``tvalid``, ``tlast``,
                  ``tuser``, ``tready``, first centre 0.576 um above the corner,
                  pitch 0.48 um
pins/left         ``res_*`` and ``irq`` on M4 at x 0
pins/bottom       the other pins on M5 at y 0, left of the SRAM band (x 99.866)
obs/notch         no obstruction in x 146.664 to 266.706, y 99.900 to 166.590
================= ==============================================================

The obstructions that end on the notch's edges lie on M2 to M7 and M9. M4
carries one strip, 0.119 um wide, along the vertical inner edge from
y 100.464 to 163.368 um, which lies over all 132 CSI pins. In the same way
64 of the 68 left-edge pins and 121 of the 131 bottom pins lie wholly under
an obstruction of their own layer.

A trial parent, which is not kept in the repository, placed the LEF at the
origin of a 290 by 180 um die with four buffers in the notch, wired to
``csi_tdata[0]``, ``[64]``, ``[127]`` and ``csi_tready``. The router reached
all four pins straight across the notch edge on M4, with no marker at the
block. The placement check reported the buffers as overlapping the block,
and detailed placement moved them out of the notch to the top of the
block's box, so the placer takes the whole SIZE box.

The obstructions do not cover the body on every layer. Measured on a
0.1 um grid by a one-off script, they cover 95% of it on M1 and M2, 85% on
M3, 80% on M4, 45% on M5, 54% on M6, 21% on M7 and 23 to 24% on M8 and M9,
so a parent's router can cross the body in the gaps.

2 Timing views
==============

Each Liberty view was linked alone in a wrapper with the block's clocks,
uncertainties, driving cell, loads and 5% derates, and timed against the
block's own flat timing of ``9_recover.odb`` with extracted parasitics and
the functional constraints at the same corner. The figures compared are
times at the port against the edge at the clock pin, so the port budgets
drop out. For an input they are the latest arrival that meets setup and
the earliest that meets hold, for an output the latest and earliest
arrival. The worst figure of each group is given in the table below, with
the largest difference at one port.

====== ====== ======== ============ =========== ============ ==============
Corner Group  Figure   Block (ps)   View (ps)   Largest      Block slack
                                                difference   (ps)
====== ====== ======== ============ =========== ============ ==============
SS     CSI    setup    675.08       675.04      -0.11        6.09
SS     CSI    hold     245.21       245.13      -0.10        67.92
SS     CSI    late     569.93       570.52      +0.59        174.89
SS     CSI    early    481.02       480.66      -0.36        122.71
SS     result setup    807.84       807.84      -0.00        36.86
SS     result hold     256.72       256.70      -0.02        56.21
SS     result late     563.41       563.88      +0.78        81.41
SS     result early    427.62       427.36      -0.42        69.31
SS     AHB    setup    2071.75      2071.77     +0.24        564.11
SS     AHB    hold     189.45       189.66      +0.20        38.01
SS     AHB    late     557.35       558.04      +0.71        844.29
SS     AHB    early    370.35       370.42      -0.29        124.31
FF     CSI    setup    699.83       699.97      +0.16        197.32
FF     CSI    hold     148.98       149.15      +0.21        26.36
FF     CSI    late     297.54       297.91      +0.37        302.72
FF     CSI    early    254.71       254.74      +0.03        53.18
FF     result setup    765.64       765.82      +0.18        161.79
FF     result hold     144.65       144.87      +0.21        30.88
FF     result late     292.82       293.12      +0.51        207.44
FF     result early    231.93       232.01      +0.20        30.40
FF     AHB    setup    2271.09      2271.10     +0.07        883.66
FF     AHB    hold     109.44       109.51      +0.07        14.92
FF     AHB    late     278.50       278.77      +0.31        1026.45
FF     AHB    early    190.41       190.46      -0.14        51.77
====== ====== ======== ============ =========== ============ ==============

The views agree with the block within 0.8 ps, under the 3 ps that the
script allows. What remains comes from the model's tables, which hold a
few slews and loads and are interpolated.

A first wrapper without derates disagreed on every output by up to 27 ps.
The view keeps the block's derates in its setup and hold checks, while its
clock-to-output arcs are nominal. Without a derate on the instance the late
outputs then read too early and the early ones too late, which hides hold
misses in the parent. The differences are given in the table below.

====== ====== =========================== ============================
Corner Group  Late output, view - block   Early output, view - block
====== ====== =========================== ============================
SS     CSI    -26.58 ps                   +24.94 ps
SS     result -26.39 ps                   +24.66 ps
SS     AHB    -25.88 ps                   +24.60 ps
FF     CSI    -13.81 ps                   +13.44 ps
FF     result -13.66 ps                   +12.29 ps
FF     AHB    -13.00 ps                   +10.07 ps
====== ====== =========================== ============================

The view is consistent for a parent that derates every cell delay by 5%,
the block's instance included, and sets no check derate on it, so the
view-writing script was left as it was and now states this where the model
is written. Two known causes of wrong views were also tried. A view
written with the driving cells left in the constraints came out equal to
the hand-off view. A fast view written with both corners loaded differed
only in its ``minimum_period`` (410.55 ps became 720.45 ps for
``core_clk``, 541.71 ps became 1053.23 ps for ``hclk``), which the
read-back does not compare, so the views stay one corner a session.

3 Failures on damaged views
===========================

The read-back was run on damaged copies of the views and failed each time,
as the table below shows. Every other item passed in those runs.

============================================ =====================================================
Damaged copy                                 Failed items
============================================ =====================================================
LEF, ``csi_tdata[7]`` moved 0.96 um up       pins/match (differ ``csi_tdata[7]``), pins/csi_order
                                             (out of order at places 7 and 8, pitch 0.960 and 0.000 um)
LEF, M4 rectangle 150 to 151, 120 to 121 um  obs/notch (1 obstruction in it)
FF view replaced by the SS view              all 12 FF timing items, up to 275 ps apart
SS view, ``csi_tdata[0]`` hold table + 5 ps  timing/ss/csi/hold (+5.01 ps at ``csi_tdata[0]``)
============================================ =====================================================

4 Notch obstruction set back
============================

The abstract now drops every obstruction that lies inside the notch, where
it dropped only one equal to the notch. A copy of ``9_recover.odb`` with the
M4 obstruction set back 0.1 um from the notch's vertical edge was abstracted
by the old and the new script. The new one dropped all 30 obstructions, and
both wrote a LEF equal to the hand-off one, because the cut of the LEF's
obstructions at the notch also removes a shape wholly inside it. The
read-back passed on both.

5 Vt-mix note
=============

``make handoff`` now writes ``build/handoff/genzano_dve_vt_mix.rst`` with
``flow/vt_note.tcl``, from ``9_recover.odb`` and, for the figures before
recovery, ``8_final.odb``. The main figures are given in the table below.

============================== ============= =============
Figure                         8_final       9_recover
============================== ============= =============
SLVT, share of 83,513          11.5%         6.0%
LVT                            21.0%         20.2%
RVT                            67.5%         73.7%
Leakage, SS                    2.752 mW      2.551 mW
Leakage, TT                    2.158 mW      2.124 mW
Leakage, FF                    2.123 mW      2.101 mW
============================== ============= =============

The TT figures lie within 0.02 mW of the leakage that the sign-off power
check read from the workload's activity in runs S8 (2.17 mW) and S10
(2.13 mW).
The 16 SRAMs give 2.062 mW of each figure from their typical-only view.

6 Not checked
=============

The read-back leaves out the views' ``minimum_period``, clock insertion
delays, pin capacitances and transition limits, and the timing of the reset
and scan ports. The reset ports' figures would also be tighter than the
block's, since the model leaves out exceptions with ``-to``. The trial
parent routed four of the 132 CSI pins and no pin of the other edges.

7 Run H2: supply pins and obstructions
======================================

Run H2 is ``make handoff THREADS=4`` and ``make readback-views THREADS=4``
from commit 9a2d1bc with the changes that this section lands with. The
flow's inputs had changed since run H1, so the stages from the floorplan to
the recovered database were run again first.

7.1 Cause
---------

The grid script makes pins of the core mesh's M9 straps only, so the
abstract gave 12 VDD and 13 VSS shapes. The M9 straps of the SRAM grid were
written as obstructions. Sign-off's IR analysis takes feed points on every
M9 strap, and 64 of the 134 VDD points and 52 of the 123 VSS points lie on
SRAM straps. A parent that connects to pins alone would leave those straps
unfed, and the sign-off drop would not hold for it.

The obstructions were the abstract's own shapes grown by a factor of 10. They
left gaps over the body on every layer, largest on M5 to M9, where a parent's
router could run wires next to the block's own wires, unseen by either
extraction.

7.2 Fix
-------

The abstract session now adds a pin of its net on every M9 strap of VDD and
VSS that no pin covers. The flow database, the grid and the sign-off
configuration are unchanged. The abstract is written with
``-bloat_occupied_layers``, and its obstructions are then replaced by the
notched body less the pin shapes, on every routing layer from M1 to M9. The
notch stays free on every layer, and nothing above M9 is obstructed, so the
SoC grid can land on the supply pins from above. The parent's router reaches
a signal pin only from outside the edge that it touches.

M8 and M9 are obstructed as well. The block's mesh fills them, and a parent
wire there would couple to the mesh or short to it, while the SoC needs no
more than the pins. The setting ``HANDOFF_LEF_BLOAT`` was dropped, because
nothing reads it now.

The read-back gained two items. ``lef/feeds`` reads the power sources of
``signoff/genzano_dve_design.toml`` and fails when a feed point does not lie
on an M9 pin of its own net, when the nets with sources differ from the
LEF's supply pins, or when a line of a sources array is not a point.
``obs/body`` fails when any part of the notched body outside the pins is
left open on M1 to M9, or when a layer above M9 is obstructed. The coverage
is measured exactly, by polygon operations on the LEF's shapes.

7.3 Before and after
--------------------

The old figures are those of the unchanged abstract script on the same
recovered database. The figures of the read-back are given in the table
below.

=========================================== ================= =================
Figure                                      Before            After
=========================================== ================= =================
VDD pin shapes on M9                        12                44
VSS pin shapes on M9                        13                39
VDD feed points on a VDD pin                70 of 134         134 of 134
VSS feed points on a VSS pin                71 of 123         123 of 123
Body obstructed, M1                         94.9%             100.0%
Body obstructed, M2                         96.1%             100.0%
Body obstructed, M3                         84.3%             100.0%
Body obstructed, M4                         78.2%             100.0%
Body obstructed, M5                         44.4%             100.0%
Body obstructed, M6                         56.0%             100.0%
Body obstructed, M7                         24.3%             100.0%
Body obstructed, M8                         21.7%             100.0%
Body obstructed, M9                         23.3%             80.5%
Signal pins under an obstruction            280 of 331        none
Obstruction rectangles                      23,583            705
LEF size                                    1,035,161 bytes   86,224 bytes
=========================================== ================= =================

On M1 to M8 the pins take less than 0.05% of the body, so the coverage rounds
to 100%. On M9 the remaining 19.5% is the 83 supply pin shapes. The figures
of run H1 (95% to 21%) were read on a 0.1 um grid from an earlier database.
The read-back's lines after the fix are shown below.

.. code-block:: text

   PASS   lef/feeds     feed points of signoff/genzano_dve_design.toml: VDD 134 of 134 on its 44 pin shapes, VSS 123 of 123 on its 39 pin shapes; off none
   PASS   obs/notch     notch x 146.664 to 266.706, y 99.900 to 166.590 um; 0 obstructions in it
   PASS   obs/body      body obstructed M1 100.0%, M2 100.0%, M3 100.0%, M4 100.0%, M5 100.0%, M6 100.0%, M7 100.0%, M8 100.0%, M9 80.5%; open outside the pins none; obstructed above M9 none

Every other item of the abstract and the 24 timing items passed as well.

7.4 Parent routing
------------------

A trial parent, which is not kept in the repository, placed the new LEF in a
290 by 180 um die at the origin, with buffers in the notch wired to
``csi_tdata[0]``, ``[64]``, ``[127]`` and ``csi_tready``. A second one
placed it at 10.8 um from the die's corner, which keeps the tracks in step,
and added buffers outside the left and bottom edges on ``res_tvalid``,
``irq`` and ``hclk``. The router finished both with no violation. Every wire
reached its pin on the pin's layer from outside the edge (M4 across the
notch edge and the left edge, M5 across the bottom edge) and ended 12 nm
inside the outline, on the pin.

7.5 Damaged inputs
------------------

The read-back was run on damaged inputs and failed each time, as the table
below shows. In the first two runs every other item passed. In the last two
the abstract step stopped before any verdict, and the timing items passed.

============================================ =====================================================
Damaged input                                Result
============================================ =====================================================
LEF of the unchanged abstract script         lef/feeds (VDD 70 of 134, VSS 71 of 123 on a pin),
                                             obs/body (open area on M1 to M9)
Configuration with one VDD point moved onto  lef/feeds (``VDD M9 133.946 61.096`` off)
a VSS strap
Configuration with a comma dropped in a      stopped with ``line 97 not parsed``, make exits
sources line                                 with status 2
Configuration file missing                   stopped with ``is missing``, make exits with
                                             status 2
============================================ =====================================================

7.6 Not checked
---------------

The trial parents routed 7 of the 331 signal pins and connected no supply.
No parent grid was built on the M9 pins, and sign-off's IR check was not run
again, since the feed points and the grid are unchanged. The notch cannot be
described in the LEF's SIZE, so a parent's placer still takes the whole box.

8 Read-back of R13
==================

The views of run R13, the database signed off as runs S14 and S15, were
written by ``make handoff`` and read back by ``make readback-views`` at
four threads, outside the make call of the sign-off (run H3, commit
c60a40e). Every item passed: 34 items, the feed points and the fully
obstructed body among them, with no obstruction in the notch. The view's
port figures lay within 0.7 ps of the block's at both corners. Two lines
of the run read:

::

   PASS   timing/ss/csi/setup          block   660.28  view   660.27 ps, largest difference  -0.09 ps at csi_tdata[35], block slack 21.32 ps; no arc none
   PASS   timing/ff/csi/hold           block   138.72  view   138.77 ps, largest difference  +0.10 ps at csi_tdata[3], block slack 18.69 ps; no arc none
