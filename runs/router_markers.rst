.. ===========================================================================
.. router_markers.rst   CSI pin markers at the notch edge
.. ===========================================================================

============================================================
Runs R9 to R13: router markers at the notch and scan ends
============================================================

Cause
=====

The router's report of run R8 held 264 markers, one Short and one
Lef58SpacingEndOfLine on M4 at each of the 132 CSI pins. Each pin is an M4
rectangle of 0.096 um by 0.024 um, centred 0.048 um inside the notch's
vertical inner edge, so its right end lies on x = 146.664 um. Two markers of
csi_tdata[0] read:

::

   violation type: Short
        srcs: net:csi_tdata[0] obstruction:
        bbox = (146.6630, 100.4640) - (146.6650, 100.4880) on Layer M4
   violation type: Lef58SpacingEndOfLine
        srcs: net:csi_tdata[0] obstruction:
        bbox = (146.6640, 100.4240) - (146.6640, 100.5280) on Layer M4

The second source is an obstruction, not the die outline. The floorplan
command that takes the notched outline puts one obstruction over the notch
on every layer, from x = 146.664 um to the die's right edge. The pin end
abuts it, which the router reads as a short, and the end of a 0.024 um wide
line needs 0.024 um of end-of-line spacing and a keep-out of 0.048 um ahead
of it on M4. The pins on the left and bottom edges also end on the outline,
but nothing lies beyond the die there, so they have no marker. Depth, width
and track of the pins were not the cause, since the left-edge M4 pins have
the same shape and track pitch.

Fix
===

The floorplan of runs R9 to R12 set the M4 obstruction over the notch back
by 0.096 um (two M4 tracks, beyond the end-of-line keep-out), so that it
started at x = 146.760 um. Every other layer keeps its obstruction up to the
edge. Section "Spacing at the notch edge" below gives why R13 narrows the
set-back to windows in front of the pins. The
pins keep their place, shape, layer, order and pitch, and still reach the
outline. The hand-off abstract drops every obstruction inside the notch, as
before. The floorplan check gained the item ``notch wires``, which reads
every point of the routed DEF's signal wires and fails on one inside the
notch, because the M4 strip between the edge and the obstruction is free to
the router. Its damaged case (a wire of csi_tdata[0] drawn 2 um into the
notch) fails on that item:

::

   caught  notch_wire: FAIL  notch wires        1 nets routed into the notch, such as csi_tdata[0]

The flow check now counts every marker of the router's report in one item,
``router_markers``, and no longer lists the notch markers apart. Given R8's
report in place of R13's, the item fails:

::

   FAIL     router_markers       264 markers in 6_route_drc.rpt (132 Lef58SpacingEndOfLine on M4, 132 Short on M4)

Scan chain ends
===============

The new floorplan changed global placement, and run R9 (floorplan fix only)
closed at -122.2 ps of setup at SS after the ECO stage, on 16 paths from an
hclk flop to ``scan_out``. The chains ended with their hclk flops. The scan
ports are timed against core_clk in both modes, whose tree is the later one,
so the shift mode's hold check at ``scan_out`` took up to 11 hold buffers
after an hclk flop. The functional bound of that crossing, 740.7 ps less the
400 ps output budget, then could not hold them. In R8 the same paths had
passed with +4.9 ps, by chance of placement.

Run R10 put the hclk flops first in each chain. That moved the miss to the
other end: ``scan_in`` into an hclk flop's SI read -99.8 ps, because the
input budget of 400 ps counts from the mean core_clk arrival of 362 ps and
the crossing's bound ignores only the capture latency. Run R11 puts the hclk
flops in the middle of each chain, between its outward and its return half,
with a lockup latch at each change of domain (32 latches in place of 16). No
scan port then meets an hclk flop, and the ``[[crossing]]`` entry that had
excused hclk flops at ``scan_out`` in functional mode was removed. Sign-off's
crossings check passed on R11 with 8 of 8 items.

Spacing at the notch edge
=========================

The whole sign-off of R12 (run S13, commit b3a2313) passed every check but
routing, which found one M4 spacing fault:

::

   fail rules/Metal_Spacing/M4: 1 ... csi_tdata[74] and obstruction ... at 146.642 138.300 um

With the M4 obstruction set back along the whole edge, the router had
ended a wire of ``csi_tdata[74]`` at y = 138.300 um, between two pins, 43 nm
from the notch edge. Sign-off counts the notch edge as a wide obstruction,
which needs 72 nm on M4, while the router saw the obstruction 139 nm away.
In R8 the obstruction at the edge had kept every other wire 72 nm off it.

Run R13 (commit c60a40e) keeps the M4 obstruction at the edge and opens a
window in front of each CSI pin only, 0.096 um deep and reaching two tracks
(0.096 um) above and below the pin, so the pin end keeps the 72 nm to the
obstruction on all sides. Sign-off's routing check on R13 passed 5 of 5
items (``--only routing``), the router's report held no marker, and the
view read-back and the floorplan check passed, ``notch wires`` included.

Results
=======

The figures of the runs and of R8 are given in the table below, from the
flow's own extraction after the ECO stage, the router's report and the
project's checks. R9 to R11 were made from the working tree on top of commit
1abf329, each from the floorplan on. R12 adds the hold delay of the CSI data
inputs (run record "Runs R8 and R12: worst paths of the recovered database")
and R13 the windows.

============================== ======== ========= ========= ========== ======== ========
Figure                         R8       R9        R10       R11        R12      R13
============================== ======== ========= ========= ========== ======== ========
Router markers                 264      0         0         0          0        0
Setup slack, SS, after the ECO +4.9 ps  -122.2 ps -99.8 ps  +9.3 ps    +16.4 ps +17.1 ps
Worst setup endpoint, SS       scan_out scan_out  hclk SI   res_tready lane     lane
Hold slack, FF                 +8.8 ps  +7.7 ps   +8.7 ps   +9.1 ps    +9.4 ps  +9.5 ps
Lockup latches                 16       16        16        32         32       32
SRAM lead, SS (ps)             33 to 39 19 to 24  13 to 18  37 to 41   36 to 41 not read
Design area (um2)              23,676   not read  not read  23,627     23,615   23,650
Sign-off routing               pass     not run   not run   not run    1 fault  pass
============================== ======== ========= ========= ========== ======== ========

In R11 the flow check passed every item, with no marker in the router's
report, and the floorplan check passed on the recovered DEF, ``notch wires``
included. Sign-off's routing, DRC and LVS checks were not run on R9 to R11.
On R12 the whole sign-off (S13) passed DRC and LVS and failed routing as
described above. The whole sign-off of R13 is recorded in the run record of
the closing sign-off.
