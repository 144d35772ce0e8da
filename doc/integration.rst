.. ===========================================================================
.. integration.rst   Genzano-DVE integration notes for the SoC
.. ===========================================================================

==============================
Genzano-DVE integration notes
==============================

1 Design
========

Genzano-DVE is one flat hard macro, ``genzano_dve``, on ASAP7, and the SoC
has one instance. The channel estimator sits in the notch at the macro's
upper-right corner and drives the CSI stream across the notch's vertical
inner edge. Records leave on the left edge, and the AHB-Lite slave, clocks,
resets and scan pins are on the bottom edge. The block runs one sweep after
each hop of sounding packets and then idles, with every group of registers
that carries data behind a closed clock gate (section 7.1).

The figures below are those of release 1.4.1, database R49 (commit
0506272). Run S53 of the sign-off command checks its final database, and
run S54 its leakage-recovered database. Recovery swaps threshold flavours
only, so cells, places and wires are the same in both. The hand-off views are
written from the recovered database and read back in the same call.
Figures marked R49 were read or measured on that database in the
signed-off ``make signoff`` call or on its build. Figures marked R18 are
those of release 1.1 (commit 6f3b12b) and were not measured again: the
outline, pins, macros, grid and feed point script are the same, and the
feed points were not run on R49. Release 1.4 was database R47 of commit
c6eb6cf, and is not signed off. Release 1.3.1 was database R42 of commit
fc3e2ae, release 1.3 database R36 of commit 3fbd607, and release 1.2
database R28 of commit 1fc6069.
Release 1.0 was database R13 of commit c60a40e, and its figures stand in
these notes as of commit 20cdcd8.

What the block does at its pins is specified in the Genzano-DVE interface.
Its floorplan, grid and clocks are specified in the Genzano-DVE block
specification, sections 7 to 10.

2 Outline and orientation
=========================

2.1 Outline
-----------

The outline is a rectangle with its upper-right corner notched. Its corners
in the block's own frame are given in the table below, counter-clockwise
from the origin, in um (R17, die area of the DEF).

====== ========= ========= ===========================
Corner x         y         Note
====== ========= ========= ===========================
1      0.000     0.000     origin
2      266.706   0.000
3      266.706   99.900    lower corner of the notch
4      146.664   99.900    reentrant corner
5      146.664   166.590   upper corner of the notch
6      0.000     166.590
====== ========= ========= ===========================

The bounding box is 266.706 um by 166.590 um (44,430.6 um2). The
notch spans x = 146.664 to 266.706 and y = 99.900 to 166.590, 120.042 um by
66.690 um, so the block itself covers 36,425.0 um2. The core keeps a margin
of 1.08 um (four rows) inside every edge, the notch edges included, and its
notched area is 35,493.7 um2 (R17, floorplan check on the recovered DEF).
Every pin lies on the outline.

2.2 Orientation
---------------

The pins and supply straps run in their layers' preferred directions only in
the four orientations below. A rotation by 90 degrees would put the M4 pins
on horizontal edges, the M5 pins on vertical ones and the M9 straps across
the vertical M9 direction, so it is not allowed.

=========== ============ ====================== ============ ===========
Orientation Notch corner CSI order from corner  AHB, clocks  Result pins
=========== ============ ====================== ============ ===========
R0          upper right  upward                 bottom edge  left edge
MY          upper left   upward                 bottom edge  right edge
MX          lower right  downward               top edge     left edge
R180        lower left   downward               top edge     right edge
=========== ============ ====================== ============ ===========

In every orientation ``csi_tdata[0]`` stays nearest the reentrant corner.
The channel estimator must be mirrored with the block in MY, MX and R180, so
that its pins face the notch edge in the same order, and the SoC grid's feed
points (section 7.3) are mirrored with it. The block's sign-off and its
views are in R0 only. The other three orientations rest on the
mirror image and are checked only by the SoC's own runs.

3 Pins
======

The pins are placed as given in the table below (R17, pins of the DEF).
Coordinates are pin centres in the block's frame. Every M4 pin is 0.096 um
by 0.024 um and every M5 pin 0.024 um by 0.096 um, each reaching the
outline. The bottom and left pins are spread evenly and snapped to the
tracks, so two pitches alternate there.

