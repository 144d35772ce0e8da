.. ===========================================================================
.. signoff_precheck.rst   Partial sign-off of the first routed database
.. ===========================================================================

=======================================
Run S1: partial sign-off before the run
=======================================

The first routed database (run R2) was judged by sign-off for placement,
routing, crossings, structure, slack, clocks and electrical limits only. The
findings below each changed the flow before the full run.

The structural checks did not run, because the netlist that sign-off writes
from the DEF named a lockup latch and its output net alike
(``scan_lockup_0``), which the netlist reader refuses. The scan stitching now
names the latch's output net ``scan_lockup_N_q``.

Slew failed on the ``scan_en`` tree in both modes, 171 pins over 200 ps at
SS, the worst at ``u_history.sram_enable[1]$_DFF_P_/SE`` (351 ps). Case
analysis holds ``scan_en`` constant, so the repairs after placement left its
tree alone. The clock tree and route stages now repair it with
``repair_design -case_ports``.

Hold failed in shift mode at every corner, 286 to 291 endpoints, the worst
-26 ps at FF from ``u_config_sync.transmit_q[56]`` (hclk) to
``u_config_sync.shadow_q[56]`` (core_clk). The functional constraints take no
hold check between the clocks, and the two trees are not balanced against
each other. The clock tree and route stages now read the shift constraints as
a second mode after the functional repair and repair hold under them.

Placement passed, and the flow's setup and hold slack in functional mode
matched sign-off's within a few ps. The results are given in the table below.

=============== ============================ ===============================
Item            Run S1                       After the changes (run R3)
=============== ============================ ===============================
structure       netlist not read             7 of 7 items pass
slew            171 pins over at SS          see the full run
shift hold, FF  -26.4 ps, 291 endpoints      +9.8 ps in the flow
func hold, FF   +6.9 ps                      +9.8 ps in the flow
=============== ============================ ===============================
