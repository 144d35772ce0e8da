.. ===========================================================================
.. recover_trial.rst   Trial of the leakage recovery stage
.. ===========================================================================

================================
Run V1: leakage recovery, trial
================================

The recovery stage (``flow/recover.tcl``) was run on a copy of the routed
database of run R3, the one that run S2 judged. It swaps cells between the
RVT, LVT and SLVT masters, which share one footprint, in rounds. A round
swaps every cell whose worst pin slack lies above the margin, times the
design again, and swaps back any cell that now misses the setup margin, the
hold floor or a 180 ps output slew. Cells that drive a clock net are left
alone, and no cell moves.

A first trial with a 20 ps margin swapped three buffers on the path from
``csi_tvalid`` into ``u_ingest.data_q[31]`` and cost 8 ps of setup at SS in
sign-off. The margin is now 30 ps and the hold floor equals it.

The mix by instance count (81,535 instances, taps and fillers left out) and
the slack from sign-off's timing checks are given in the table below.

================= ============= ============= ============= ==============
Figure            Before        After        Target        Source
================= ============= ============= ============= ==============
SLVT              12.6%         6.9%         at most 25%   vt_mix
LVT               19.2%         18.9%                      vt_mix
RVT               68.1%         74.2%        at least 35%  vt_mix
Leakage at SS     2.78 mW       2.56 mW                    timing views
Setup, SS         +24.4 ps      +24.7 ps     0             sign-off
Hold, FF          +9.0 ps       +9.0 ps      0             sign-off
================= ============= ============= ============= ==============

The recovery changed 8,279 cells. Sign-off's frozen check passed 16 of 16
items with no cell moved and no net rerouted. The recovered database had no
DRC, LVS, power or IR run, and no full sign-off.