======== ======================= ===== ===== ================== =================== ===================
Edge     Pins                    Count Layer Pitch (um)         First pin (um)      Last pin (um)
======== ======================= ===== ===== ================== =================== ===================
notch    ``csi_*``               132   M4    0.480              (146.616, 100.476)  (146.616, 163.356)
bottom   scan, AHB-Lite, clocks, 131   M5    0.720 or 0.768     (2.364, 0.048)      (97.500, 0.048)
         resets
left     ``res_*``, ``irq``      68    M4    1.680 or 1.728     (0.048, 50.796)     (0.048, 163.740)
======== ======================= ===== ===== ================== =================== ===================

The bottom pins run from the left in the order ``scan_in[0]`` to
``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``, ``scan_en``,
``scan_mode``, ``hsel``, ``hwrite``, ``hready``, ``htrans``, ``hsize``,
``hburst``, ``hprot``, ``haddr``, ``hwdata``, ``hrdata`` (each bus from bit
0), ``hreadyout``, ``hresp``, ``hresetn``, ``hclk``, ``core_rst_n`` and
``core_clk``. The left pins run upward from ``res_tdata[0]`` to
``res_tdata[63]``, then ``res_tvalid``, ``res_tlast``, ``res_tready`` and
``irq``.

The CSI pins cross the notch's vertical inner edge (x = 146.664 um) in the
order given in the table below, upward from the reentrant corner at a
constant pitch of 0.48 um (R17, every position read from the DEF). The
estimator's pins must follow the same order, so that the 132 wires run
straight across the notch.

============ ================== ==================== ============================
Position     Pin                Centre y (um)        Above the corner (um)
============ ================== ==================== ============================
i (0 to 127) ``csi_tdata[i]``   100.476 + 0.48 i     0.576 + 0.48 i
128          ``csi_tvalid``     161.916              62.016
129          ``csi_tlast``      162.396              62.496
130          ``csi_tuser``      162.876              62.976
131          ``csi_tready``     163.356              63.456
============ ================== ==================== ============================

4 Clocks and resets
===================

4.1 Clocks and resets at the pins
---------------------------------

The SoC provides the clocks and resets given in the table below.

========================== ==================== ====================================================
Pin                        Provide              Notes
========================== ==================== ====================================================
``core_clk``               1.35 GHz (740.7 ps)  shared with the channel estimator and the result
                                                sink. Jitter at the pin must stay within the block's
                                                uncertainty of 22 ps (setup) and 8 ps (hold).
``hclk``                   400 MHz (2.5 ns)     fabric clock of the AHB-Lite master and the
                                                interrupt controller, asynchronous to ``core_clk``.
                                                Uncertainty 75 ps (setup) and 8 ps (hold).
``core_rst_n``             active low           asserted asynchronously, released inside through a
                                                synchronizer
``hresetn``                active low           asserted asynchronously, released in the AHB
                                                inputs' window after an ``hclk`` edge, and inside
                                                through a synchronizer
``scan_en``, ``scan_mode`` 0 in functional mode 1 and 1 in shift mode (section 6)
========================== ==================== ====================================================

Each reset must stay low for at least 8 cycles of ``core_clk`` and 8 cycles
of ``hclk`` with both clocks running, which is 20 ns at the nominal
frequencies. Either reset can be asserted alone at any time, and both must be
asserted at power-on. The fall of either pin, and the release of
``core_rst_n``, need no timing relation to either clock. ``hresetn`` rises no
earlier than a rising edge of ``hclk`` at the pin and settles by 1.25 ns after
it, the window of the other AHB inputs (section 5), because the AHB slave
takes an address phase at the first edge after the rise (interface, section
8.3). The block's sign-off times that release at the three flops that the
pin clears and at the flop that drives ``hreadyout``, which samples it.

Each clock can run at any frequency up to its rated one, in any ratio to the
other, with one limit. Sweep-done and overrun events cross to hclk as
toggles, and two events of one kind come at least ceil(256/LANES) x 32
core_clk cycles apart (4,096 at the two lanes built), one sweep's reading.
hclk must give at least four cycles in that time, so its frequency must be at
least 1/1,024 of core_clk's, 1.32 MHz with core_clk at 1.35 GHz; below it an
event can be lost. The other crossings are handshakes and reset states that
wait for the far side at any ratio. The minimum reset length counts cycles
of both clocks at the frequencies used.

