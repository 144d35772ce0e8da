.. ===========================================================================
.. scan_flush.rst   Flush of the 16 scan chains on the netlist
.. ===========================================================================

=======================================
Runs F1 to F4: flush of the scan chains
=======================================

``make scan-flush`` writes the scan-inserted netlist and a list of the chains
from the placed database, and shifts four segments through all 16 chains in
the shift mode: ``scan_mode`` and ``scan_en`` high, ``core_clk`` and ``hclk``
at 10 ns in one phase, and both reset pins held high. The segments are zeros,
a walking one, an alternating pattern and its inverse, each twice the longest
chain plus 16 cycles. Neighbouring chains shift opposite phases, and each
chain's walking one enters in a cycle of its own. The cells are modelled from
the kit's slow-corner Liberty by ``scripts/liberty_cells.py``, and every flop
and latch starts from a random value.

A chain passes when its walking one arrives exactly the stitched number of
flops later and when, once filled, its output follows the input stream at that
delay in every cycle, with the chain's inversion (every SDFH stores on QN).
The measured lengths must also differ by one flop at most.
A flop reset during the shift would put a run of constant values into the
alternating segments. The only flops with an asynchronous reset are the four
flops of the two reset synchronizers, which the chain list confirms are the
only sequential cells off the chains.

1 Shift cone
============

Run F1 was made on the three-lane placement with the whole netlist (17,669
scan flops, 11 lockup latches), with an earlier form of the testbench whose
segments were the longest chain plus 16 cycles. It passed, with chains of
1,104 and 1,105 flops, but the simulator's build took 8 minutes 48 seconds. Logic that reaches only the D pins of scan flops cannot
act in the shift mode, so the netlist for the flush keeps only the sequential
cells and the logic that reaches a clock, scan enable or scan input. A flop
that missed ``scan_en`` would then load an undriven D pin and fail, so the cut
cannot hide a fault of the scan enable. The figures are given in the table
below.

====== =================== ============= ================ ==================
Run    Netlist             Cells         Build            Simulation
====== =================== ============= ================ ==================
F1     three lanes, whole  every cell    8 min 48 s       9.1 s, 4,484 cycles
F2     two lanes, placed   16,108        60 s             0.3 s, 7,336 cycles
F3     two lanes, routed   21,082        61 s             0.3 s, 7,336 cycles
====== =================== ============= ================ ==================

From the placed database, run F2 took 71 seconds in all: 5 seconds for the
netlists and the chain list, 12 for the cell models, 60 for the build and
0.3 for the run. A change of the testbench alone rebuilds in 60 seconds. Run F3 is the same target on the final database of the flow
(``SCAN_DB=build/flow/8_final.odb``), whose shift cone also holds the clock
trees and the hold buffers.

2 Results
=========

Runs F2 and F3 passed with the same figures. The measured chains are given in
the table below.

========== ======= ============= ============== ==========
Chains     Flops   Output        Lockup latches Mismatches
========== ======= ============= ============== ==========
0 to 2     909     inverted      1 each         0
3 to 15    908     true          1 each         0
========== ======= ============= ============== ==========

The 16 chains hold all 14,531 scan flops, and their lengths differ by one.

3 Failing input
===============

Run F4 took a copy of the placed shift netlist in which the scan inputs of
two flops were swapped, ``gen_lane[0].u_lane.gen_stage[1].u_stage.delay_imag[5][14]``
and ``u_history.sram_data[22]``. This joins the head of chain 1 to the tail of
chain 8 and the other way round. The same chain list and testbench were used,
and the run failed as below.

.. code-block:: text

   chain  1  length   897  stitched   909  true      lockups 1  mismatches 6397
   SCAN FLUSH FAIL chain 1 measures 897 flops, stitched with 909
   SCAN FLUSH FAIL chain 1: 6397 of 6427 cycles off the pattern, first at cycle 909
   chain  8  length   920  stitched   908  inverted  lockups 1  mismatches 6385
   SCAN FLUSH FAIL chain 8 measures 920 flops, stitched with 908
   SCAN FLUSH FAIL chain 8: 6385 of 6428 cycles off the pattern, first at cycle 908
   SCAN FLUSH FAIL chains measure 897 to 920 flops
   SCAN FLUSH FAIL 5 checks failed

The path from ``scan_in[8]`` to ``scan_out[1]`` now holds 890 flops, and the
path from ``scan_in[1]`` to ``scan_out[8]`` holds 927. The walking ones measure
897 and 920, because each output receives the other chain's one, which enters
seven cycles apart. The other 14 chains passed.

4 Not checked
=============

The simulation has no delays, so hold on the shift paths and the lockup
latches' timing are left to the shift mode's timing in sign-off. Capture
cycles, test patterns and coverage were not simulated. The flops start from
random two-state values, not from X.
