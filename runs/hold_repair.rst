.. ===========================================================================
.. hold_repair.rst   Hold repair of R13 accounted and cut at its causes
.. ===========================================================================

==================================================
Runs R14 to R16: hold repair by call and by group
==================================================

R13 (commit c60a40e, release 1.0) held 7,979 hold buffers, 9.7% of its
82,625 instances: 7,872 from the layout tool's repair and 107 CSI data pads.
This record accounts for them by repair call and by the endpoints that they
serve, gives the cause of each group, and follows the flow changes of
commit 9365d30 through trials R14 to R16. Each trial ran the flow from
R13's placement at 8 threads, to the recovered database. The tables come
from ``make report-hold`` (``scripts/hold_account.tcl`` on the recovered
database, ``tools/hold_calls.py`` on the stage logs), run on R13's saved
databases with commit e2030cc's scripts.

1 Repair calls of R13
=====================

The repair calls of R13 are given in the table below. A setup repair also
mends hold on the cells it changes and is counted with its call. The ECO of
commit c60a40e called no repair, because its worst hold slack (+9.50 ps)
was above its 5 ps margin in both modes.

======= ============== ======= ========== ======== =========
Stage   Call           Margin  Ends under Buffers  Resized
======= ============== ======= ========== ======== =========
Tree    setup, func    15 ps   51         88       3
Tree    CSI pads       10 ps              104
Tree    hold, func     10 ps   3,417      4,575    80
Tree    hold, shift    10 ps   41         93       196
Route   setup, func    10 ps   25         15       10
Route   CSI pads       8 ps               3
Route   hold, func     8 ps    19         1,390    1,283
Route   hold, shift    8 ps    0          1,711    517
ECO     hold, both     5 ps    0          0        0
Total                                     7,979
======= ============== ======= ========== ======== =========

The route stage's two hold calls found 19 ends and no end under their
margin, and still inserted 3,101 buffers and resized 1,800 cells. The
repair pads ends that meet the margin narrowly as well (genzano_dve build
tools, section 5). That padding was 39% of R13's hold buffers.

2 Hold buffers of R13 by group
==============================