4.2 Insertion delay and skew
----------------------------

The insertion delays of the register trees are given in the table below,
from the clock pin to every register clock pin, the lockup latches included
(R49, clock check on the final database, with equal figures on the
recovered database). Each arrival is taken midway between early and late,
so the figures can differ by a few picoseconds from the Liberty models.
Of the core_clk registers 13,306 sit behind clock gates, and of the hclk
registers 868. The latest core_clk registers are the SRAM write data
registers, which are clocked late on purpose (section 4.4).

========== ====== ========= ========== ========== ========== =========
Clock      Corner Registers Min (ps)   Mean (ps)  Max (ps)   Skew (ps)
========== ====== ========= ========== ========== ========== =========
core_clk   SS     13,535    319.0      336.1      391.7      72.7
core_clk   FF     13,535    173.1      186.3      216.7      43.6
hclk       SS     1,032     354.1      411.8      438.1      84.1
hclk       FF     1,032     184.2      220.6      235.8      51.6
========== ====== ========= ========== ========== ========== =========

The SoC balances ``core_clk`` at the block's pin against the channel
estimator and the result sink with the clock tree path arcs of the Liberty
models. The CSI and result interfaces are synchronous across the boundary.

4.3 SRAM clock branch
---------------------

The 16 SRAMs are clocked from a branch of their own, tapped from
``core_clk`` next to its pin and ending at a clock gate beside each macro,
which passes an edge only when the bank is read or written. The pins behind
the gates must be reached 0 to 50 ps before the mean arrival at the 64 lane
input registers. The figures are given in the table below (R49, same clock
check on the final and the recovered database).

====== ====================== ====================== ==================
Corner SRAM clock pins (ps)   Lane input mean (ps)   Lead (ps)
====== ====================== ====================== ==================
SS     299.7 to 305.0         332.8                  27.7 to 33.0
FF     158.6 to 164.1         187.0                  22.8 to 28.4
====== ====================== ====================== ==================

The branch and the lead lie inside the block and need nothing from the SoC.
They rest on the typical-only SRAM view and are estimates.

4.4 Clock arrival by sink group
-------------------------------

The clock tree is built to the skew plan of the block specification,
section 9.7. The arrival of each group of sinks against the mean of the 229
free ``core_clk`` registers (335.6 ps at SS, 182.9 ps at FF) is given in the
table below (R49, ``make report-clock-groups`` on the recovered database,
extracted). These arrivals lie inside the block. They are given because the
hold figures of the views rest on them.

=========================================== ===== ============ ============
Group                                       Sinks SS mean (ps) FF mean (ps)
=========================================== ===== ============ ============
Free ``core_clk`` registers                 229   0.0          0.0
SRAM clock pins                             16    -33.6        -22.0
SRAM write data registers                   1,024 +49.3        +27.8
Behind the CSI input gate                   139   -0.9         -0.8
Behind the ratio pipeline gate              1,210 -0.8         +0.9
Behind the write path gate, other           338   -9.7         -5.3
Behind the read scheduler gate              1,074 -0.9         +3.7
Behind the sweep gate                       7,536 -5.2         +1.4
Behind the result data gate                 129   -0.3         -1.0
Behind the read-back buffer gate            1,280 +0.5         +1.9
Shadow and active configuration sets        576   +3.1, -0.5   +4.2, +2.2
Free hclk registers                         164   +20.4        +4.0
hclk staging set                            288   +91.0        +51.5
hclk committed set and set in flight        580   +101.1, +68.2 +44.9, +36.1
=========================================== ===== ============ ============

5 Port timing budgets
=====================

The port budgets of the block's sign-off are given in the table below. The
delays are taken from the clock edge at the block's clock pin. An input must
not change before that edge and must settle by the maximum input delay. An
output changes no earlier than the edge and is valid by the clock period
less the maximum output delay, which leaves the SoC the maximum output delay
for its wire and setup and no hold help from the block.

