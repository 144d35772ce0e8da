.. ===========================================================================
.. recover_margin.rst   Recovery stage timed as sign-off times it
.. ===========================================================================

===================================================
Runs V2 and V3: recovery with constraints read late
===================================================

Cause
=====

The recovery stage read the functional constraints before it extracted the
routed database. The constraints take each port budget from the mean clock
arrival of the register tree, and that mean was then computed without the
routed parasitics. The stage saw the CSI input paths 5.8 ps tighter than
sign-off on run S8, and its setup margin of 30 ps had been set a few ps
above sign-off's worst slack to allow for that.

Fix
===

The stage now extracts first and then reads the constraints with the tree
built and propagated clocks, as sign-off reads them. The abstract session of
the hand-off, which writes the constraints for integration, was changed the
same way. Run V2 recovered the final database of run R11 with the old
margin of 30 ps, and the stage's figures were compared with sign-off's
timing checks (``signoff run ... --only timing,crossings``, every item
passed). The margin was then derived again in the block specification,
section 10.5, as 15 ps, and run V3 recovered the same database with it
(``--only slack``, 39 of 39 items passed).

Results
=======

The figures are given in the table below. Slack before recovery is the
stage's, with the constraints read after extraction. Leakage is the stage's
own figure at SS.

=============================== ============== ============== ==============
Figure                          Before         V2, 30 ps      V3, 15 ps
=============================== ============== ============== ==============
SLVT                            8.9%           5.2%           4.1%
LVT                             22.4%          20.2%          20.0%
RVT                             68.7%          74.6%          75.9%
Leakage, SS                     2.670 mW       2.530 mW       2.480 mW
Setup, SS, stage                +9.25 ps       +9.16 ps       +9.16 ps
Setup, SS, sign-off             not run        +10.59 ps      +10.59 ps
Setup, FF, stage / sign-off     +145.47 ps     +145.57 /      +145.57 /
                                               +146.2 ps      +146.2 ps
Hold, FF, stage / sign-off      +9.13 ps       +8.89 /        +8.89 /
                                               +8.84 ps       +8.84 ps
=============================== ============== ============== ==============

Both runs swapped among the 82,164 instances of R11, taps and fillers left
out. The worst setup path at SS runs from ``res_tready`` into
``u_result.skid_data_q[25]`` before and after, and neither margin swapped a
cell on it. The stage reads it 1.4 ps tighter than sign-off, which takes
the latency of the input's reference pin from its own extraction. The
frozen check of the recovered configuration, DRC and LVS were not run on V2
or V3. They run in the next whole sign-off.
