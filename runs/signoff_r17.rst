.. ===========================================================================
.. signoff_r17.rst   Whole sign-off of release 1.1, runs R17 and R18
.. ===========================================================================

==============================================
Runs S20 to S28: sign-off of release 1.1
==============================================

Runs
====

Runs S20 and S21 are one call of ``make signoff SIGNOFF_FLAGS=--record`` in
a fresh clone of commit 0ccc740, with an empty ``build/`` and the lock
reference beside the clone. The call rebuilt synthesis, the flow to GDS
(run R17), the leakage recovery and the hand-off views, ran the sign-off
command with four cores on the final database (S20, 72 minutes) and on the
recovered database (S21), then the project's own checks. R17's final and
recovered DEFs are byte for byte those of trial R16 (run record "Runs R14
to R16: hold repair by call and group"). S20 passed, S21 failed, and the
call ended with 9 of 10 steps passed in 150 minutes.

Runs S24 and S25 are the same call in a fresh clone of commit 6f3b12b, with
eight cores for the sign-off command. Its flow run R18 gave R17's final DEF
byte for byte, and a recovered database without swaps on the test pins'
buffer trees. The call ended with 10 of 10 steps passed in 90 minutes, S24 taking 40
minutes and S25 38.

Runs S22 and S23 drew two more samples of DRC windows (``--only drc``,
``--seed 2`` and ``--seed 3``) on R17's recovered GDS, and runs S27 and S28
the same on R18's. Run S26 is ``--release`` on the recovered configuration.

S21: slew on the scan_en tree
=============================

The recovered database of R17 failed one check (S21, ``build/ci/
signoff-recovered.log`` of the clone):

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst rebuffer9285/A 0.2117 ns (at most 0.2), rebuffer1052/A 0.2117 ns (at most 0.2)
           fail slew/shift/SS: 7 pins over; worst rebuffer9285/A 0.2117 ns (at most 0.2), rebuffer1052/A 0.2117 ns (at most 0.2)
   SIGNOFF FAIL genzano_dve_recovered (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The seven pins are the loads of one inverter, ``rebuffer1053``, on the
``scan_en`` buffer tree. Case analysis holds ``scan_en`` constant in both
modes, so the recovery's timer gave those nets no slew, and the recovery
swapped the tree's cells to slower flavours, since their slack is
unbounded. The repair stages lift the case analysis for the same reason,
and the recovery had not. Run S19, which checked only slack, could not see
it. Commit 6f3b12b keeps the 1,085 cells of the ``scan_en`` and
``scan_mode`` trees out of the recovery. On R17's final database the
recovery then ends at the same leakage (2.470 mW at SS) and SLVT share
(4.4%), and a sign-off run of only the electrical and slack checks on that
recovered database passed (13 of 13 and 39 of 39 items). Every other check
of S21 passed, the frozen check included (16 of 16 items).

Report lines
============

The final database's report in S24 reads as follows (``build/ci/
signoff-final.log`` of the clone, times and most notes left out). S20 gave
the same lines and figures.

::

   PASS  lock         3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      5 of 5 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 46140 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS genzano_dve: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recovered database's report in S25 reads as follows.

::

   PASS  frozen       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 46140 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PASS genzano_dve_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Recovery took the worst setup path at SS to the port path from
``csi_tvalid`` into ``u_ingest.holding_q`` (+15.1 ps), at the recovery's
floor.

The worst setup path at SS runs from
``gen_lane[1].u_lane.u_window.sample_imag_q[0]`` into the window
multiplier's ``imag_low_q[18]`` (+24.3 ps). The worst hold path at FF, in
both modes and both configurations, runs from ``u_history.sram_data[465]``
into bank 7's ``wd_in[17]`` (+2.3 ps), an SRAM write pin whose timing rests
on the typical-only view.

Figures
=======

The main figures are given in the table below against runs S14 and S15, the
sign-off of release 1.0.

=================================== ============ ============ ============ ============
Figure                              S14 (R13)    S15 (R13)    S24 (R18)    S25 (R18)
=================================== ============ ============ ============ ============
Verdict                             PASS         PASS         PASS         PASS
Setup slack, func, SS               +22.3 ps     +11.0 ps     +24.3 ps     +15.1 ps
Setup slack, func, FF               +153.7 ps    +154.8 ps    +169.4 ps    +158.0 ps
Hold slack, func, SS                +27.6 ps     +28.4 ps     +18.7 ps     +23.9 ps
Hold slack, func, FF                +8.9 ps      +8.6 ps      +2.3 ps      +2.3 ps
Setup slack, shift, SS              +4.48 ns     +4.48 ns     +4.48 ns     +4.48 ns
Hold slack, shift, FF               +8.9 ps      +8.6 ps      +2.3 ps      +2.3 ps
IR drop, worst rail                 2.05%        2.05%        2.05%        2.05%
Placed cells                        82,609       82,609       75,801       75,801
Cell area                           12,265.8 um2 12,265.8 um2 11,674.6 um2 11,674.6 um2
Utilization                         54.4%        54.4%        53.0%        53.0%
Wire length                         417,049 um   417,049 um   422,426 um   422,426 um
Power on the workload, TT           163.4 mW     163.1 mW     162.9 mW     162.7 mW
Clock power, TT                     7.99 mW      7.99 mW      7.97 mW      7.97 mW
Leakage, TT                         2.16 mW      2.12 mW      2.15 mW      2.12 mW
Router markers                      0            0            0            0
=================================== ============ ============ ============ ============

The restitch of the chains lengthened the wire by 1.3%. Hold at FF is
thinner than in 1.0, because no repair now pads an end beyond its margin.

Own checks
==========

The own checks of the S24 and S25 call all passed, as given in the table
below (``build/ci`` of the clone).

=========================== ==================================================================
Step                        Result
=========================== ==================================================================
``scan-flush-final``        16 chains of 908 and 909 flops flushed on the recovered netlist
``xcheck``                  6,512 core_clk and 1,928 hclk cycles after reset, no unknown output
``check-floorplan-final``   every item passed, 32 lockup latches, no wire in the notch
``check-clocks-final``      SRAM lead 33.1 to 39.0 ps at SS, 24.4 to 27.4 ps at FF
``check-clocks-recovered``  the same figures on the recovered database
``vt-mix-recovered``        SLVT 4.4% (at most 25%), RVT 74.2% (at least 35%)
=========================== ==================================================================

DRC samples
===========

Each run of the drc check draws 92 of the die's 459 windows of 10 um. The
default draw was the same in S20, S24 and S25. Every window of each draw was
located by the centre of its clipped M2 and M3 shapes, or of its M1 shapes
where it holds one cell only. The results are given in the table below.

======= ============ ====== ========== =============== ===========================
Run     Database     Seed   Violations Stock markers   Rules with stock markers
======= ============ ====== ========== =============== ===========================
S24     R18 final    none   0          46,140          14
S27     R18 recov.   2      0          46,983          14
S28     R18 recov.   3      0          47,106          15 (GATE.ACTIVE.S.4, once)
S22     R17 recov.   2      0          46,983          14
S23     R17 recov.   3      0          47,106          15
======= ============ ====== ========== =============== ===========================

The three draws on R18 cover 182 distinct windows of 459, with 37 and 38
windows shared by the default draw and seeds 2 and 3, and 30 by the two
seeds. Two windows of the seeds hold one cell at a window's edge and could
not be told from a neighbour, so the count may be 184. The other 275 or so
windows were not checked.

Release
=======

Run S26 is ``signoff run signoff/genzano_dve_recovered.toml --release -j 8``
in a fresh clone of commit de3247e (6f3b12b with S24's and S25's record),
with ``build/`` linked to the databases of the S24 and S25 call. It took
39 minutes and ended as follows:

::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS genzano_dve_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
==

Run C7 is ``bash .ci/run`` in a fresh clone of commit 0ccc740 with an empty
``HOME``: 8 passed, 0 failed in 1,195 s. It ran beside S20's flow stages.
Run C8 is the same in a fresh clone of commit de3247e (6f3b12b with S24's
and S25's record): 8 passed, 0 failed in 1,059 s. It ran beside S26.

Not run, and not checked
========================

Sign-off's DRC left about 275 of the 459 windows unchecked. The two DRC
seeds ran at two cores each beside S24 and S25. Paths through the SRAMs,
the SRAM clock lead, power and IR drop rest on the typical-only SRAM view.
Flat timing at the top level was not run. The idle power was not measured.