================= ============ ============ ============ ================= =====
Ports             Clock        Input delay  Output delay Driver            Load
================= ============ ============ ============ ================= =====
``csi_*``         core_clk     0 to 300 ps  0 to 300 ps  BUFx2_ASAP7_75t_R 5 fF
``res_*``         core_clk     0 to 400 ps  0 to 400 ps  BUFx2_ASAP7_75t_R 10 fF
``h*``, ``irq``   hclk         0 to 1.25 ns 0 to 1.25 ns BUFx2_ASAP7_75t_R 10 fF
other ports, func core_clk     0 to 400 ps  0 to 400 ps  BUFx2_ASAP7_75t_R 10 fF
every port, shift shift clocks 0 to 4.0 ns  0 to 4.0 ns  BUFx2_ASAP7_75t_R 10 fF
================= ============ ============ ============ ================= =====

``hresetn`` falls under ``h*`` and ``core_rst_n`` under the other ports. Each
reset pin clears both flops of its synchronizer asynchronously, and with
``scan_mode`` at 1 it drives the domain's reset directly. ``hresetn`` also
clears the AHB slave's address-phase valid flop and is sampled by the flop
that drives ``hreadyout``, and its release is timed against ``hclk`` at these
four flops (section 4.1). ``scan_en`` and
``scan_mode`` are held constant in both modes, so they are not timed
(section 6.3). Every input of the block feeds one register level through at most a few
gates, and every output comes from a register.

6 Scan
======

6.1 Chains
----------

The block has full scan in 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, which hold all 14,530 scan flops. Every chain starts and
ends on ``core_clk`` flops. All of them hold ``hclk`` flops in their
middle, so that no scan port meets an ``hclk`` flop, with a lockup latch
(DLLx1) at each of the two changes of domain, 32 latches in all. The first latch, where the chain enters
``hclk``, is clocked by ``core_clk`` and the second, where it returns, by
``hclk``. Each takes the clock of the flop before it and is open while that
clock is low. Every scan flop stores on QN, so a chain of odd length
inverts. The chains are given in the table below (R49, chains traced in the
recovered database and flushed in simulation of its netlist by ``make
scan-flush``).

===== ===== ======= ========
Chain Flops Latches scan_out
===== ===== ======= ========
0     909   2       inverted
1     909   2       inverted
2     908   2       true
3     908   2       true
4     908   2       true
5     908   2       true
6     908   2       true
7     908   2       true
8     908   2       true
9     908   2       true
10    908   2       true
11    908   2       true
12    908   2       true
13    908   2       true
14    908   2       true
15    908   2       true
===== ===== ======= ========

The 16 SRAMs are not on the chains and have no test logic in the block, so
their read data are unknown during capture and their own test belongs to the
SoC. The four reset synchronizer flops and the AHB slave's address-phase
valid flop, which ``hresetn`` clears, are the only flops off the chains.

6.2 Pin states
--------------

The states of the test and reset pins are given in the table below, from the
shift mode's constraints and the block specification, section 5.3. Only the
shift mode is signed off.

============== ========= ========= ============== ===========
Phase          scan_en   scan_mode ``core_rst_n`` ``hresetn``
============== ========= ========= ============== ===========
functional     0         0         as required    as required
shift          1         1         1 (inactive)   1 (inactive)
capture        0         1         from pattern   from pattern
============== ========= ========= ============== ===========

In shift, ``core_clk`` and ``hclk`` are driven at 10 ns (100 MHz) from their
own pins in one phase, and every clock gate is open while ``scan_en`` is 1.
Holding both resets inactive keeps shifting from clearing any flop. Capture
cycles are applied at the shift frequency. With ``scan_mode`` at 1 the reset
synchronizers pass their pins straight through, so the pattern generator
controls the reset of the control flops.

6.3 Scan enable and scan mode timing
------------------------------------

Both signed-off modes hold ``scan_en`` and ``scan_mode`` constant, so neither
the sign-off nor the Liberty models time a change of either. The clock check
(``make check-clocks``) lifts the case in the shift mode's constraints and
gives both pins a zero input delay on ``core_clk``. An arrival is therefore
the delay from a change at the pin, driven by the BUFx2 of the port budgets,
counted from the instant of the clock edge at the clock pins, with extracted
parasitics and 5% OCV. The latest arrivals are given in the table below
with the check's limits in parentheses (R49, recovered database; on the
final database ``scan_en`` is equal within 0.1 ps and ``scan_mode`` arrives
by up to 20 ps earlier, since the recovery swaps cells on its paths). The check fails where an arrival exceeds
its limit or can't be measured.

