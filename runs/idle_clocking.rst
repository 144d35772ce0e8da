.. ===========================================================================
.. idle_clocking.rst   Idle power measured, and the clocks gated that ran free
.. ===========================================================================

==================================================================
Runs I1 to I3, R19 to R28: idle power and the clocks gated in idle
==================================================================

The block runs one sweep after each hop and then idles. Release 1.1 gated
only the sweep datapath, the configuration sets and the read-back buffer,
so core_clk ran free at the 16 SRAM clock pins, the ingest, the ratio unit,
the history control and the result stream. This record measures the idle
power of release 1.1, which is the reason for the RTL change of release
1.2, follows the flow through trials R19 to R27, and gives the figures of
the signed-off call R28.

1 Method
========

The sign-off command's power check takes its activity from a run of the
locked testbench only (it refused the idle testbench's run:
``power.workload is plusargs, or one of the bench's runs``), so the idle
figure comes from the project's own ``make power-idle``. The idle testbench
(tests/idle) runs on the sign-off run's final netlist in the four-state
simulator, from X, and must pass. Its FIGURE lines give the idle window
(5,363 to 25,863 ns, 20.5 us with every port idle and both clocks running),
and a second run dumps the design over that window only.
``scripts/vcd_activity.py`` gives every cell pin its toggle rate and duty
over the window. ``scripts/idle_power.tcl`` reads the sign-off run's layout
and TT parasitics, defines no clock, so that clock pins behind a closed gate
take the dump's activity and not their clock's, and writes the power of
every instance. ``scripts/power_groups.py`` groups it. The SRAM clock pins
are charged 1.345 pJ a transition from the SRAM's Liberty view, and the
rest of the SRAM's power is given apart. The sign-off configuration's 4 mW
a macro for the IR analysis is not in any group and is given apart.
``make power-workload`` groups the sign-off run's own workload power the
same way.

Each script was seen to fail on a bad input: ``power_groups.py`` on a
non-numeric line (``line 1001 is not numeric``) and on a table without the
SRAMs (``found 0 SRAMs, the block holds 16``), ``vcd_activity.py`` on a dump
cut in its header (``variable not understood``), and the idle target on
release 1.1's figures (``idle target missed: 68.8811 mW other than leakage
against 2.1912 mW of leakage``, exit 1).

2 Idle power of release 1.1
===========================

Run I1 measured the final layout of release 1.1 (S24's layout and
parasitics, commit 6f3b12b with the idle testbench and the scripts above).
The testbench passed on the netlist. The groups are given in the table
below, in mW at TT.

============================== ==========
Group                          Idle, mW
============================== ==========
SRAM clock pins                58.107
Other SRAM power               0.000
Clock tree and gates           3.954
Registers                      6.820
Combinational logic            0.000
Leakage, standard cells        0.129
Leakage, SRAMs                 2.062
Other than leakage             68.881
Leakage                        2.191
IR estimate, apart             64.000
============================== ==========

The registers on the free clock were the history buffer's (3.708 mW, its
SRAM input registers and write queue), the ratio unit's (1.999 mW), the
sweep control's (0.405), the ingest's (0.315), the result stream's (0.202)
and the crossings' (0.126). The same script on S24's workload gives
98.902 mW in groups plus the 64 mW IR estimate, 162.9 mW as S24 reports,
with 58.107 mW at the SRAM clock pins.

3 SRAM bank gates
=================

A gate at each SRAM pin, enabled by the bank's registered chip enable
(commit b7a0b9e), stops the largest group. The first trial hung the gates
where the macros' clock pins had been, at the end of release 1.1's branch.

* R19 (commit 159065c, "T1" in the commit messages). The RTL wrapper's
  ICGx2 drives the macro's 25 fF clock pin in about 100 ps at SS. The pins
  came out 41 to 52 ps after the lane input registers at SS and 7 to 15 ps
  after them at FF, and the tree's hold repair placed 5,776 buffers.
* R20 (commit 87c37f5, "T2"). The flow sizes the bank gates as ICGx8DC
  (about 45 ps) and builds the branch of BUFx12f buffers up to 60 um apart
  from a BUFx12f tap. The routed leads were 44.2 to 47.9 ps at SS and 18.5
  to 22.6 ps at FF, inside the 0 to 50 ps window. Hold buffers rose to
  2,135, 559 of them on the core's shadow configuration registers.

The 60 um branch is longer in wire than the register tree, so its FF lead
is a smaller share of its SS lead than release 1.1's (24.4 to 27.4 ps at FF
against 33.1 to 39.0 ps at SS).

4 Gated branches
================

The tree builder balances a gated branch against the free registers only
coarsely, and builds the hclk tree apart from core_clk. Shift mode times the
functional paths between the two domains on one edge.

