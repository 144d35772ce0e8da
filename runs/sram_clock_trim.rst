.. ===========================================================================
.. sram_clock_trim.rst   SRAM clock lead on the routed database
.. ===========================================================================

===================================
Runs R7 and R8: SRAM clock trimming
===================================

The project's clock check (``make check-clocks``) was first run on the
routed database of run R7. Every item passed except the SRAM clock lead at
SS. The 16 SRAM clock pins led the mean of the lane input registers by 54.7
to 58.1 ps, against the window of 0 to 50 ps that the design review sets
for the SRAM branch (DR-4). At FF the lead was 32.6 to 37.2 ps.

The tree stage trims the branch with buffers at its tap until no lead at
the placement estimate is over 60 ps, and stops where the next buffer
could take the smallest lead under 20 ps. It counted 20 ps for a buffer.
On R7 the placement estimate gave 67.1 to 70.7 ps at SS and 39.4 to 44.5
ps at FF, so the 20 ps step stopped the loop before the first buffer. The
extracted routing then took 12.5 ps off the SS lead and 7 ps off the FF
lead.

The loop now trims to 50 ps at the placement estimate, with a floor of
15 ps and a first step of 10 ps. Run R8 (commit 58ca69e) restarted from the
placement of R7. One buffer took 22 ps off the SS lead and 11 ps off the
FF lead at the estimate. After routing the SS setup slack read -43.3 ps on
the SRAM read path, since the read data now leaves later. The ECO stage
repaired it on 89 nets to +4.9 ps.

The figures are given in the table below, from the flow's extraction after
the ECO stage and from ``make check-clocks``.

===================================== ================ ================
Figure                                R7               R8
===================================== ================ ================
Trim buffers                          0                1
SRAM lead, SS                         54.7 to 58.1 ps  33.4 to 39.1 ps
SRAM lead, FF                         32.6 to 37.2 ps  23.4 to 25.9 ps
Lane input mean arrival, SS           331.8 ps         332.8 ps
core_clk skew over registers, SS      31.3 ps          34.6 ps
core_clk skew over registers, FF      24.6 ps          22.8 ps
Worst clock-tree slew, SS             71.3 ps          70.9 ps
Setup slack, SS, before the ECO       not recorded     -43.3 ps
Setup slack, SS, after the ECO        +5.4 ps          +4.9 ps
Hold slack, FF                        +8.9 ps          +8.8 ps
Design area                           not recorded     23,676 um2
===================================== ================ ================

The check's damaged cases were run on R7 (``make check-clocks-cases``), and
each failed on its item:

::

   caught  sram_weak_buffer: sram_lead/ff lead -50.0 ps
   caught  sram_early: sram_lead/ff lead 135.1 ps
   caught  sram_open: sram_lead/ff could not be evaluated
   caught  clock_buffer_weak: clock_slew/func/ss, 36 pins over 200 ps, worst 467.7 ps
   caught  register_open: registers, 1 of 14,551 pins on neither tree

The check extracts once in the layout tool with both corners loaded, and
takes each arrival midway between early and late, so its figures can
differ by a few picoseconds from the sign-off command's. The SRAM figures
rest on the typical-only SRAM view and are estimates. The plan's aim of
25 ps of lead at the typical corner is not checked, since the flow loads
no typical view.

Before R8 replaced it, the database of R7 went through part of a whole
sign-off (run S6, stopped after 31 minutes). Every check that had ended
passed, among them slack (39 of 39 items), electrical, crossings, clocks,
grid, LVS, equivalence, coverage and bench. IR drop, DRC, gate simulation
and mutants had not ended.