====== ================== ================== ================== ================
Corner ``scan_en`` at a   ``scan_en`` at a   ``scan_mode`` (ps) Earliest
       scan flop (ps)     clock gate (ps)                       ``scan_en`` (ps)
====== ================== ================== ================== ================
SS     787.8 (1,210)      616.6 (1,150)      862.9 (1,050)      119.3
FF     384.2 (590)        300.9 (560)        415.3 (500)        60.8
====== ================== ================== ================== ================

``scan_en`` reaches 14,530 scan flops, the 28 clock gates and the data pin of
``u_result.record_changed_q``, through a buffer tree of three levels only,
built by location (block specification, section 9.5). It arrives last at a
write data register of the SRAMs and at the clock gate of SRAM bank 12.
``scan_mode`` reaches 1,025 registers and 27 clock gates, through the reset
synchronizer bypass among others, and arrives last at the AHB read data
register on the recovered database and at a STREAM_MASK register on the
final one, through the hclk domain's reset.

The times that the test program must keep around the active clock edges are
given in the table below. The lead is counted before the first edge after a
change and the hold after the last edge before it, both at the block's clock
pin. They include the clock insertion delay and each pin's setup or hold
time, but no clock uncertainty (75 ps of setup and 8 ps of hold in shift
mode come on top).

======================================= ======== ========= ========= ========= =========
Change                                  Clock    SS lead   SS hold   FF lead   FF hold
                                                 (ps)      (ps)      (ps)      (ps)
======================================= ======== ========= ========= ========= =========
``scan_en`` falls (shift to capture)    core_clk 472.6     258.7     230.2     147.1
``scan_en`` falls (shift to capture)    hclk     211.4     358.7     100.6     196.0
``scan_en`` rises (capture to shift)    core_clk 516.8     234.1     231.1     135.8
``scan_en`` rises (capture to shift)    hclk     256.0     334.9     105.5     184.7
``scan_mode``, either edge              core_clk 427.9     207.0     192.8     122.5
``scan_mode``, either edge              hclk     572.8     317.2     261.7     173.8
======================================= ======== ========= ========= ========= =========

The ``core_clk`` lead of a fall of ``scan_en`` is set at a history channel
register at SS and at a write data register of the SRAMs at FF, and that of
a rise at the clock gate of SRAM bank 12. Each figure is the larger of the
final and the recovered database. At SS the last shift edge and the first
capture edge of ``core_clk`` must be at least 731.3 ps apart, 0.99
functional periods, which leaves 9.4 ps at one functional period before the
shift mode's 75 ps of setup uncertainty, so ``scan_en`` can't change between
a shift edge and a capture edge one functional period later. A change at
the falling edge of the 10 ns shift clocks meets every figure, with 4.35 ns
to spare before the next edge (75 ps of uncertainty included) and 4.64 ns
after the last. The latest arrival at a scan flop was 0.69 ns in release
1.4, with the same kind of tree, and 1.20 ns in release 1.3.1, 1.12 ns in release 1.3, 1.24 ns in release
1.2 and 0.90 ns in release 1.1, when the repairs buffered ``scan_en`` as a
chain. ``scan_mode`` reaches the registers through the domain resets' nets,
which the timing repairs buffer, and arrives 187.1 ps under the check's
limit at SS and 84.7 ps under it at FF on the recovered database; in release
1.4 it arrived 4.4 ps and 22.4 ps over it.

7 Power
=======

7.1 Supply and consumption
--------------------------

The block has one always-on supply on the nets VDD and VSS, with no power
switch, isolation or retention. Its power at TT is given in the table below,
on the testbench's workload run, which streams packets at full rate (the
sign-off command's power check, runs S53 and S54), and in idle (the
project's ``make power-idle`` on R49's final and recovered netlists, runs I10
and I11, over 20.5 us of the idle testbench with every port idle and both
clocks running). Each figure includes 16 x 4 mW for the SRAMs where marked,
the estimate that the IR analysis takes, and the SRAMs' own Liberty power
everywhere.