* R21 (commit 08ddb65). In R20 the transmit branch (hclk) arrived 12 ps
  before the core registers at FF. ``flow/balance_gates.tcl`` delays a
  clock at its pin to the latest clock and an early gated branch by buffers
  ahead of its gate. hclk took one buffer, and the shadow registers' hold
  buffers fell from 559 to 290 (1,547 in all).
* R22 (commit 1314464, the five RTL gates of section 9.6 of the block
  specification). hclk came out 17 ps after core_clk, so core_clk took two
  buffers at its pin. The write, read and sweep branches came out 10 to
  11 ps after the free core registers, hold buffers rose to 2,979 (1,820 at
  the SRAM write pins), and extraction left ``u_ingest.data_q[87]`` at
  -3.27 ps of hold at SS, which the repair leaves to the CSI pads.
* R23 (commit 77b61c6). Late gates moved up the tree. The ECO ended at
  +8.6 ps of setup at SS, and two CSI data bits missed hold at SS.
* R24 (commit 9fcb42b, stopped at routing). With a step kept only where it
  brought a branch closer, and the ECO padding the CSI inputs, the
  core_clk tree, later by two buffers, took 35 ps at SS out of
  ``csi_tvalid``'s hold to ``u_ingest.valid_q`` in shift mode, whose port
  budgets stay fixed (-16.4 ps).
* R25 (commit da83995, stopped at routing). Only hclk is delayed at its
  pin. The sweep branch, 7,536 registers, moved up the tree, which moved
  the mean arrival of the core registers that the port budgets count from,
  and the CSI inputs missed hold by up to 49 ps at SS.
* R26 (commit afcd864). Only early branches are delayed, and the SRAM trim
  buffer is a BUFx12f. The ECO ended at +19.0 ps of setup at SS and +5.3 ps
  of hold at FF, with the SRAM leads 32.4 to 37.4 ps at SS and 22.7 to
  27.0 ps at FF. Hold buffers: 2,411.
* R27 (the tree of commit f3edaa3, reverted in f755245). Keeping every
  clock buffer out of timing repair gave 2,402 hold buffers and +12.2 ps of
  setup. The lane registers' FF arrival fell by 21 ps between the route
  estimate and extraction in R26 and R27 alike, so the repairs were not its
  cause.

R28 is R26's flow, run by the sign-off call. The trials' figures are given
in the table below: slack after the ECO in the functional mode, the SRAM
leads after the ECO, and the hold buffers of the recovered database.

===== ============ =========== ================= ================= ============
Run   Setup SS     Hold FF     SRAM lead SS      SRAM lead FF      Hold buffers
===== ============ =========== ================= ================= ============
R20   +15.5 ps     +5.1 ps     44.2 to 47.9 ps   18.5 to 22.6 ps   2,135
R21   +12.7 ps     +5.3 ps     42.2 to 45.5 ps   17.6 to 21.8 ps   1,547
R22   +14.2 ps     +2.8 ps     20.2 to 24.8 ps   19.1 to 22.7 ps   2,979
R23   +8.6 ps      +4.3 ps     8.6 to 11.9 ps    16.0 to 19.3 ps   2,171
R26   +19.0 ps     +5.3 ps     32.4 to 37.4 ps   22.7 to 27.0 ps   2,411
R27   +12.2 ps     +5.2 ps     32.1 to 36.4 ps   22.1 to 26.1 ps   2,402
===== ============ =========== ================= ================= ============

5 The signed-off call
=====================

One ``make signoff SIGNOFF_FLAGS=--record`` call in a fresh clone of commit
1fc6069, with the lock reference present and an empty ``build/``, ran the
flow (R28, the same slacks as R26 to the hundredth of a ps) and then 15
steps, all of which passed in 107 minutes. The sign-off command gave SIGNOFF
PASS on the final database (S29, 28 passed) and on the recovered one (S30,
29 passed, frozen 16 of 16). The lines of S29 and S30 are:

.. code-block:: text

   figures: ... power_mw=105.12 period_ns=0.7407 setup_slack_ns=0.02379 hold_slack_ns=0.002494 ...
   SIGNOFF PASS genzano_dve: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=104.89 period_ns=0.7407 setup_slack_ns=0.018092 hold_slack_ns=0.002494 ...
   SIGNOFF PASS genzano_dve_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own steps of the call, and what they gave, are listed below.

* ``check-clocks``: the SRAM pins lead the lane input registers by 32.4 to
  37.4 ps at SS and 22.7 to 27.0 ps at FF, behind the bank gates, on the
  final and the recovered database. The worst clock slew is 63.0 ps at SS
  over 15,684 clock-tree pins, 56 of them gates.
* ``power-idle`` with the idle target held: ``idle target met: 1.2277 mW
  other than leakage against 2.1836 mW of leakage``.
* ``report-gates``: the worst enable has +99.28 ps at SS (the run record of
  the worst paths, section 6).
* ``trace-compare``: ``TRACE PASS 15 of 15 runs match 6f3b12b at every port
  and time step, 30 ports, 4729842 value changes compared``.
