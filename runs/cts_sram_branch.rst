.. ===========================================================================
.. cts_sram_branch.rst   SRAM clock branch against the lane input registers
.. ===========================================================================

====================================
Runs C1 to C3: the SRAM clock branch
====================================

The clock tree stage builds the register trees of ``core_clk`` and ``hclk``
with the SRAM clock pins disconnected. The pins are then hung on a branch of
their own, tapped from the ``core_clk`` pin ahead of the register tree and
built by the tree builder on the net ``sram_clock``. The branch must reach
every SRAM clock pin 0 to 50 ps before the mean arrival at the 64 lane input
registers (``u_history.u_read_mux.rd_data_*``) at SS and at FF.

In run C1, on the placed database with three lanes, the branch was built
with the builder's own buffers. It led the
registers by 214 ps at SS and by 85 ps at FF. A chain of buffers at the tap
brought SS down to 106 ps while FF reached 28 ps, so no trim met both
corners. The branch spends about 50 ps in its 540 um of wire, which does not
scale from SS to FF as the register tree's cells do (register tree 1.96,
branch 1.55).

Runs C2 and C3 are on the two-lane netlist. In run C2 the branch was limited to small buffers at most 15 um apart
(``BUFx4f``, ``BUFx6f``, ``BUFx12f``), so that cells carry most of its delay.
It then led by 16 to 19 ps at SS and 12 to 16 ps at FF after the tree, but
routing took up to 20 ps off that lead, and the routed database had one SRAM
pin 0.8 ps late at SS.

Run C3 builds the branch from ``BUFx6f`` and ``BUFx12f`` at most 20 um apart,
early by about 55 ps at SS on placed wires, and keeps the trim loop for a
branch that comes out earlier still. The lead after routing is given in the
table below, from the flow's own extraction.

========== =================== =================== ==================
Run        SS lead (ps)        FF lead (ps)        Stage
========== =================== =================== ==================
C1         211.9 to 216.8      82.4 to 87.7        tree, no trim
C1         105.6 to 110.5      27.8 to 33.1        tree, 5 trim cells
C2         -0.8 to 4.5         2.8 to 7.5          routed, extracted
C3         53.0 to 56.3        31.9 to 36.5        tree
C3         30.9 to 38.6        20.5 to 25.0        routed, extracted
========== =================== =================== ==================

The largest slew at an SRAM clock pin is 41.5 ps at SS. The lead moves by up
to 20 ps between placed and routed wires from one placement to the next, so
it is measured again on every routed database (``report_sram_clock`` in the
ECO stage). The count of hold cells into the SRAM pins was not separated
from the other hold repairs.