================================= ============ ============ ============ ============
Figure                            Workload     Workload     Idle         Idle
                                  final (mW)   recovered    final (mW)   recovered
                                               (mW)                      (mW)
================================= ============ ============ ============ ============
Total with the IR estimate        106.3        106.0        67.8         67.7
Total without it                  42.3         42.0         3.76         3.70
SRAM clock pins                   3.16         3.16         0            0
Clock tree and gates              7.84         7.84         1.07         1.07
Registers                         18.39        18.37        0.46         0.46
Combinational logic               10.66        10.40        0.00         0.00
Leakage                           2.18         2.13         2.23         2.16
================================= ============ ============ ============ ============

The clock tree's figure counts the root buffer of the write data registers'
branch and the two buffers ahead of it (block specification, section 9.7),
which take 0.02 mW of it on the workload and nothing in idle, where the
write path's gate is closed. Release 1.3's 84 delay buffers on the branch's
leaves took 0.9 mW.

In idle, core_clk still runs from its pin through the top of the register tree
to the 28 clock gates, all closed, and at the 229 of its 13,535 flops and
lockup latches that stay on the free clock (R49, clock check): the CSI ready
logic, packet framing and slot-valid bits, the write queue's occupancy, the
SRAM and read strobes, the sweep start and read round control, the result
stream's valid and ``record_done``, the gate enable registers and the reset
and crossing synchronizers. Each of them has its next state set by a port, the
hclk domain or a unit that changes while its own group idles (block
specification, section 9.6). hclk runs at the 164 of its 1,032 flops and
lockup latches that no gate stops, the AHB-Lite slave and the crossings,
whenever the host drives it. The 1.53 mW other than leakage is below the
block's leakage of 2.23 mW at TT on the final database and of 2.16 mW on the
recovered one, and ``make signoff`` holds that target on both. Release 1.1
took 68.9 mW in the same window (58.1 mW of it at the SRAM clock pins), as
measured by the same script on its final netlist.

The leakage of the recovered database at each corner is given in the table
below (R49, Vt-mix note of the hand-off).

====== ================== ============ ============ ===========================
Corner Conditions         Total (mW)   SRAMs (mW)   Run
====== ================== ============ ============ ===========================
SS     0.63 V, 100 C      2.53         2.06         R49
TT     0.70 V, 25 C       2.12         2.06         R49 (2.13 in S54)
FF     0.77 V, 0 C        2.10         2.06         R49
====== ================== ============ ============ ===========================

The SRAMs have only a typical view, so their 2.06 mW is the same at every
corner and every power figure here is an estimate. The recovered database
holds 6.2% SLVT, 18.6% LVT and 75.1% RVT of its 74,584 standard cells
(R49, Vt-mix note), a count without the 16 SRAMs, within the SoC power
plan's SLVT at most 25% and RVT at least 35%.

7.2 IR drop
-----------

The static IR drop is 1.21% of 0.7 V on the worst rail (runs S53 and S54),
against the block's limit of 3% on VDD and on VSS each. It is computed with
4 mW for each SRAM, an estimate, and with only the feed points of section
7.3 as ideal sources. That 3% is the block's share of the chip's allowance.
The SoC grid's own drop down to the feed points adds to it, and the SoC
power plan must hold the sum.

7.3 Feed points
---------------

The block's grid ends in vertical M9 straps 1.6 um wide. The drop of
section 7.2 holds only if the SoC grid lands on every strap at the points
given in the table below (R18 and the sign-off configuration of runs S53
and S54, 134 points on VDD and 123 on VSS; the grid and feed point script
are unchanged in R49). The points lie at most 20 um
apart along each strap, with half a spacing left at each end of a strap
piece.

=============== ===================== ===================== =============== ==================================
Straps          VDD strap x (um)      VSS strap x (um)      Span y (um)     Feed points y (um)
=============== ===================== ===================== =============== ==================================
Full height     18.306, 39.026,       15.666, 36.386,       1.071 to        10.207 + 18.272 k, k = 0 to 8
                59.746, 80.466,       57.106, 77.826,       165.519
                121.906               119.266
