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
each hop of sounding packets and then idles, so its energy is dominated by
leakage.

What the block does at its pins is specified in the Genzano-DVE interface.
Its floorplan, grid and clocks are specified in the Genzano-DVE block
specification, sections 7 to 10.

2 Clocks and resets
===================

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
``hresetn``                active low           asserted asynchronously, released inside through a
                                                synchronizer
``scan_en``, ``scan_mode`` 0 in functional mode 1 and 1 in shift mode
========================== ==================== ====================================================

The SoC balances ``core_clk`` at the block's pin against the channel
estimator and the result sink, using the insertion delays in the Liberty
models. The CSI and result interfaces are synchronous across the boundary.

Each reset must stay low for at least 8 cycles of ``core_clk`` and 8 cycles of
``hclk`` with both clocks running, which is 20 ns at the nominal frequencies.
Either reset can be asserted alone at any time, and both must be asserted at
power-on. The release needs no timing relation to either clock. In shift mode
both clocks are driven at 10 ns from their own pins in one phase, and both
reset pins are held high.

3 Port timing budgets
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

``hresetn`` falls under ``h*`` and ``core_rst_n`` under the other ports. Both
reset pins drive only the first stage of their synchronizer. ``scan_en`` and
``scan_mode`` are constant in functional mode. Every input of the block feeds
one register level through at most a few gates, and every output comes from a
register.

4 Outline and pins
==================

The outline is a rectangle of 256 um by 160 um with its upper-right corner
notched 115.2 um wide and 64 um tall. These are planning figures, and the
outline is fixed at RTL freeze from the synthesized area. The LEF view gives
the bounding box as the macro size and puts obstructions only over the
block's body, so the notch is free for the channel estimator. A placer treats
the whole bounding box as taken, so the estimator is placed in the notch by
hand. The block is placed in R0, or in MY, which puts the notch at the
upper-left corner and keeps the CSI order upward.

The block uses M1 to M7 for signals and M8 and M9 for its grid over its whole
body, so no SoC wire crosses it. The pins are grouped as given in the table
below.

========================== =============================== ========================================
Edge                       Pins                            Connects to
========================== =============================== ========================================
notch, inner vertical edge ``csi_*`` (132)                 the channel estimator placed in the
                                                           notch
bottom, left of the band   ``core_clk``, ``hclk``, resets, the SoC clock and reset tree, the fabric
                           AHB-Lite, scan (131)            and the test controller
left                       ``res_*``, ``irq`` (68)         the result sink and the interrupt
                                                           controller
========================== =============================== ========================================

The CSI pins lie on M4 at a pitch of 0.48 um, ``csi_tdata[0]`` nearest the
reentrant corner and the data bits upward, with ``csi_tvalid``, ``csi_tlast``,
``csi_tuser`` and ``csi_tready`` above them. The exact order is given in the
Genzano-DVE interface, section 7. The estimator's pins must follow the same
order, so that the 132 wires run straight across the notch edge.

5 Scan
======

The block has full scan in 16 chains, from ``scan_in[i]`` to ``scan_out[i]``,
whose lengths differ by at most one flop. Each chain mixes both clock domains,
with a lockup latch at each change of domain. For shift, the SoC's test
controller sets ``scan_en`` and ``scan_mode`` to 1, holds both reset pins high,
and drives ``core_clk`` and ``hclk`` at 100 MHz in one phase. Every clock gate
is open while ``scan_en`` is 1.

Only the shift mode is signed off. Capture cycles are applied with
``scan_mode`` at 1 and ``scan_en`` at 0 at the shift frequency. With
``scan_mode`` at 1 the reset pins reach the control flops directly, so the
pattern generator can control them. The 16 SRAMs are not on the chains and
have no test logic in the block, so their read data are unknown during
capture and their own test belongs to the SoC.

6 Power
=======

The block has one always-on supply on the nets VDD and VSS, with no power
switch, isolation or retention. Its grid ends in M9 straps, which the LEF
gives as the VDD and VSS pins. They run every 12.5 um over the SRAM band and
every 25 um elsewhere. The SoC grid must land on every M9 strap at feed points
no more than 25 um apart along it. The block's IR analysis takes only those
points as sources.

The estimate for a sweep is about 100 mW at the typical corner. The 16 SRAMs
take 64 mW of it at 4 mW each, an estimate marked as such, because the SRAM
model is typical-only. Between hops the block idles, and leakage sets its
energy. The Vt mix follows the SoC power plan (SLVT at most 25% and RVT at
least 35% of instances) and is reported in the Vt-mix note.

The block's sign-off limits its static IR drop to 3% of the supply on VDD and
on VSS, from its feed points to its cells and macros. That 3% is the block's
share of the chip's allowance. The SoC grid's own drop down to the feed points
adds to it, and the SoC power plan must hold the sum.

7 Hand-off views
================

The views handed off are listed in the table below. They are built by the
project's Makefile from the recovered database, which is the routed and
closed block after leakage recovery.

=========== ============================================== =========================================
View        Content                                        Use in the SoC
=========== ============================================== =========================================
GDS         layout of the recovered, routed block          chip assembly, DRC and LVS
LEF         bounding box, pins with their layers,          floorplan, placement and routing
            obstructions over the body, VDD and VSS on the
            M9 straps
Liberty, SS timing model at SS, 0.63 V, 100 C, with clock  setup analysis of the SoC
            insertion delays
Liberty, FF timing model at the kit's FF corner            hold analysis of the SoC
Netlist     scan-inserted gate-level netlist with the 16   gate-level simulation, test pattern
            chains                                         generation, equivalence and LVS
SPEF        parasitics of the routed block                 flat timing of the SoC through the block,
                                                           with the netlist
SDC         constraints of the block for the func and      checking the port budgets and merging
            shift modes                                    constraints
Vt-mix note final shares of SLVT and RVT instances         the SoC power plan
=========== ============================================== =========================================

8 Figures
=========

These notes give the planned figures only. The final outline, the pin
coordinates, the clock insertion delays, the chain lengths, the power, the
IR drop and the Vt mix come later from the runs named in the README, and the
views above carry them.
