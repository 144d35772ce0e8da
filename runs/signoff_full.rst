.. ===========================================================================
.. signoff_full.rst   First full sign-off of the routed macro
.. ===========================================================================

===========================
Run S2: first full sign-off
===========================

The routed database of run R3 (two lanes, 81,519 placed cells, 86,616
instances with taps and SRAMs, no fill) went through the full sign-off once,
with four cores, in 77 minutes. The flow behind it builds the register trees
and the SRAM branch (run C3), repairs setup and hold at SS and FF in
functional mode and hold in shift mode, routes on M2 to M7 and adds fillers.
The ECO stage found nothing to repair. The verdict was FAIL, with
``crossings``, ``ir``, ``electrical`` and ``record`` open and 25 checks
passed.

Timing passed in both modes at every corner. The slack that sign-off found
is given in the table below against the flow's own extraction.

============== ============ ============ ============ ============
Corner         Setup (ps)   Hold (ps)    Flow setup   Flow hold
============== ============ ============ ============ ============
SS, func       +24.4        +26.4        +15.9        +26.3
TT, func       +110.5       +15.4        not timed    not timed
FF, func       +149.5       +9.0         +151.3       +9.8
FF, shift      +4830        +9.0         not timed    +9.8
============== ============ ============ ============ ============

Clocks passed with a skew of 23.5 ps, a port-register skew of 13.5 ps and a
largest clock-pin slew of 27.3 ps at TT. Routing passed with no marker, so
the 264 markers that the router reports at the notch's CSI pins are its own.
DRC passed on 92 of 459 windows, LVS traced every pin, and equivalence, RTL
comparison, gate simulation, coverage and mutants passed. Power on the
workload run is 163.4 mW, of which 124.2 mW is in the SRAMs.

The failures are listed below.

* ``crossings``: ``core_rst_n`` reaches 633 loads of the synchronous core
  reset. Synthesis built ``u_core_reset_sync``'s scan bypass as an OA222
  whose consensus term still passes the raw pin when ``scan_mode`` is 0.
* ``ir``: 11.9% on VDD and 12.4% on VSS, both in the second SRAM channel
  (x = 158 to 166 um), which drops from 21 mV at its top to 83 mV at its
  bottom. The other channels and the logic stay under 12 mV (1.7%).
* ``electrical``: 48 pins of the ``scan_en`` tree over the 200 ps slew
  limit at SS (270 ps at worst). Case analysis hid the tree from the flow's
  repair. The tree, route and ECO stages now lift it while slews are
  repaired. Rerun from the same placement into a scratch folder (run R4),
  the tree stage buffered four nets and the routed design showed no slew
  violation on the flow's extraction, with SS setup +18.7 ps and FF hold
  +9.8 ps. That database was not signed off.
* ``record``: no row in ``runs/signoff.csv`` yet.

The SRAM clock pins led the lane input registers by 30.9 to 38.6 ps at SS and
20.5 to 25.0 ps at FF on the flow's extraction. The drop check used 130 VDD
and 127 VSS feed points 20 um apart on the M9 straps. The DRC deck ran on a
sample of windows only, and the SRAMs have no layout in the GDS.

The report's lines for the checks that decided the next steps read as
follows (``build/signoff_full/report.json``).

::

   PASS  slack
   PASS  clocks
   PASS  routing
   PASS  drc
   PASS  lvs
   FAIL  crossings
         fail reset/core_rst_n: core_rst_n reaches u_config_sync.u_shadow_gate.u_icg.ENA, which is no flip-flop, ...
   FAIL  ir
         fail drop/VDD: 11.87 % (at most 3), 83.1 mV at u_history.u_read_mux._0329_ (159.273, 4.05)
         fail drop/VSS: 12.371 % (at most 3), 86.6 mV at rebuffer8433 (159.3, 3.78)
   FAIL  electrical
         fail slew/func/SS: 48 pins over; worst rebuffer1163/A 0.2696 ns (at most 0.2)
         fail slew/shift/SS: 48 pins over; worst rebuffer1163/A 0.2696 ns (at most 0.2)
   SIGNOFF FAIL
