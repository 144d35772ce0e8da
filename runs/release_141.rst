The AHB slave's ready output in a repeated hclk reset, release 1.4.1
===================================================================

Release 1.4 (commit c6eb6cf, runs S48 to S50) raised ``hreadyout`` between
two hclk edges when ``hresetn`` fell again while an access taken after its
rise was held, and its ``make signoff`` call failed four of the project's
own checks. Release 1.4.1 repairs the AHB slave, which lifts the RTL freeze
again, changes the clock tree's configuration stages, and runs the flow and
the sign-off again. This record gives the bug, the repair, the flow runs R48
and R49, the partial sign-off runs before the call, and the call itself.

1 The bug
=========

The locked testbench now ends ``test=hclk_reset`` with four falls of
``hresetn``, 0.3 ns and 2.1 ns after the first and the second hclk edge
after its rise, while a GAINS write taken at the first edge is held with
``hreadyout`` low. On the RTL of release 1.4 the run failed at 53,190.6 ns:
``hreadyout`` rose at the first fall itself.

In release 1.4, ``hreadyout`` was the AND of the data-phase ready flop and
an early-wait flop that the ``hresetn`` pin cleared asynchronously, so the
port followed the pin through the flop's clear arc, on a path that the
timer does not time.

2 The repair
============

* RTL (commit 761a05c). The early-wait flop is gone. In reset the ready
  flop loads the inverse of the pin AND the next address phase: it is high
  from the first edge after a fall, and low after the first or the second
  edge after the rise where an access is taken, which it holds until the
  first edge after the internal release, where the access starts (review
  case SR-5). ``hreadyout`` is that flop's output alone. The pin reaches the
  flop's D pin, where the timer checks it by setup and hold against hclk in
  the AHB inputs' window. The crossing entry of the pin names that flop with
  the address-phase valid flop, which the pin still clears.
* All 12 bench runs passed, among them ``test=hclk_reset`` with the four
  new falls. ``make xcheck`` passed. ``make trace-compare`` passed with the
  same two listed runs, first different at 13,646.863 ns and 14,664.363 ns,
  before the new part of the bench. The sign-off command's lock, design,
  bench, coverage and mutants checks passed on this RTL (5 passed, 5.5
  minutes at 6 jobs), and the three pending rows of ``test=hclk_reset`` were
  removed.

3 Flow runs
===========

Both runs went from synthesis to the recovered GDS at eight threads in
under three minutes.

* R48 (commit 761a05c). The repaired RTL with release 1.4's flow: 66,281
  cells at synthesis. ``make check-clocks`` passed on the final and the
  recovered database (``scan_mode`` latest at 885.1 ps at SS and 424.8 ps at
  FF, recovered, at ``u_regs.mask_q[126]``). ``make report-hold`` failed: 984
  hold buffers against 925, 532 of them between hclk registers. Of those,
  256 stood at the D pins of the transmit stage and 154 at those of the
  committed stage. ``make report-clock-groups`` put the committed stage 5.6
  ps before the transmit stage at FF on extracted wires, and the staging
  branch 22 ps before the committed stage: the tree step had balanced the
  committed stage to the transmit stage and the staging branch to the free
  hclk registers. Between two gated branches the derates keep the early and
  the late arrival about 30 ps apart at FF, and the data paths of these
  stages are one register output and at most a mux, 44 to 55 ps.
* R49 (commit 0506272). The committed stage lags the transmit stage, and
  the staging branch the committed stage, by at least 10 ps at FF on the
  placement estimate (``CONFIG_STAGE_LAG``): three stages ahead of each
  gate, the committed stage at 243.8 ps against 242.7, the staging branch
  at 253.8 ps against 253.8. ``make report-hold`` passed with 621 hold
  buffers, and ``make check-clocks`` passed on both databases. The ECO
  stage kept the tree step's one SRAM clock trim, whose extracted lead stayed
  inside its window (27.7 to 33.0 ps at SS, 22.8 to 28.4 ps at FF).

Hold buffers of the recovered database by group (``make report-hold``):

============================== ======= ======= =======
Group                          R47     R48     R49
============================== ======= ======= =======
SI within a chain segment      33      41      34
``scan_in`` ports              68      42      42
CSI inputs                     155     102     103
SRAM write pins                475     202     198
Register to register, core_clk 280     17      27
Register to register, hclk     292     532     145
AHB inputs                     0       48      72
Total                          1,303   984     621
============================== ======= ======= =======

Of R49's 145 hold buffers between hclk registers, 3 lead to the committed
stage's D pins and none to the transmit stage's. Most lead to the staging
registers (GAINS and STREAM_MASK0 to 7) and the gates in front of their D
pins, and 36 to the profile read-data registers. The staging registers now
capture about 50 ps after the free hclk registers, at FF on extracted
wires, and most of the 72 buffers at the AHB inputs lead to them too.

4 Sign-off before the call
==========================

On R49, the sign-off command with ``--only sdc,constrained,exceptions,
crossings,structure,slack,clocks,electrical`` passed its 8 checks on the
final database (run S51, 10 minutes at 8 jobs): setup +23.3 ps at SS, hold
+2.3 ps at FF at an SRAM address pin, removal +32.0 ps at FF at the hclk
synchronizer. With ``--only parasitics`` on the recovered database (run
S52), ``make readback-views`` passed, its largest AHB difference 0.80 ps
at ``hrdata[7]`` (late, SS) against the tolerance of 3.0 ps. ``make
scan-flush-final``, ``make check-floorplan-final``, ``make vt-mix-recovered``
and ``make report-gates-final`` passed on R49 as well.

