.. ===========================================================================
.. synth_lanes.rst   Trial synthesis and the choice of LANES
.. ===========================================================================

==========================================
Run S1: trial synthesis and choice of LANES
==========================================

The full RTL was synthesized at the slow corner with the project's
synthesis script (RVT and LVT, SLVT priced high, registers kept), once for
each value of ``LANES`` by changing only the top's default. The placed
instance count adds taps and endcaps (5,964 at four lanes on the first
floorplan) and placement repair (about 3% of cell area).

The cell counts are given in the table below.

======= ========== ========= ============ ===========================
LANES   Cells      Registers Area (um2)   Placed instances (estimate)
======= ========== ========= ============ ===========================
2       65,449     14,217    20,607       about 72,000
3       82,859     17,066    23,039       about 90,000
4       100,274    19,936    25,427       106,238 counted after placement
======= ========== ========= ============ ===========================

Area includes the 16 SRAMs (11,236 um2). Three lanes come nearest the
specification's 82,000 placed instances, so ``LANES`` = 3 is built. A sweep
then reads for 86 rounds of 32 cycles (2,752 cycles). The testbench's
workload run at three lanes gave ``FIGURE sweep_cycles 2910``, a fill of
179 cycles over 8,192/3, within the 256-cycle goal.

At four lanes the units compare with the plan's estimates as below.

================= ============ ==========
Unit              Cells        Estimate
================= ============ ==========
ratio_unit        9,617        9,000
history_buffer    6,815        6,000
doppler_lane      16,028 each  13,500
combiner          4,461        4,000
peak_tracker      5,407        4,000
ahb_regs          1,128        2,500
crossings         4,644        800
csi_ingest        710          1,000
sweep_ctrl        840          1,000
result_stream     458          300
================= ============ ==========

The crossings are larger than planned because the configuration set (288
bits) is held in committed, transmit, shadow and active copies, and the
read-back buffer holds 1,280 bits. The lane is 19% over its estimate; its
first two FFT stages carry full table multiplies.

The synthesis estimate misses the clock by 37 ps (FLOW-040) at four lanes,
on the stage-0 twiddle multiply of a lane. The worst pre-repair path runs
from ``res_tready`` into the result skid register with a fanout of 65, which
placement repair buffers.