Above band      101.186, 142.626      98.546, 139.986       86.796 to       96.636, 116.317, 135.998, 155.679
                                                            165.519
Channels 1 to 3 163.346, 204.786,     160.706, 202.146,     1.071 to        10.854, 30.420, 49.986, 69.551,
                246.226               243.586               98.900          89.117
Strip           184.066, 225.506      181.426, 222.866,     86.796 to       92.848
                                      264.306               98.900
SRAM, VDD       105.046, 113.406,                           7.704 to 41.704 16.204, 33.204 (tier 0),
                129.766, 138.126,                           and 49.896 to   58.396, 75.396 (tier 1)
                146.486, 154.846,                           83.896
                171.206, 179.566,
                187.926, 196.286,
                212.646, 221.006,
                229.366, 237.726,
                254.086, 262.446
SRAM, VSS                             100.866, 109.226,     2.304 to 36.304 10.804, 27.804 (tier 0),
                                      125.586, 133.946,     and 55.296 to   61.096, 72.696 (tier 1)
                                      150.666, 167.026,     78.496
                                      175.386, 192.106,
                                      208.466, 216.826,
                                      233.546, 249.906,
                                      258.266
=============== ===================== ===================== =============== ==================================

The first four rows are the core mesh. The SRAM straps stand in one piece
over each macro and carry 64 of the VDD points and 52 of the VSS points. The
LEF gives every M9 strap as a pin of its net, 44 shapes on VDD and 39 on
VSS, and every feed point lies on a pin of its own net (R18, read-back of
the abstract). The same points stand as the power sources of the sign-off
configuration (``signoff/genzano_dve_design.toml``), and a denser landing
only lowers the drop.

8 Hand-off views
================

The views handed off are listed in the table below. ``make handoff`` writes
them into ``build/handoff`` from the recovered database of run R49, which
run S54 signs off.

============ ============================= ========================================== ======================================
View         File                          Content                                    Use in the SoC
============ ============================= ========================================== ======================================
GDS          ``genzano_dve.gds``           layout of the recovered, routed block,     chip assembly, DRC and LVS
                                           without the SRAM layout
LEF          ``genzano_dve.lef``           bounding box, pins with their layers,      floorplan, placement and routing
                                           VDD and VSS pins on every M9 strap,
                                           obstructions over the notched body on
                                           M1 to M9 (section 9)
Liberty, SS  ``genzano_dve_ss.lib``        timing model at SS, 0.63 V, 100 C, with    setup analysis of the SoC
                                           clock tree path arcs
Liberty, FF  ``genzano_dve_ff.lib``        timing model at FF, 0.77 V, 0 C, with      hold analysis of the SoC
                                           clock tree path arcs
Netlist      ``genzano_dve.v``             scan-inserted gate-level netlist with the  gate-level simulation, test pattern
                                           16 chains                                  generation, equivalence and LVS
SPEF         ``genzano_dve_ss.spef``,      parasitics of the routed block             flat timing of the SoC through the
             ``genzano_dve_ff.spef``                                                  block, with the netlist
SDC          ``genzano_dve_func.sdc``,     constraints of the block for the func and  checking the port budgets and merging
             ``genzano_dve_shift.sdc``     shift modes                                constraints
Vt-mix note  ``genzano_dve_vt_mix.rst``    final shares of SLVT, LVT and RVT          the SoC power plan
                                           instances, written by ``make handoff``
============ ============================= ========================================== ======================================

``make signoff`` reads the views back after S54 (``make readback-views``).
Besides the pins, notch, obstructions, feed points and port timing, it
compares every input pin's capacitance in the SS and FF Liberty views with the
block's port net at the same corner, wire and loads from the view's own SPEF:
all 213 input pins agree within 0.0001 fF at both corners, against a tolerance
of 0.01 fF. Of the port timing, one figure failed in the release call: the SS
view puts the latest setup arrival of ``hready`` 3.30 ps before the block's
own (2,412.55 against 2,415.85 ps), against a tolerance of 3.0 ps, which errs
on the safe side. ``hresetn`` is left out of the port timing comparison.

The Liberty views carry a minimum period and pulse width for both clock
pins. The block's own figures, timed on the recovered database with the
sign-off run's parasitics, are given in the table below beside them. The
period covers setup between the clock's own registers, clock gates and
SRAMs with the constraints' uncertainty, and leaves out the port paths. The
pulse widths are at the block's clock pin, after the distortion of the tree.

