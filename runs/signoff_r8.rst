.. ===========================================================================
.. signoff_r8.rst   Whole sign-off of the routed database of run R8
.. ===========================================================================

=============================================
Runs S7 to S10: sign-off of run R8
=============================================

Run S8 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit f922008, with an empty ``build/``. The clone rebuilt synthesis, the
flow to GDS and the leakage recovery in 288 s, and its final DEF, placed
DEF and netlist are byte for byte those of run R8. The sign-off command then
ran on the final database with four cores in 75 minutes and ended in
SIGNOFF PASS, with 27 checks passed and lock, frozen, antenna, rebuilt,
levels, faults and record not applicable. The record check wrote 17
figures to ``runs/signoff.csv``, which later runs are compared with.

Run S7 had started the same sign-off on R8 in the working tree, and was
stopped after 25 minutes. The testbench then gave its top a ``LANES``
parameter for the runs at other lane counts. The design check allows the
bench no override of the design's parameters, and the gate-level builds
have no such parameter, so design failed and gate simulation, power, IR
and mutants could not build the bench. The bench now builds other lane
counts from a copy of the top (commit 710d5cf).

The report's lines read as follows (``build/signoff/genzano_dve/report.json``
of the clone).

::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  crossings    9 of 9 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   lock         (no lock reference in the clone, so nothing was compared)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS genzano_dve: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the table below against run S2, the first
full sign-off on the routed database of R3.

=================================== ================ ================
Figure                              S2 (R3)          S8 (R8)
=================================== ================ ================
Verdict                             FAIL             PASS
Setup slack, func, SS               +24.4 ps         +7.5 ps
Setup slack, func, TT               +110.5 ps        +115.4 ps
Setup slack, func, FF               +149.5 ps        +164.2 ps
Hold slack, func, SS                +26.4 ps         +27.1 ps
Hold slack, func, FF                +9.0 ps          +8.6 ps
Setup slack, shift, SS              +4.73 ns         +4.66 ns
Clock skew                          23.5 ps          32.4 ps
Port-register skew                  13.5 ps          9.0 ps
Largest clock-pin slew, TT          27.3 ps          26.3 ps
IR drop, worst rail                 12.37%           2.05%
Placed cells                        81,519           83,497
Utilization                         54.1%            54.4%
Wire length                         412,161 um       409,539 um
Power on the workload, TT           163.4 mW         163.4 mW
Coverage, lines and branches        96.6%, 94.5%     96.6%, 94.5%
Mutants, all and control            100%, 90%        100%, 90%
=================================== ================ ================

The setup slack at SS fell from +24.4 to +7.5 ps. The five worst paths end
at ``scan_out`` ports, which the functional mode times against ``core_clk``
with the default 400 ps budget from the last flop of a chain (+7.5 to
+9.3 ps). The next ones run from ``csi_tvalid`` into ``u_ingest.data_q``
(+9.7 ps), through three hold buffers that the zero minimum input delay of
the CSI budget calls for. The flow's own extraction read the database at
+4.9 ps.

Several things were not judged. The lock check had no reference in the
clone, so the locked files were compared in a separate run in the working
tree (``--only lock``, 2 of 2 items passed), and CI compares them on every
landing. DRC ran on a sample of 92 windows, and the SRAMs have no layout in
the GDS. The SRAM views are typical only, so slack through the SRAMs, power
and IR drop are estimates. The equivalence and RTL checks compare with scan
held off and leave the scan outputs out, and 1,666 of 44,907 compare points
rest on random simulation. Both mutant survivors are explained in
runs/mutant_survivors.rst.

The flow's recovery stage reads the SDC before it extracts the routed
database, so its port budgets take the mean clock arrival of the placement
estimate. On R8 that made the CSI input paths 5.8 ps worse at SS than after
extraction (-0.43 ps against +5.41 ps on ``u_ingest.data_q[33]``). The
error is pessimistic for setup, so no swap is made on the strength of it,
and the recovery swaps only cells with at least 30 ps of slack.

The same make call went on with the project's own checks, which all passed.
Their results are given in the table below.

=========================== ==========================================================
Step                        Result
=========================== ==========================================================
``recover``                 clean build to GDS and recovery, 288 s
``handoff``                 GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC, 45 s
``scan-flush-final``        14,531 scan flops on 16 chains of 908 and 909, 0 mismatches
``xcheck``                  6,512 core_clk and 1,928 hclk cycles after reset, no X
``check-floorplan-final``   every item passes, 66.7% utilization after placement
``check-clocks-final``      SRAM lead 33.4 to 39.1 ps (SS), 23.4 to 25.9 ps (FF)
``check-clocks-recovered``  the same figures, since recovery leaves the clock cells
``vt-mix-recovered``        SLVT 6.0%, LVT 20.2%, RVT 73.7% of 83,513 instances
=========================== ==========================================================

The Vt mix check was also run on a copy of the final DEF with every RVT cell
renamed to its SLVT twin, and failed as it should (SLVT 79.0% above 25%, RVT
0.0% below 35%, exit 1).

The sign-off of the recovered database in the same make call (run S9) was
stopped after 36 minutes. Its configuration was a copy of the main one that
had missed two later changes: the feed points of the grid before the
channel straps, and a ``scan_out`` crossing entry naming
``u_regs.phase_word_q``. IR could not run, since a source lay on no VDD
wire, and crossings failed one item, while frozen (16 of 16 items) and
slack (39 of 39) passed. Both configurations now include one design file
(commit a17e5fc), and run S10 repeated the recovered sign-off from it.

Run S10 ended in SIGNOFF PASS, with 28 checks passed and lock, antenna,
rebuilt, levels, faults and record not applicable, in 61 minutes. The
frozen check found 8,708 cells resized and none added, removed or moved,
and no net rerouted. The recovered figures are given in the table below.

=================================== ================== ==================
Figure                              S8 (final)         S10 (recovered)
=================================== ================== ==================
Setup slack, func, SS               +7.5 ps            +7.5 ps
Hold slack, func, FF                +8.6 ps            +8.5 ps
Hold slack, func, SS                +27.1 ps           +26.9 ps
IR drop, worst rail                 2.05%              2.05%
Power on the workload, TT           163.45 mW          163.22 mW
Leakage, TT                         2.17 mW            2.13 mW
SLVT, LVT, RVT by instance count    11.5, 21.0, 67.5%  6.0, 20.2, 73.7%
=================================== ================== ==================

The recovery saved 2% of the leakage at TT. Most cells were RVT before it,
and it swaps only cells with 30 ps of setup slack or more. The 8,708 swaps
are worth more at SS, where the flow's own figure fell from 2.75 to 2.55 mW.
