The AHB slave in an hclk reset, release 1.4
===========================================

Release 1.3.1 (commit fc3e2ae, runs S40 to S43) answered a bus master that
kept running during an hclk reset with ``hreadyout`` low for the whole
reset, and performed after the release a write that it had taken while
``hresetn`` was low. Release 1.4 repairs the AHB slave, which lifts the RTL
freeze, and runs the flow and the sign-off again. This record gives the
bug, the repair, the flow runs R43 to R47 that led to the signed-off call,
the calls that were stopped, and the call itself.

1 The bug
=========

The locked testbench now ends ``test=hclk_reset`` with two cases of a bus
master that is not reset: ``hresetn`` falling in a read's wait state with
the next transfer held, and transfers presented while ``hresetn`` is low.
On the RTL of release 1.3.1 the run failed at 48,470.6 ns: ``hreadyout`` was
low after 108 of the 108 hclk edges of the reset.

The address-phase flops of ``ahb_regs`` had no reset and took every address
phase while the internal reset was low. The reset branch of the data-phase
flops then loaded ``hreadyout`` with the inverse of the next phase, so a
master that held its transfer kept ``hreadyout`` low, and the access was
performed after the release.

2 The repair
============

* RTL (commit 4910ebb). The address-phase valid flag and a new early-wait
  flop are cleared by the ``hresetn`` pin itself. While the pin is low
  nothing is recorded and the reset branch sets ``hreadyout`` high, so the
  slave answers with a zero-wait OKAY from the first edge after the fall.
  From the first edge after the rise the two flops take address phases
  again; the early wait holds an access taken before the internal release
  with ``hreadyout`` low until the first edge after it, where the access
  starts (review case SR-5). All 12 bench runs passed.
* Constraints (commits 4910ebb and df69117). ``hresetn`` gets the AHB
  inputs' window against hclk, so that its release is timed by recovery and
  removal checks at the four flops that it clears. The crossing entry of
  the pin names the two slave flops with the scheme ``other``.
* Trace comparison (commit 4fd41cd). Against release 1.1 the repaired slave
  differs where a transfer meets an ``hresetn`` fall, first in
  ``test=hclk_reset`` at 13,646.863 ns and in ``test=both_resets`` at
  14,664.363 ns, both before the new part of the bench: release 1.1 held
  ``hreadyout`` low after the first edge of the reset. Those two runs are
  listed, and pass when they equal the reference up to a first difference
  at ``hreadyout`` alone, high in the current trace while ``hresetn`` is
  low in both; they are not compared after it.

3 Flow runs
===========

Every run went from synthesis to the recovered GDS at eight threads in
about four minutes, and was judged by ``make check-clocks`` on its final
and recovered databases and, but for R43, by ``make report-hold``.