====== ======== ============ ============ ============ ============ ============== ==============
Corner Clock    Least period View period  Least pulse  Least pulse  View pulse     View pulse
                (ps)         (ps)         high (ps)    low (ps)     high (ps)      low (ps)
====== ======== ============ ============ ============ ============ ============== ==============
SS     core_clk 723.6        726.1        117.6        150.6        136.9 to 139.3 169.7 to 175.3
SS     hclk     1,198.7      1,220.0      57.4         99.8         85.0 to 87.8   132.0 to 138.0
FF     core_clk 417.9        420.5        52.9         69.7         60.1 to 66.3   79.2 to 90.2
FF     hclk     607.1        615.8        34.3         42.0         45.2 to 51.3   59.6 to 70.8
====== ======== ============ ============ ============ ============ ============== ==============

The views' figures lie on the safe side of the block's. The SRAMs have no
pulse width in their view, and their own least period of 157 ps is far
under the clock's.

9 Use of the views in the SoC
=============================

9.1 The notch
-------------

The notch is the rectangle x = 146.664 to 266.706 um, y = 99.900 to
166.590 um in the block's frame. The LEF cannot describe it, since its SIZE
gives the bounding box, 266.706 um by 166.590 um. On every routing layer
from M1 to M9 the LEF obstructs the whole notched body except the pin
shapes, and it obstructs nothing inside the notch and nothing above M9. Its
coverage of the body is given in the table below (R18, read-back of the
abstract).

=========== ======================== ===========================================
Layer       Body obstructed          Open parts of the body
=========== ======================== ===========================================
M1 to M8    100.0%                   the signal pins on M4 and M5, under 0.05%
                                     of the body
M9          80.5%                    the 83 VDD and VSS pin shapes
above M9    none                     the whole block, so the SoC grid can land
                                     on the M9 pins
=========== ======================== ===========================================

The parent's router can therefore reach a signal pin only on its own layer
and from outside the edge that the pin touches. The CSI pins are reached
across the notch edge on M4. Two trial parents routed pins on all three
edges in this way with no violation, each wire ending 12 nm inside the
outline on its pin (run H2).

A placer takes the whole SIZE box as occupied, notch included. In a trial
parent, detailed placement moved buffers out of the notch to the top of the
block's box (run H1). The channel estimator must therefore be placed by hand
in the notch and fixed. The SoC must put no routing blockage on M2 to M4 in
the notch, because the CSI wires cross the notch edge on M4.

9.2 Timing derates
------------------

The Liberty views' clock-to-output arcs are nominal, while their setup and
hold checks carry the block's derates. The parent must derate the instance's
cell delays as it derates its own cells, by 5% as in the block's sign-off,
and must set no check derate on it. Without the derate on the instance the
late outputs read up to 27 ps early and the early outputs up to 25 ps late
at SS (14 and 13 ps at FF), which hides hold misses in the parent (run H1).

10 What the views leave out
===========================

The views and the figures above leave out or estimate the items below.

* The SRAMs have only a typical view. Their timing carries a 10% derate at
  SS and FF, so slack through the SRAMs, the SRAM clock lead, the power and
  the IR drop are estimates.
* The GDS holds no SRAM layout. The sign-off's DRC and LVS took the SRAMs as
  black boxes at their LEF pins, and the SoC merges their layout.
* The sign-off's DRC ran on a sample of 92 of the die's 459 windows in each
  of runs S53 and S54. Release 1.1's three draws covered at least 182
  distinct windows of R18. The other windows were not checked,
  and markers in the rules that stock blocks also break were not judged.
  ASAP7 has no LVS deck, so LVS traced metal and vias to the cell pins and
  extracted no devices.
  The router's own report of R49 is clean.
* The Liberty models cover the functional mode only. ``scan_en`` and
  ``scan_mode`` have no arcs, and the shift mode has no model (section 6.3).
  The models carry no power or leakage data, and the figures of section 7.1
  stand in for them.
* One set of extraction rules serves both corners, so the SS and FF SPEF
  carry the same resistances and capacitances.