Each hold buffer was followed through buffers to the register pins and
ports it serves, and counted in the first group that it serves of those in
the table below (a buffer on a flop's output that feeds both an SRAM pin and
the flop's own enable loop counts as SRAM). Leakage is at SS on the
recovered database.

============================== ======== ========== ============
Group                          Buffers  Area, um2  Leakage, nW
============================== ======== ========== ============
SI within a chain segment      4,080    345.08     5,125.9
SI after a lockup latch        0        0          0
``scan_in`` ports              47       4.51       70.5
CSI inputs                     232      19.97      293.0
SRAM write pins                2,178    180.82     2,813.7
Register to register, core_clk 927      68.89      1,008.9
Register to register, hclk     444      37.65      637.2
AHB inputs                     71       5.96       86.0
Total                          7,979    662.88     10,035.2
============================== ======== ========== ============

The hold buffers took 2.8% of the cell area and 10 uW of the 0.42 mW of
logic leakage at SS, so cutting them saves area and power on the workload
more than leakage.

3 Causes and fixes
==================

3.1 Padding of ends that meet the margin
----------------------------------------

Cause: a hold repair call pads ends that meet its margin narrowly. Fix:
``repair_hold`` (``flow/input_hold.tcl``) reads the worst hold slack of the
loaded mode and calls the repair only when an end is under the margin, and
then keeps nothing in hand beyond the margin. Every call prints a line with
stage, mode, margin, worst slack, ends under it, buffers and resized cells.

3.2 Chain neighbours
--------------------

Cause: a shift path from a flop's QN to its neighbour's SI has only the
launching flop's clock-to-output, about 37 ps at FF, against 6 to 8 ps of
hold time and 8 ps of uncertainty. The 5% derates act on the unshared part
of the two clock paths. The chains were stitched by location before the
tree existed, so neighbours often sat under branches that part near the
root. On R13's tree before repair, 2,088 of the 14,531 SI paths had less
than 10 ps at FF in shift mode. Their clock reconvergence credit averaged
7.7 ps, against 28 ps for neighbours under one leaf.

Fix: ``flow/restitch.tcl`` walks each chain segment between lockup latches
again once the trees are built, sorted by the cells on each flop's clock
path, so that neighbours share as much of the tree as the segment allows.
The chains keep their flops (908 and 909), their first and last flop and
their 32 lockup latches. On the same tree, SI paths under 10 ps fell from
2,088 to 61, 16 of them from the scan ports. A relinked lockup latch first
kept its place at the next segment, on the clock leaf of its new launching
flop, and its D input then missed hold by 145 ps (R14, 87 buffers). It now
moves beside its new launching flop (R15 on). The 5 latches whose launching
flop stays keep their place, 83 to 136 um from it, their D reached through
buffers.

The restitch lengthened the scan wires by 18% (38.7 to 45.7 mm over all
hops, 223 hops over 20 um against 85). The extra load on some flops' QN
took the tree stage's setup slack before repair from -10.7 ps to -104 ps
(R15), which its setup repair closed to +22.4 ps.

3.3 SRAM write pins
-------------------

Cause: the SRAM model asks for 50 ps of hold. A trim buffer at the SRAM
branch's tap, added while the placement estimate showed a lead over 50 ps,
left a routed lead of only 12.6 to 16.9 ps at FF. Fix: the trim bound is
60 ps at the placement estimate, since extraction takes 10 to 17 ps off the
lead, and no trim buffer is now added. The routed lead is 24.4 to 27.4 ps
at FF and 33.1 to 39.0 ps at SS (R16), inside the 0 to 50 ps window. The
rest of the hold comes from the derate on the unshared SRAM branch (block
specification, section 10.3).

3.4 Margins
-----------

The three margins are derived in the block specification, section 10.6, from
the drops of each end's hold slack measured in R14 and R15. The tree's
margin went from 10 to 8 ps. The route stage keeps 8 ps and leaves the SRAM
inputs, which lose about 10 ps of lead at extraction, to the ECO, which
repairs them on extracted wires. The ECO keeps 5 ps.

4 Trials
========

The trials are given in the table below. Slacks are the flow's own, after
the ECO, and leakage is the recovery stage's at SS.

================================ ========= ========= ========= =========
Figure                           R13       R14       R15       R16
================================ ========= ========= ========= =========
Commit                           c60a40e   trial     trial     9365d30
Restitch of chain segments       no        yes       yes       yes
Lockup latch beside its launcher no        no        yes       yes
Tree hold margin                 10 ps     10 ps     8 ps      8 ps
Hold buffers, CSI pads included  7,979     1,192     893       925
Instances, taps and fillers out  82,625    76,065    75,785    75,817
Design area                      23,650    23,072    23,048    23,059
Setup after the ECO, SS          +17.06 ps +14.02 ps +12.69 ps +18.88 ps
Hold after the ECO, FF           +9.50 ps  +5.17 ps  +5.19 ps  +4.82 ps
SRAM lead at FF, routed          12.6-16.9 24.6-28.6 24.0-28.1 24.4-27.4
Leakage at SS after recovery     2.480 mW  2.490 mW  2.470 mW  2.470 mW
SLVT after recovery              3.9%      5.5%      4.7%      4.4%
================================ ========= ========= ========= =========

R14 and R15 ran the recovery rounds of commit c60a40e, and R16 the two
added rounds of each flavour. On R15's final database those rounds took
leakage from 2.470 to 2.460 mW and SLVT from 4.7% to 4.5%. The sign-off
slack check of R14's final database (S18) read +20.0 ps of setup at SS and
+4.2 ps of hold at FF, 1.0 ps under the flow's hold after the ECO. On R16's
recovered database (S19) it read +15.1 ps and +2.3 ps, the hold at an SRAM
write pin (``u_history.sram_data[465]`` to bank 7's ``wd_in[17]``) that the
flow read at +4.8 ps.

The hold groups of R16 are given in the table below, on the recovered
database, in the order of section 2.

============================== ======== ========== ============
Group                          Buffers  Area, um2  Leakage, nW
============================== ======== ========== ============
SI within a chain segment      23       1.76       24.4
SI after a lockup latch        0        0          0
``scan_in`` ports              44       3.82       56.3
CSI inputs                     126      9.19       118.8
SRAM write pins                372      30.62      478.8
Register to register, core_clk 30       2.30       37.1
Register to register, hclk     294      22.57      339.4
AHB inputs                     36       2.92       41.0
Total                          925      73.18      1,095.9
============================== ======== ========== ============

The calls of R16 are given in the table below.

======= ============== ======= ========== ======== =========
Stage   Call           Margin  Ends under Buffers  Resized
======= ============== ======= ========== ======== =========
Tree    setup, func    15 ps   6          6        0
Tree    CSI pads       8 ps               79
Tree    hold, func     8 ps    348        402      1
Tree    hold, shift    8 ps    32         37       0
Route   setup, func    10 ps   36         27       0
Route   CSI pads       8 ps               43
Route   hold, func     8 ps    116        111      1
Route   hold, shift    8 ps    0          0        0
ECO     hold, shift    5 ps    205        220      0
ECO     hold, func     5 ps    0          0        0
Total                                     925
======= ============== ======= ========== ======== =========

5 Remaining groups
==================

- SRAM write pins (372): the 50 ps hold of the SRAM model against the
  branch's lead, less the derate on the branch, which parts from the
  register tree at the root. A larger lead would need a faster branch, and
  the lead at SS (up to 39.0 ps) is near the window's 50 ps.
- Register to register, hclk (294): almost all from
  ``u_config_sync.committed_q`` to ``transmit_q``. Both banks sit behind
  their own clock gates, and at FF the transmit branch arrives 36 ps after
  the committed branch, with 9 ps of reconvergence credit. The tree builder
  balances the gated branches on its estimate at one corner. Balancing the
  two branches by hand was not tried.
- CSI inputs (126), ``scan_in`` ports (44) and AHB inputs (36): the
  constraints give these inputs a minimum delay of 0 from the mean clock
  arrival, and their registers are clocked later than the mean. The budgets
  are the specification's.
- SI within a chain segment (23) and register to register in core_clk (30):
  neighbours left on branches that part near the root at segment ends, and
  functional paths with skew.

6 Leakage
=========

Recovery ran again on the final database of R18, the flow run of the
release 1.1 sign-off call. Its final database is byte for byte that of R16
and R17, and its recovery keeps the buffer trees of the test pins out of
the swaps (run record "Runs S20 to S28: sign-off of release 1.1"). The
leakage before and after recovery is given in the table below for the
standard cells and the SRAMs apart, from the Vt-mix note of each release's
hand-off (R13 for 1.0, R18 for 1.1). The SRAM figure is the
typical view's at every corner and is an estimate.

====== ================ ================ ================ ================ ======
Corner Cells 1.0 before Cells 1.0 after  Cells 1.1 before Cells 1.1 after  SRAMs
====== ================ ================ ================ ================ ======
SS     0.630 mW         0.420 mW         0.594 mW         0.403 mW         2.062
TT     0.086 mW         0.051 mW         0.080 mW         0.049 mW         2.062
FF     0.054 mW         0.032 mW         0.051 mW         0.031 mW         2.062
====== ================ ================ ================ ================ ======

The Vt mix of the standard cells is given in the table below, by instance.

======= ============ ============ ============ ============
Flavour 1.0 before   1.0 after    1.1 before   1.1 after
======= ============ ============ ============ ============
SLVT    9.3%         3.9%         9.7%         4.4%
LVT     22.5%        20.2%        24.5%        21.4%
RVT     68.2%        75.9%        65.8%        74.2%
Count   82,609       82,609       75,801       75,801
======= ============ ============ ============ ============

The standard cells leak 4% less at SS after recovery (0.420 to 0.403 mW),
from 6,808 fewer cells and the two added rounds, although a larger share
stays SLVT. Of the 0.403 mW at SS, the 3,335 SLVT cells took 0.174 mW, the
16,197 LVT cells 0.131 mW and the 56,269 RVT cells 0.099 mW on R17's
recovered database (leakage of each cell summed by flavour). R18 holds
3,338 SLVT, 16,203 LVT and 56,260 RVT cells.

The recovery stops at its 15 ps setup floor. The worst setup paths after
recovery end at +15.0 to +15.5 ps in the ratio unit (``u_ratio.pi_iq_low_q``,
the low half of the I times Q product), the FFT twiddle multipliers of
stages 0 to 2 (``u_twiddle.real_sum_q``, ``imag_sine_high_q``,
``imag_sine_low_q``, ``real_high_q``), the window multiplier
(``u_window.imag_high_q``), an FFT delay line of stage 0 and the ingest's
holding register. The SLVT cells sit where those paths run: 1,149 in the
FFT stages 0 and 1, 629 in the ratio unit and its reciprocal, 405 in the
window and 153 in the power unit, of 3,335. Moving them needs slack on the
multiplier stages, which only the RTL can give: a third pipeline stage in
each 16-bit multiply, or the product split more evenly over its two stages.
A useful skew on those registers would take the slack from the stage before
them. This release makes no RTL change.

7 Not run, and not checked
==========================

The trials ran from R13's placement and were not signed off in full. Only
the sign-off slack check ran, on R14's final database (S18) and on R16's
recovered database (S19). Scan flush, floorplan check and clock check ran
on R16. The drops of section 10.6 were measured on two trials only, and the
spread between runs of the same flow was not measured. The hclk gated
branches were not rebalanced, and no RTL was changed.
