.. ===========================================================================
.. xcheck_reset.rst   Known outputs after reset from an unknown start
.. ===========================================================================

==========================================
Runs X1 and X2: outputs after reset from X
==========================================

``make xcheck`` simulates the RTL and the SRAM and clock-gate models in four
states, with every register unknown at the start. Both reset pins are held
low for 21.1 ns (8 cycles of ``hclk`` and 28 of ``core_clk``) and released
together in the functional mode. The inputs then stay idle for 300 cycles of
``hclk`` before a short access, as listed below.

* Reads of ID, GAINS and STATUS, and a write and read-back of IRQ_ENABLE.
* One well-formed packet of 64 beats without a hop end, and a read of STATUS.
* A second packet that ends a hop, the sweep and its result record.
* A read of STATUS with SWEEP_DONE set and ``irq`` high, and its clearing.

From the release on, ``csi_tready``, ``res_tvalid``, ``res_tlast``,
``hreadyout``, ``hresp`` and ``irq`` are sampled at every falling edge of
their clock and must be 0 or 1. ``res_tdata`` must be known on every beat
with ``res_tvalid`` set, and ``hrdata`` at the end of every read. Each read
is also compared with its expected value.

1 Results
=========

Run X1, on the RTL as it stands, passed in 0.7 seconds.

.. code-block:: text

   checked 6512 core_clk and 1928 hclk cycles after the reset release, 128 beats sent, 1 records
   XCHECK PASS

2 Failing input
===============

Run X2 took a copy of the RTL in which the reset of ``res_tvalid`` was removed
from ``result_stream``. The flop then stays unknown while the synchronized
core reset is low after the pin's release, and the run failed as below.

.. code-block:: text

   XCHECK FAIL res_tvalid is x at 21.460 ns
   XCHECK FAIL res_tvalid is x at 22.200 ns
   XCHECK FAIL res_tvalid is x at 22.940 ns
   XCHECK FAIL 3 checks failed

``res_tready`` is high in this test, so the flop takes a known value at the
first edge after the internal release, and the fault shows for three cycles
only.

3 Not checked
=============

An ``if`` or ``case`` on an unknown value takes one branch in RTL simulation,
so an unknown control flop can read as known here. A four-state simulation
of the netlist from X was not run. Only the reset of both domains together
was simulated, not a reset of one domain alone, and no random two-state start
was tried.