* ``scan-flush``, ``xcheck``, ``check-floorplan``, ``vt-mix`` (SLVT 3.9%,
  RVT 75.4%) and ``report-hold`` passed as in release 1.1.

6 Idle and workload power, 1.1 against 1.2
==========================================

The idle power of R28 (run I3, ``power-idle`` of the call) and of release
1.1 (I1), and the workload power of S29 and of S24, are given by group in
the table below, in mW at TT. The idle figures are the project's own, from
the idle testbench's window; the workload figures are the sign-off
command's power by instance, grouped by ``power-workload``. Every SRAM
figure rests on the typical-only SRAM view and is an estimate.

============================== ========== ========== ============ ============
Group                          Idle 1.1   Idle 1.2   Workload 1.1 Workload 1.2
============================== ========== ========== ============ ============
SRAM clock pins                58.107     0.000      58.107       3.162
Other SRAM power               0.000      0.000      0.073        0.050
Clock tree and gates           3.954      0.767      7.972        6.602
Registers                      6.820      0.459      19.876       18.308
Combinational logic            0.000      0.001      10.721       10.851
Leakage, standard cells        0.129      0.121      0.090        0.086
Leakage, SRAMs                 2.062      2.062      2.062        2.062
Other than leakage             68.881     1.228      96.749       38.973
Total                          71.072     3.411      98.902       41.121
IR estimate, apart             64.000     64.000     64.000       64.000
============================== ========== ========== ============ ============

In idle, 0.46 mW of registers stay on the free clock: the profile
crossing's synchronizers and handshake (0.115 mW), the history buffer's
strobes and bank enables (0.094), the ingest's ready logic, framing and
slot-valid bits (0.080), the sweep control (0.070), the AHB slave at
400 MHz (0.038) and the ratio unit's valid bits (0.025). The clock tree up
to the gates and the gates themselves take 0.77 mW. The plan's estimate was
0.9 to 1.5 mW, against 1.23 mW measured, and the target (below the leakage
of 2.18 mW) is met. A first measurement on trial R23 (run I2, its own
sign-off power run at commit 77b61c6) gave 1.233 mW against 2.207 mW. On the workload the SRAM clock pins fall from 58.1 to
3.2 mW, since a bank now takes an edge only when it is read or written, and
the power with the IR estimate falls from 162.9 to 105.1 mW.

7 Hold buffers
==============

The hold buffers of the recovered database are given by group in the table
below, from ``make report-hold`` (1.1: R18; 1.2: R28).

=============================== ========= =========
Group                           1.1       1.2
=============================== ========= =========
SI within a chain segment       23        46
SI after a lockup latch         0         0
``scan_in`` ports               44        54
CSI inputs                      126       120
SRAM write pins                 372       1,666
Register to register, core_clk  30        321
Register to register, hclk      294       193
AHB inputs                      36        11
Total                           925       2,411
=============================== ========= =========

No new group appears, but the SRAM write pins and the core registers take
more. The SRAM input registers now sit behind the write path's gate, and
after extraction that branch reaches them about when the bank gates reach
the SRAM pins at FF (in R26, ``u_history.sram_data[486]`` at 179.9 ps
against bank 7's pin at 180.4 ps, placement estimate), where in release
1.1 the free tree reached them about 30 ps after the SRAM pins. The SRAM
pins need 50 ps of hold, so nearly every write pin takes one or two
buffers. The gated core branches arrive 4 to 10 ps after the free core
registers at FF (section 4), so paths from free into gated registers take
the rest. Moving late gates up the tree (R23 to R25) and holding the tree
out of repair (R27) did not lower the count. The buffers add 191.5 um2 of
cell area and 2.8 uW of leakage at SS.

8 Not run, and not checked
==========================

The idle window is one run of the idle testbench (``+test=idle``) on the
final netlist. The runs with a reset in idle were not measured for power,
and the recovered database's idle power was not measured; its leakage is
given by corner in the integration notes. The idle power rests on the
dump's activity at every pin, with no glitch power, and on the sign-off
run's TT parasitics. The trials R19 to R27 were not signed off, and R24 and
R25 were stopped at routing. The write path's branch was not delayed
against the SRAM pins, which would move the SRAM write pins' hold buffers
into setup slack of the write path, and no trial measured that.

9 Release
=========

``signoff run signoff/genzano_dve_recovered.toml --release`` in a clone of
commit 650670d (1fc6069 with S29's and S30's record in runs/signoff.csv),
with the build of the call linked, gave SIGNOFF PASS, 30 passed, record 19
of 19 (run S32):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS genzano_dve_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

A draw of DRC windows with seed 4 on the recovered database (run S31, in
the clone of 1fc6069) found no violation on its 92 windows. ``bash
.ci/run`` in a fresh clone of 650670d with an empty ``HOME`` passed (run
C9, ``8 passed, 0 failed``, 1,224 s), and again in a fresh clone of
62ad71d, which adds documents only (run C10, 8 passed, 1,073 s).

