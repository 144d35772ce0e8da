.. ===========================================================================
.. flow_checks.rst   Checks of the final database against the pending list
.. ===========================================================================

=====================================
Run F1: checks of the final database
=====================================

``make check-flow`` reads the final DEF of the flow with the platform and
SRAM LEFs, the SS and FF Liberty as the flow's corners set them, and
parasitics extracted with the platform's rules. It reads the functional and
the shift SDC in turn, and takes the router's markers from the report of the
last routing stage. It runs in the layout tool with 4 threads, because
OpenROAD alone spent over four minutes on the SDC's port budgets and the grid
check of this design. The whole check takes 23 s.

1 Final database
================

Every item passed except the router's markers, which are pending. The
results are given in the table below.

================== ========= ==================================================
Item               Result    Figure
================== ========= ==================================================
sdc/func, shift    PASS      both SDCs read without warnings
check_setup/func   PASS      core_rst_n and hresetn bounded by set_max_delay,
                             10 unread AHB inputs
check_setup/shift  PASS      clean
setup/func         PASS      +18.73 ps SS, +143.67 ps FF
hold/func          PASS      +26.33 ps SS, +9.79 ps FF
setup/shift        PASS      +4716.60 ps SS, +4823.70 ps FF
hold/shift         PASS      +26.33 ps SS, +9.79 ps FF
placement          PASS      check_placement clean, 475,019 instances placed
macros             PASS      16 inside the notched core, on the 0.001 um grid
supplies           PASS      every supply pin on VDD or VSS, grid connected
routed_nets        PASS      87,365 nets of two or more pins, all with wires
router_markers     PENDING   264 markers, all at the CSI pins
================== ========= ==================================================

The timing figures equal those that the ECO stage printed after its own
extraction. The two reset inputs have no input delay, and their paths are
timed by the SDC's set_max_delay. The unread inputs (``haddr[1:0]``,
``hburst``, ``hprot`` and ``htrans[0]``) drive nothing, so they end no path.

The router's report holds 132 Short and 132 Lef58SpacingEndOfLine markers,
all on M4. Each names one of the 132 CSI pins against an obstruction with no
owner, and each lies at x = 146.664 um, the notch's inner edge. They are the
markers that run R3 left (see the run record on routing into the SRAM band),
and sign-off's own routing check counts none of them, so they are listed in
the pending file under ``check-flow/router_markers/notch``; markers anywhere else fail ``router_markers/other``.

2 Damaged inputs
================

Each damaged input below was caught by its own item, and the check ended
with exit 1.

================================ ===================================================
Damage                           Check output
================================ ===================================================
wiring of net ``_1000_``         ``FAIL routed_nets 1 nets with pins and no wires
removed from a copy of the DEF   (_1000_)``
pending file without the         ``FAIL router_markers 264 markers in
marker row                       6_route_drc.rpt ...``
``set_load`` on ``csi_tstrb[*]`` ``FAIL sdc/func 1 warnings reading func_extra.sdc:
added to the functional SDC      STA-0366 port 'csi_tstrb[*]' not found.``
================================ ===================================================

A missing router report fails ``router_markers`` as not evaluated, which no
pending row can excuse.

3 Not checked
=============

The router's report is taken as it stands, so a pending row on its markers
would also cover a new marker elsewhere. The output gives how many of the
markers lie at the CSI pins, and that figure must be compared with the row
by hand. An unrouted net is one with no wire at all, and an open inside a
routed net is left to sign-off's routing check.
