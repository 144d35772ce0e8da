.. ===========================================================================
.. signoff_r13.rst   Whole sign-off of run R13 on one commit
.. ===========================================================================

==========================================
Runs S11 to S17: sign-off of run R13
==========================================

Run
===

Runs S14 and S15 are one call of ``make signoff SIGNOFF_FLAGS=--record`` in
a fresh clone of commit c60a40e, with an empty ``build/`` and the lock
reference beside the clone, so that sign-off's lock check applies. The call
rebuilt synthesis, the flow to GDS and the leakage recovery in 328 s, wrote
the hand-off views, and ran the sign-off command with four cores on the
final database (S14, 81 minutes) and on the recovered database (S15), then
the project's own checks. The rebuilt final DEF is byte for byte that of run
R13 in the working tree.

Three earlier attempts did not reach a verdict on a whole call. S11 (commit
a527094) was stopped after 33 minutes, because a probe of the scan flush on
R12's netlist had lost chain 5 at a clock inverter that the ECO stage had
put on it. The chain trace now follows clock inverters (commit 0f881ff). S12
passed ``--release`` and ``--record`` together, which the command refuses:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

S13 (commit b3a2313) passed every check of the final database but routing,
one M4 spacing fault at the notch edge, which run R13 fixed (run record
"Runs R9 to R13: router markers at the notch and scan ends"). Its recovered
sign-off was stopped.

Report lines
============

The final database's report reads as follows (``build/ci/signoff-final.log``
of the clone, times left out).

::

   PASS  lock         2 of 2 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      5 of 5 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 45881 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS genzano_dve: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals item of ``report.json`` reads:

::

   goals sweep_fill_cycles pass 158 (at most 256)
   goals die_area_um2 pass 44431 (at most 44431)

The recovered database's report reads as follows
(``build/ci/signoff-recovered.log`` of the clone). The frozen check
compared it with the final database: no port, logic, clock-tree, placement,
pin, outline or layer change.

::

   PASS  frozen       16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
           note: leakage_power_mw = 2.1193, with no bound
   SIGNOFF PASS genzano_dve_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks
==========

The make call then ran the project's own checks on the recovered database
and the RTL, and ended with every step passed:

::

   PASS recover (328 s)
   PASS handoff (72 s)
   PASS signoff-final (4881 s)
   PASS signoff-recovered (4189 s)
   PASS scan-flush-final (69 s)
   PASS xcheck (1 s)
   PASS check-floorplan-final (85 s)
   PASS check-clocks-final (113 s)
   PASS check-clocks-recovered (134 s)
   PASS vt-mix-recovered (6 s)
   10 passed, 0 failed

Some of their lines:

::

   chain 15  length   908  stitched   908  true      lockups 2  mismatches 0
   PASS  notch wires        no signal wire point in the notch, 1375092 wire statements read
   PASS     sram_lead/ss           16 SRAM clock pins lead the lane input mean of 304.6 ps by 11.6 to 15.9 ps, window 0 to 50
   PASS     sram_lead/ff           16 SRAM clock pins lead the lane input mean of 166.7 ps by 12.6 to 16.9 ps, window 0 to 50
   PASS     clock_slew/func/ss     worst 69.6 ps at clkbuf_leaf_62_core_clk/A (buffer), limit 200 ps
   PASS  SLVT 3.9% at most 25%, RVT 75.9% at least 35%

Figures
=======

The main figures are given in the table below against runs S8 and S10, the
sign-offs of R8.

=================================== ============ ============ ============ ============
Figure                              S8 (R8)      S10 (R8)     S14 (R13)    S15 (R13)
=================================== ============ ============ ============ ============
Verdict                             PASS         PASS         PASS         PASS
Setup slack, func, SS               +7.5 ps      +7.5 ps      +22.3 ps     +11.0 ps
Setup slack, func, FF               +164.2 ps    not read     +153.7 ps    +154.8 ps
Hold slack, func, SS                +27.1 ps     not read     +27.6 ps     +28.4 ps
Hold slack, func, FF                +8.6 ps      +8.5 ps      +8.9 ps      +8.6 ps
Setup slack, shift, SS              +4.66 ns     not read     +4.48 ns     +4.48 ns
Port-register skew                  9.0 ps       not read     6.7 ps       6.7 ps
IR drop, worst rail                 2.05%        2.05%        2.05%        2.05%
Placed cells                        83,497       83,497       82,609       82,609
Wire length                         409,539 um   409,539 um   417,049 um   417,049 um
Power on the workload, TT           163.4 mW     163.2 mW     163.4 mW     163.1 mW
Leakage, TT                         2.17 mW      2.13 mW      2.16 mW      2.12 mW
Router markers                      264          264          0            0
Lockup latches                      16           16           32           32
SLVT and RVT, recovered             6.0%, 73.7%  6.0%, 73.7%  n/a          3.9%, 75.9%
=================================== ============ ============ ============ ============

The worst setup path of S14 runs from ``u_ingest.data_q[57]`` into the ratio
unit. Recovery took S15's worst to the clock-gating check from the core
reset synchronizer into the enable of ``u_profile_sync.u_buffer_gate``,
which the recovery stage had read 4.3 ps looser (block specification,
section 10.5). Coverage (lines 96.6%, branches 94.5%) and mutants (100% and
90%) are unchanged from S8, since the RTL and the bench did not change.

Release runs
============

Run S16 is ``signoff run signoff/genzano_dve.toml --release`` on the final
database, in a clone of commit 2e3b0b5 (c60a40e with S14's record) whose
``build/`` holds the databases of the make call. It ran beside S15 and
ended as follows; its record check compared 19 figures with S14's:

::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS genzano_dve: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run S17 is the same on the recovered configuration, in a clone of commit
548411f (with S15's record), started when S15 had ended. It took 69
minutes and ended as follows:

::

   PASS  frozen       16 of 16 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS genzano_dve_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
==

``bash .ci/run`` in a fresh clone of commit c489150, whose build equals
c60a40e's, with an empty ``HOME``, ended with ``8 passed, 0 failed`` in
16 min 49 s, and again in a fresh clone of commit 6735434, whose changes
from c489150 are documents and run records only, in 16 min 0 s. Its sign-off step now runs coverage as well
(``PASS  coverage     3 of 3 items passed``), its flow routed with no
marker in the router's report, and its lock check is not applicable there,
since a clone in CI has no lock reference.

Not judged
==========

The DRC deck ran on 92 of the die's 459 windows, and the SRAMs have no
layout in the GDS. Every figure that passes through the SRAMs rests on their
typical-only views and is an estimate. The equivalence proof holds scan off,
leaves the scan outputs out and rests 1,665 of 44,909 compare points on
20,000 random cycles. CI compares the locked files on every landing, and
this call compared them in the clone.
