Hold buffers and the skew plan, release 1.3
===========================================

Release 1.2 (commit 1fc6069) held 2,411 hold buffers on its recovered
database, against 925 in release 1.1. This record gives the cause, read on
the routed and extracted database of R28 (the database that S29 and S30
signed off), the trials R29 to R31 that decided the skew plan of the block
specification, section 9.7, and the figures of the release.

1 Method
========

``make report-hold`` groups the buffers by the endpoints that they feed.
``make report-hold-paths`` then takes every buffer of each group, times the
worst hold path through it at FF in the mode that the group belongs to, and
splits it into the launch clock arrival (early), the capture clock arrival
(late), the library hold time, the uncertainty, the data delay with and
without the hold buffers, and the clock gate and buffer level of each clock
path. For R28 it read S30's FF parasitics (``HOLD_SPEF``). For the trials it
extracts the database itself. The data delay without the buffers is the
path's delay less each buffer's delay and the wire into it, so it ignores
the lighter load that the driver would see without them.

2 Diagnosis on R28
==================

The worst path through each buffer was grouped by its launching and
capturing branch. The table below gives the largest sets. Skew is the
capture arrival less the launch arrival (late against early), and slack
without buffers is the path's slack less the buffers' delay.

======================================== ===== ======= ========= ========= ==============
Launch branch to capture branch          Ends  Buffers Skew      Bare data Ends short
                                                                           of 8 ps bare
======================================== ===== ======= ========= ========= ==============
Write gate (6 levels) to bank gates      850   1,622   -2 to 8   45 to 64  850
Transmit (hclk) to shadow, shift mode    249   289     13 to 19  42 to 52  4
Committed to transmit (hclk)             59    59      30 to 33  42 to 45  54
CSI ports to the input gate              70    120     23 to 26  24 to 54  67
Read gate to sweep gate                  11    11      31 to 36  45 to 49  11
======================================== ===== ======= ========= ========= ==============

Sampled lines of ``make report-hold-paths`` on R28 (ps, FF):

.. code-block:: text

   group           launch                   endpoint                       clk L  clk C  skew  hold  data  n  bare  slack  capture branch
   SRAM write pins sram_data[143]/CLK       gen_bank[2]...wd_in[15]        169.4  171.2   1.7  50.0  82.9  2  57.3  23.1  gen_bank[2]...u_clock_gate/7
   SRAM write pins sram_data[241]/CLK       gen_bank[3]...wd_in[49]        170.2  170.6   0.4  50.0  90.8  2  52.2  32.4  gen_bank[3]...u_clock_gate/7
   core (shift)    transmit_q[105]/CLK      shadow_q[105]/D                177.2  193.3  16.1   7.8  59.4  1  42.6  27.5  u_shadow_gate/7
   hclk            committed_q[88]/CLK      transmit_q[88]/D               174.2  206.8  32.6   3.8  55.5  1  43.5  17.1  u_transmit_gate/8

The three causes:

* SRAM write pins (1,666). The write data registers are clocked behind the
  write path's gate, six buffer levels from the pin, and reach the SRAM
  pins' arrival within a few ps at FF (-2 to 8 ps, late against early). The
  SRAM pins need 50 ps of hold and the data path is 45 to 64 ps, so every
  data pin took one or two buffers. In release 1.1 the free tree reached
  these registers about 30 ps after the SRAM pins and the data pins took
  none. The 44 other buffers of the group sit at the address and control
  pins, as in 1.1.
* Register to register on ``core_clk`` (321). 289 of them sit on the
  configuration crossing from the transmit stage (hclk) to the shadow stage
  in shift mode. On extracted wires only 4 of those 249 ends need a buffer
  at the tree's 8 ps margin. The route stage inserted 279 of them on the
  global-route estimate, which read this crossing up to 10 ps worse.