5 The signed-off call
=====================

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in a fresh clone
of commit 0506272, with the lock reference present and an empty ``build/``,
ran the flow as R49 (its recovered DEF file is byte-identical to that of
the trial run of the same commit) and signed it off in 53 minutes. The
lines of S53 and S54 are:

.. code-block:: text

   SIGNOFF PASS genzano_dve: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS   | 0.023287 ns (at least 0), gen_lane[0].u_lane.gen_stage[4].u_stage.gen_quarter.u_twiddle.out_real[15]$_DFF_P_/QN to gen_lane[0].u_lane.u_power.real_high_q[17]$_DFF_P_/D
   slack hold/func/FF    | 0.002273 ns (at least 0), u_history.sram_address[55]$_DFFE_PP_/QN to u_history.gen_bank[6].u_bank.u_macro/addr_in[7]
   slack removal/func/FF | 0.031992 ns (at least 0), hresetn to u_hclk_reset_sync.stage2_q$_DFF_PN0_/RESETN
   clocks slew/func/TT   | 26.153 ps (at most 60), u_history.gen_channel[3].u_channel.channel_data[10]$_DFF_P_/CLK; 0 of 14567 pins over
   crossings other/hresetn | 2 crossings
   SIGNOFF PASS genzano_dve_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack setup/func/SS   | 0.017213 ns (at least 0), res_tready to u_result.skid_data_q[25]$_DFFE_PP_/D

The own checks of the same call (``scripts/ci_steps.sh``), with a figure of
each from its log:

.. code-block:: text

   PASS recover                 flow to the recovered GDS, 169 s
   PASS handoff                 GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC, Vt-mix note
   PASS signoff-final           S53
   PASS signoff-recovered       S54
   PASS readback-views          abstract and both views, all passed
   PASS scan-flush-final        16 chains of 908 or 909 flops, 32 lockup latches, SCAN FLUSH PASS
   PASS xcheck                  6512 core_clk and 1928 hclk cycles after the reset release, XCHECK PASS
   PASS check-floorplan-final   62.5% at the floorplan, all passed
   PASS check-clocks-final      scan_mode 843.2 ps at SS, 410.6 ps at FF
   PASS check-clocks-recovered  scan_mode 862.9 ps at SS, 415.3 ps at FF
   PASS vt-mix-recovered        SLVT 6.2% at most 25%, RVT 75.1% at least 35%
   PASS power-idle-final        1.5333 mW other than leakage against 2.2304 mW of leakage
   PASS power-idle-recovered    1.5328 mW other than leakage against 2.1629 mW of leakage
   PASS power-workload          42.28 mW without the IR estimate, 7.84 mW in the clock tree
   PASS report-gates-final      worst gate enable setup at SS 76.1 ps
   PASS report-hold             621 hold buffers, bound 925; SRAM write pins 198, bound 372; core_clk 27, bound 30
   PASS report-clock-groups     staging +51.5, committed +44.9, transmit +36.1 ps at FF
   PASS trace-compare           13 of 13 runs match 6f3b12b; 2 of 2 listed runs equal up to a first difference at an output in reset
   18 passed, 0 failed

The workload's power by group (``make power-workload`` and the same script
on S54's instances, mW at TT):

================================ ========= ========= =========
Group                            1.4       1.4.1     1.4.1
                                 final     final     recovered
                                 (S48)     (S53)     (S54)
================================ ========= ========= =========
Clock tree and gates             7.530     7.844     7.842
Registers                        18.406    18.391    18.367
Combinational                    10.641    10.657    10.403
Leakage                          2.165     2.179     2.130
SRAM clock pins and other        3.213     3.213     3.213
Total with the IR estimate       105.956   106.284   105.955
================================ ========= ========= =========

The sign-off command was then run with ``--release`` on the recovered
configuration in a clone of commit 45eb3be (0506272 with S53's and S54's
record and the documents), on the call's build (run S55, 21 minutes):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS genzano_dve_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

``bash .ci/run`` in a fresh clone of 84b3dd3 with an empty ``HOME`` passed
(run C19, ``8 passed, 0 failed``, 624 s), and again in a fresh clone of
84a28e0 (run C20, 8 passed, 615 s).

6 Release 1.4 is not signed off
===============================

The requirements sign a release off when one ``make signoff`` call gives
SIGNOFF PASS at every level and the project's own scripts pass. The call of
release 1.4 (S48, S49) gave SIGNOFF PASS on both databases, and 5 of its 18
own checks failed (record "The AHB slave in an hclk reset, release 1.4",
section 4), so release 1.4 is not signed off. Release 1.4.1's call is the
first since release 1.3.1 in which both hold.

7 Not run, and not checked
==========================

The causes of the clock tree's higher power and of the idle power's rise
were not traced. The bench runs the cycles after an ``hresetn`` release but
not the release window, which only the timer's checks hold, and no check
covers a fall of the pin inside the ready flop's setup and hold window. The
read-back of the views leaves ``hresetn`` out of its port timing. R48's
flow slack figures were not noted before its database was replaced. A
second trial of R49's change with a lag of 5 ps was started beside R49, but
its build was then rebuilt at the default lag of 10 ps by a later check
call, so its figures were lost and the two lags were not compared.
