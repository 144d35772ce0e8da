.. ===========================================================================
.. synth_lanes.rst   Trial synthesis and the choice of LANES
.. ===========================================================================

==========================================
Run Y1: trial synthesis and choice of LANES
==========================================

The full RTL was synthesized at the slow corner with the project's
synthesis script (RVT and LVT, SLVT priced high, registers kept), once for
each value of ``LANES`` by changing only the top's default, and placed at
two and three lanes with the flow through placement.

The counts are given in the table below. Placed instances were counted in
the placed DEF (COMPONENTS), which includes the 16 SRAMs, taps, endcaps and
the buffers of placement repair.

======= ========== ========= ============ ================== ============
LANES   Cells      Registers Area (um2)   Placed instances   Placed WNS
======= ========== ========= ============ ================== ============
2       67,774     14,535    20,887       78,911             +21.4 ps
3       85,065     17,673    23,358       98,289             +22.9 ps
4       100,274    19,936    25,427       not placed         not placed
======= ========== ========= ============ ================== ============

Area includes the 16 SRAMs (11,236 um2). The synthesis run at four
lanes predates the final history buffer, whose first mux level per SRAM pair
adds about 2,600 cells; the placements are on the final RTL. Two lanes come
nearest the specification's 82,000 placed instances (3,089 under, against
16,289 over at three lanes), so ``LANES`` = 2 is built. A sweep then reads
for 128 rounds of 32 cycles (4,096 cycles). The testbench's workload run at
two lanes gave ``FIGURE sweep_cycles 4254``, a fill of 158 cycles, within
the 256-cycle goal, and ``FIGURE hop_cycles 5909``.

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