* The gated core branches arrive up to 12 ps after the free registers at
  FF (R30, which keeps R28's register tree: read +12.0, sweep +11.6 ps),
  which costs the read to sweep paths 11 buffers. Moving a late gate up the tree was tried in R23 to R25
  for release 1.2 and failed on the port budgets.

3 Trials
========

Each trial ran the flow from the placed database of release 1.2 at eight
threads and was judged on the recovered database by ``make report-hold``.

* R29 (a trial form of commit 5ea2209, not committed). The write data registers get one
  BUFx4f per clock leaf, then one more stage at a time, until they lag the
  SRAM pins by 60 ps at FF on the placement estimate: three stages, 69.7 ps.
  SRAM write pins fell from 1,666 to 76 and the total to 865. The chain
  crossings from the write queue into the write data registers took 91
  buffers (SI group 146), and the configuration crossing still took 302.
* R30 (commit 5ea2209). The plan's 55 ps (two stages, 58.8 ps estimated,
  55.6 ps extracted), the scan segments walked in tree order after the
  delay buffers are in, and the committed and transmit stages balanced to
  the shadow stage plus 22 ps at FF (one BUFx4f ahead of each gate). The
  route stage's shift-mode repair fell from 292 to 2 buffers. Total 595.
* R31 (not kept). The committed stage 11 ps later again, so that it leads
  the transmit stage. Its 59 crossings to the transmit stage cleared, but
  the staging to committed paths took 252 buffers (hclk group 353, total
  659).
* R32. R30's flow with the configuration gates found by their registers,
  which gave R30's database again (595 buffers, the same groups).
* S33 (the sign-off call on commit 8cd6edb, flow run R33 equal to R30)
  failed the sign-off command's clock slew limit at TT: 83 of 14,568
  clock pins over 60 ps, worst 74.4 ps at ``u_history.sram_data[23]``,
  behind a BUFx4f that drives a whole leaf of write data registers. The
  project's clock check limits clock slew by the constraints' 200 ps at SS
  and FF only, and passed (118.2 ps at SS). Everything else of S33 passed
  (27 checks, setup +19.2 ps, hold +2.2 ps). The call was stopped after
  the recovered run.
* R34 (stopped at the tree). A BUFx12f drives the registers of each leaf
  and BUFx4f stages go ahead of it. At the plan's 55 ps it took three
  stages (63.7 ps estimated).
* R35 (commit c1c302b). The plan's lag is the derived 41 ps on extracted
  wires plus the 3 ps by which the estimate reads it higher, 45 ps, which
  two stages reach (52.8 ps). A probe of the extracted database with the
  TT libraries read a worst clock-pin slew of 41.2 ps at TT (a bank gate's
  clock pin), where the same probe on S33's database read 77.6 ps and 88
  pins over 60 ps.

============================== ======= ======= ======= ======= =======
Group                          R28     R29     R30     R31     R35
============================== ======= ======= ======= ======= =======
SI within a chain segment      46      146     76      88      62
``scan_in`` ports              54      36      50      44      50
CSI inputs                     120     63      76      68      78
SRAM write pins                1,666   76      77      77      88
Register to register, core_clk 321     338     21      25      26
Register to register, hclk     193     189     292     353     250
AHB inputs                     11      17      3       4       1
Total                          2,411   865     595     659     555
Setup at SS after the ECO      +19.0   +14.4   +13.8   +13.8   +19.3
============================== ======= ======= ======= ======= =======

The hclk group rose from 193 to 292 in R30 and stands at 250 in R35. The committed to transmit
crossing, now both a BUFx4f later, took 186 ends at 30 to 34 ps of skew
against 59 before. That group has no bound, and R31 shows that moving the
committed stage on only shifts the misses to its own inputs.

4 Figures of R35
================

Read on R35's recovered database, extracted, at FF unless named:

* Write data registers 49.3 ps after the SRAM pins at FF and 81.9 ps at SS.
  Worst hold at a ``wd_in`` pin +12.0 ps, worst hold at the registers' D
  pins +26.0 ps and at their SI pins +6.7 ps, worst setup into them
  +17.2 ps at SS, worst setup at a ``wd_in`` pin +287.5 ps at SS.
* Worst hold of the configuration crossing at the shadow stage in shift
  mode +19.4 ps.
* SRAM lead over the lane input registers 32.5 to 38.0 ps at SS and 23.1 to
  27.2 ps at FF. Worst clock slew 63.8 ps at SS at a tree buffer's input.
* Of the 88 buffers at the SRAM write pins, 40 sit at address pins, whose
  registers stay behind the write path's gate, and 48 at chip enable and
  write enable pins, whose registers stay on the free tree.

5 The signed-off call
=====================

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in a fresh clone
of commit 3fbd607, with the lock reference present and an empty ``build/``,
ran R35's flow again as R36 (the same hold repair counts, call by call) and
signed it off. The lines of S35 and S36 are:

.. code-block:: text

   SIGNOFF PASS genzano_dve: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS | 0.026093 ns (at least 0), u_ingest.data_q[51]$_DFFE_PP_/QN to u_ratio.pi_iq_low_q[20]$_DFF_P_/D
   slack hold/func/FF  | 0.001448 ns (at least 0), u_history.sram_address[51]$_DFFE_PP_/QN to u_history.gen_bank[6].u_bank.u_macro/addr_in[3]
   clocks slew/func/TT | 32.419 ps (at most 60), u_profile_sync.buffer_q[217]$_DFF_P_/CLK; 0 of 14568 pins over
   SIGNOFF PASS genzano_dve_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack setup/func/SS | 0.017367 ns (at least 0), res_tready to u_result.res_tdata[12]$_DFFE_PP_/D

The own checks of the same call:

.. code-block:: text

   PASS readback-views (42 s)         capacitance/ss and /ff: 213 input pins, largest difference 0.000052 fF
   PASS check-clocks-recovered        scan_en/flop/ss latest 1115.1 ps, limit 1120 ps; scan_mode/ss 1094.0 ps, limit 1100 ps
   PASS power-idle-final              idle target met: 1.2285 mW other than leakage against 2.1969 mW of leakage
   PASS power-idle-recovered          idle target met: 1.2275 mW other than leakage against 2.1436 mW of leakage
   PASS report-hold                   555 hold buffers, bound 925; SRAM write pins 88, bound 372; core_clk 26, bound 30
   PASS trace-compare                 15 of 15 runs match 6f3b12b at every port and time step
   18 passed, 0 failed                (91.6 minutes)

The bounds of ``make report-hold`` were seen to fail once on a lower bound:
with ``HOLD_MAX_CORE=20`` on R30's recovered database (21 buffers) it printed
``FAIL  bound  register to register, core_clk: 21 hold buffers, bound 20``
and exited 1. The ``scan_en`` limits of ``make check-clocks`` failed with
``SCAN_LIMITS='scan_en/flop/ss 1240'`` on R32 (1,243.4 ps), and R35's
recovered database failed the limits set from R33 on ``scan_mode`` (1,094.0
ps against 1,030 ps) before they were set from R35.

A draw of DRC windows with seed 5 on the recovered database of the call
(run S38, ``signoff run --only drc --seed 5``) passed, 3 of 3 items, no
violation on its 92 windows.

The sign-off command was then run with ``--release`` on the recovered
configuration in a clone of commit be68c30 (3fbd607 with S35's and S36's
record), on the call's build (run S37):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS genzano_dve_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

``bash .ci/run`` in a fresh clone of 3718281 with an empty ``HOME`` passed
(run C11, ``8 passed, 0 failed``, 1,013 s), and again in a fresh clone of
e7a3bce, which adds documents and run records (run C12, 8 passed, 991 s).

The hold buffers of the recovered database are given by group in the table
below, 1.1 and 1.2 from their release records and 1.3 from the call.

=============================== ========= ========= =========
Group                           1.1       1.2       1.3
=============================== ========= ========= =========
SI within a chain segment       23        46        62
SI after a lockup latch         0         0         0
``scan_in`` ports               44        54        50
CSI inputs                      126       120       78
SRAM write pins                 372       1,666     88
Register to register, core_clk  30        321       26
Register to register, hclk      294       193       250
AHB inputs                      36        11        1
Total                           925       2,411     555
=============================== ========= ========= =========

6 Not run, and not checked
==========================

The project's clock check limits clock slew by the constraints' 200 ps at
SS and FF only, so the sign-off command's 60 ps at TT was first met in S35.
The TT probe of R35 is a script run by hand and not committed. The
write data lag and the hold at the SRAM pins rest on the typical-only SRAM
view. The clock tree's power on the workload at TT rose from 6.60 mW (S29)
to 7.11 mW (S35), 7.6%, with the 84 delay buffers, over the 5% allowed for
a delay at a branch root. A clone of the write path's gate with one delay
at its root, which would cost a few buffers, was not tried. The leakage of the cells at SS rose by 2.7% from a
different course of the setup repair, which was not traced further. Both
were taken up in release 1.3.1 (record "Clock power and leakage of the skew
plan, release 1.3.1").