* R43 (commit 4910ebb). The repaired RTL with release 1.3.1's flow. The
  sign-off command with ``--only sdc,constrained,crossings,slack,clocks,
  electrical,structure`` passed its 7 checks on the final database (run
  S44: setup +17.7 ps at SS, hold +4.9 ps at FF). But the electrical repair had
  chained ``scan_en``'s 14,559 loads through 33 levels of buffers and
  inverters, and its latest arrival at a scan flop was 1,483.9 ps at SS
  (limit 1,210 ps) and 757.6 ps at FF (limit 590 ps). Its hold buffers were
  not counted; a rerun of its flow at six threads, which takes another
  course, had 942 (release 1.1's bound 925), 66 of them between core_clk
  registers (bound 30).
* R44 (commit e0b7e41). ``scan_en`` gets a buffer tree by location at
  placement (1,168 buffers in three levels). Its latest arrival fell to
  569.3 ps at SS and 282.1 ps at FF, and the hold buffers to 403. One SRAM
  clock pin led the lane input registers by 50.5 ps at SS, over the 0 to
  50 ps window: extraction had taken 6.1 ps off the lead of the BUFx8 trim
  that the tree step had chosen at 56.6 ps. 67 hold buffers between
  core_clk registers.
* R45 (commit ebc70fa). The ECO stage resizes the SRAM trim where the
  extracted lead leaves its window: BUFx8 to BUFx4f, 45.4 to 49.0 ps at SS
  and 26.7 to 29.8 ps at FF. Every clock check passed; 403 hold buffers, 67
  between core_clk registers. A ``make signoff`` call on R45 (commit
  8b35707) was stopped after its final database failed the sign-off
  command's exceptions check (run S45): the maximum delay and false hold path from
  ``hresetn`` through the clear arcs of the four flops that it clears
  matched no path in any mode, because the timer does not time through
  preset and clear arcs. An earlier call, on R44, had been stopped in its
  flow step when R44's SRAM lead failed.
* R46 (commit df69117). The constraints without the three exceptions
  through clear arcs. Synthesis gave another netlist with them (66,743
  cells against 67,515 for R44 and R45), and the flow took another course:
  setup +25.0 ps at SS and hold +5.9 ps at FF on the final database, two
  SRAM trims from the tree step, which the ECO stage kept (lead 23.6 to
  29.7 ps at SS, 15.4 to 21.0 ps at FF). ``scan_en`` arrived last at 666.3
  ps at SS and 334.6 ps at FF. ``scan_mode`` arrived at 511.8 ps at FF, over
  the clock check's 500 ps, through the hclk domain's reset net to
  ``u_regs.overrun_q[4]``: ``scan_mode`` meets only the four gates of the
  reset synchronizers' bypass, and the domain reset nets behind them are
  buffered by the timing repairs. A ``make signoff`` call on R46 (commit
  88d856c) was stopped after its final database failed two checks of the
  sign-off command (run S46): the setup repair after the tree had taken out
  ``csi_tvalid``'s buffer, which timing-driven placement had put in before
  ``buffer_ports`` ran (electrical, port_buffers), and the tree-order
  restitch had ended a chain segment on the first stage of the overrun
  event's synchronizer, which then also fed a lockup latch's D pin
  (crossings). A first start of that call had been stopped in its flow step
  by mistake, and the call was started again from an empty build.
* R47 (commit 417bbf5, the call's commit c6eb6cf). An input's lone buffer
  other than ``buffer_ports``' own is kept from the repairs, and the
  restitch moves a synchronizer's first stage that would launch into a
  lockup latch one place up its segment. The sign-off command's structure,
  crossings, electrical and slack checks passed on its final database
  before the call (run S47, stopped once those four had passed). The flow
  took another course again: the tree step's hold repair met a worst of
  -48.1 ps on 349 ends and inserted 517 buffers, the route step's -10.2 ps
  on 320 ends and 618, and the recovered database holds 1,303 hold buffers.
  ``scan_mode`` arrives at 1,054.4 ps at SS and 522.4 ps at FF on the
  recovered database, over the clock check's 1,050 and 500 ps.

Hold buffers of the recovered database by group (``make report-hold``):

============================== ======= ======= ======= ======= ======= =======
Group                          R42     R43 (6) R44     R45     R46     R47
============================== ======= ======= ======= ======= ======= =======
SI within a chain segment      45      --      62      62      33      33
``scan_in`` ports              48      --      46      46      52      68
CSI inputs                     175     --      68      68      82      155
SRAM write pins                117     242     43      43      197     475
Register to register, core_clk 22      66      67      67      61      280
Register to register, hclk     247     --      116     116     43      292
AHB inputs                     4       --      1       1       0       0
Total                          658     942     403     403     468     1,303
============================== ======= ======= ======= ======= ======= =======

The R43 column is the rerun at six threads, whose other groups were not
noted. In every run of the repaired RTL 61 to 67 hold buffers stand between
core_clk registers, over release 1.1's 30. Of the 12 that ``make
report-hold-paths`` sampled on R44, 10 lie between the lane data registers
of the sweep controller, behind the read scheduler's gate, and the window's
input registers behind the sweep gate, whose clock arrives about 35 ps
later at FF on the early and late derated paths. That skew was not traced
further, and no flow change took it out.

4 The signed-off call
=====================

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in a fresh clone
of commit c6eb6cf, with the lock reference present and an empty ``build/``,
ran the flow as R47 (its recovered DEF file is byte-identical to that of
the trial run of the same commit) and signed it off in 63
minutes. The lines of S48 and S49 are:

.. code-block:: text

   SIGNOFF PASS genzano_dve: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS   | 0.007726 ns (at least 0), res_tready to u_result.res_tdata[33]$_DFFE_PP_/D
   slack hold/func/FF    | 0.004081 ns (at least 0), u_history.sram_enable[7]$_DFF_P_/QN to u_history.gen_bank[7].u_bank.u_macro/ce_in
   slack removal/func/FF | 0.011811 ns (at least 0), hresetn to u_hclk_reset_sync.stage2_q$_DFF_PN0_/RESETN
   clocks slew/func/TT   | 27.138 ps (at most 60); 0 of 14556 pins over
   crossings other/hresetn | 2 crossings
   SIGNOFF PASS genzano_dve_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack setup/func/SS   | 0.009665 ns (at least 0), res_tready to u_result.res_tdata[33]$_DFFE_PP_/D

The own checks of the same call:

.. code-block:: text

   FAIL readback-views       timing/ss/ahb/setup: block 2415.85, view 2412.55 ps, largest difference -3.30 ps at hready
   FAIL scan-flush-final     flop u_regs.early_wait_q$_DFF_PN0_ and u_regs.phase_valid_q$_DFF_PN0_ are neither a scan flop nor a reset synchronizer
   PASS xcheck               6512 core_clk and 1928 hclk cycles after the reset release, XCHECK PASS
   FAIL check-clocks-final   scan_mode/ff latest 515.4 ps, limit 500 ps
   FAIL check-clocks-recovered scan_mode/ss 1054.4 ps, limit 1050 ps; scan_mode/ff 522.4 ps, limit 500 ps
   PASS power-idle-final     1.4135 mW other than leakage against 2.2070 mW of leakage
   PASS power-idle-recovered 1.4130 mW other than leakage against 2.1543 mW of leakage
   FAIL report-hold          1303 hold buffers, bound 925; SRAM write pins 475, bound 372; core_clk 280, bound 30
   PASS trace-compare        13 of 13 runs match 6f3b12b; 2 of 2 listed runs equal up to a first difference at an output in reset
   13 passed, 5 failed

After the call, the flush script learnt the two flops that ``hresetn``
clears (commit 6a6c2fc), and ``make scan-flush-final`` on the call's
database passed: 14,530 of 14,530 scan flops on 16 chains, no fault, SCAN
FLUSH PASS. The other four failures stand.

The workload's power by group (``make power-workload`` and the same script
on S49's instances, mW at TT):

================================ ========= ========= =========
Group                            1.3.1     1.4 final 1.4
                                 final     (S48)     recovered
                                 (S40)               (S49)
================================ ========= ========= =========
Clock tree and gates             6.733     7.530     7.529
Registers                        18.319    18.406    18.378
Combinational                    10.973    10.641    10.446
Leakage                          2.169     2.165     2.126
SRAM clock pins and other        3.212     3.213     3.213
Total with the IR estimate       105.407   105.956   105.692
================================ ========= ========= =========

The sign-off command was then run with ``--release`` on the recovered
configuration in a clone of commit 6a6c2fc (c6eb6cf with S48's and S49's
record and the mended flush script), on the call's build (run S50, 26
minutes):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS genzano_dve_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

``bash .ci/run`` in a fresh clone of d867a5d with an empty ``HOME`` failed
(run C15, ``7 passed, 1 failed`` in 772 s): the flow check's
``check_setup/func`` took the timer's finding 'There is 1 input port
missing set_input_delay: core_rst_n' as a fault, since it matched only the
plural wording, which the two reset pins had given before ``hresetn`` got
its input delay. With that mended (commit b627551), ``bash .ci/run`` in a
fresh clone of b627551 passed (run C16, ``8 passed, 0 failed``, 691 s), and
again in a fresh clone of dd0a859, whose tree step differs only in a comment
(run C17, 8 passed, 663 s).

5 Not run, and not checked
==========================

The causes of the hold buffers' rise, of the clock tree's higher power
and of ``scan_mode``'s later arrival were not traced. The bench runs the
cycles after an ``hresetn`` release but not the release window, which only
the timer's recovery and removal checks hold. The read-back of the views
leaves ``hresetn`` out of its port timing. The sweep fill's steps (runs F1
to F4) come from a probe that was not committed; its listing is given in
the record "Sweep fill by step".
