.. ===========================================================================
.. plan.rst   Genzano-DVE block specification and plan
.. ===========================================================================

================================
Genzano-DVE block specification
================================

1 Design
========

Genzano-DVE estimates the Doppler velocity of a target from the ratio of
channel state information (CSI) between receive antennas. It takes one tone
group per beat from the channel estimator, forms four antenna-pair quotients
per tone group, keeps the last 32 packets of quotients for 256 streams in 16
SRAMs, and after each hop runs a sweep. A sweep windows each stream over the
32 packets, transforms it with a 32-point FFT, sums the masked stream powers
into a 32-bin Doppler profile, finds the peak with three-point interpolation
and updates an alpha-beta velocity tracker. One record per sweep leaves on a
64-bit AXI4-Stream. Configuration and profile read-back use a 32-bit AHB-Lite
slave on the fabric clock.

The block is one flat hard macro, ``genzano_dve``, on ASAP7, signed off at
1.35 GHz. The sizing parameter ``LANES`` (2 to 5) sets the number of Doppler
lanes. The value built is given in the README with the cell count that set it.

2 Number formats
================

All arithmetic is two's complement. A format Qm.f has m integer bits
including the sign and f fractional bits, and Um.f is its unsigned form.
Every narrowing that this document calls a rounding uses round to nearest,
ties to even (RNE), followed by saturation to the target range. For a signed
value Y and a shift of s bits, RNE(Y / 2^s) is computed as below.

* q = floor(Y / 2^s) and r = Y - q * 2^s.
* q is incremented when r > 2^(s-1), or when r = 2^(s-1) and q is odd.

Saturation clamps to the most positive or most negative value of the target
width. Narrowings that this document calls truncations take the floor.

The formats at the unit boundaries are listed in the table below.

==================== ========== ===========================================
Quantity             Format     Note
==================== ========== ===========================================
CSI sample I, Q      Q16.0      one chain, as received
Quotient I, Q        Q5.11      ratio of two chains, saturates at +-16
Window coefficient   U1.15      0 to 32768
Twiddle cos, sin     Q2.14      -16384 to 16384
FFT sample           Q5.11      after 1/2 scaling in each of five stages
Bin power            U32.0      Xr^2 + Xi^2 of the FFT output
Profile bin          U40.0      sum over 256 streams
Peak fraction        Q1.15      -0.5 to +0.5 bin
Position, velocity   Q17.15     in bins, 32-bit signed
Alpha, beta          U0.16      tracker gains
==================== ========== ===========================================

3 Function
==========

3.1 CSI ingest
--------------

A beat on ``csi_*`` carries one tone group of one packet: chain c at
``csi_tdata[32c+31:32c]`` with I in the low half and Q in the high half.
Beats of a packet carry tone groups 0 to 63 in order. A packet ends at the
beat with ``csi_tlast`` high or at its 64th beat, whichever comes first. It is
well formed when both coincide. A malformed packet still occupies its slot,
and that slot reads as zero. ``csi_tuser`` is read only on a beat with
``csi_tlast`` high, where it ends a hop. The next beat after any packet end
starts a new packet at tone group 0 in the next slot.

At most one beat is accepted in any four consecutive cycles: after an
accepted beat, ``csi_tready`` is low for at least three cycles. It is also
low while the core domain is in reset and while the overwrite interlock
(section 3.3) holds the next tone group.

3.2 Ratio unit
--------------

Antenna pair p (0 to 3) divides chain p by chain q = (p + 1) mod 4. With
a = H_p = (ai, aq) and b = H_q = (bi, bq), the quotient is
a * conj(b) / abs(b)^2, computed in the steps below. The reference model and the
RTL follow them bit for bit.

1. Pr = ai*bi + aq*bq and Pi = aq*bi - ai*bq, exact (33-bit signed).
   D = bi^2 + bq^2, exact (32-bit unsigned, at most 2^31).
2. If D = 0 the result is I = +32767, Q = 0, and steps 3 to 7 are skipped.
3. e = floor(log2 D), from 0 to 31. The mantissa is
   M = floor(D * 2^(15-e)), in U1.15 from 32768 to 65535.
4. The seed is S = SEED[M[14:9]], where
   SEED[i] = round(2^22 / (129 + 2i)) for i = 0 to 63 (U1.15, no ties occur).
5. One Newton-Raphson step gives the reciprocal R in U1.15.
   T = M * S (U2.30). E = 2^31 - T. E16 = floor(E / 2^15).
   R = floor(S * E16 / 2^15).
6. With k = e - 11, each of X = Pr and X = Pi is scaled to
   X' = floor(X / 2^k) when k >= 0, or X' = X * 2^(-k) when k < 0.
   When X' lies outside the 17-bit signed range, that component of the
   result saturates to +32767 (X > 0) or -32768 (X < 0) and step 7 is
   skipped for it.
7. Y = X' * R (signed). The component is RNE(Y / 2^15) saturated to 16 bits.

The quotient is in Q5.11 and approximates (Pr + jPi) * 2^11 / D.

The four quotients of a beat leave the unit on consecutive cycles in pair
order.

3.3 History buffer and overwrite interlock
------------------------------------------

The 16 single-port 256x64 SRAMs hold 4096 words. Word w = 2g + h (g the tone
group, h = 0 or 1) holds the quotients of pairs 2h and 2h+1 of tone group g
for one packet slot k (0 to 31). The word is stored in bank (w + k) mod 16 at
address {k, w[6:4]} (k in bits 7 to 3). Its layout is given in the table
below.

======== =====================
Bits     Content
======== =====================
15:0     I of pair 2h
31:16    Q of pair 2h
47:32    I of pair 2h+1
63:48    Q of pair 2h+1
======== =====================

Stream s = 4g + p is read from word s >> 1, half s & 1. A new packet is
written into the slot after the newest one, which is the oldest slot once
the buffer has wrapped. Each slot has a valid bit. A slot becomes invalid
when the first beat of a packet for it is accepted, and valid when a well
formed packet's last beat is accepted. After a core reset every slot is
invalid, and the first packet goes to slot 0.

A sweep owns its window from the cycle in which its hop-end beat is
accepted. In that cycle it captures the slot of the oldest packet (the slot
after the hop's last packet) and the 32 valid bits, with the hop's last
packet counted valid if it is well formed. The sweep counts as running with
no tone group read from then on, whether it has started reading or waits
(pending). Later changes to the valid bits never affect it.

Writes and reads follow the overwrite interlock.

* A beat for tone group g is accepted only when every running or pending
  sweep has read both words of g in all 32 slots.
* Ingest therefore never overtakes a sweep. A second hop end cannot be
  accepted while a sweep is pending, so no hop is lost.
* Reads have priority over writes on a bank. A write waits only while its
  bank is inside the read range of the current cycle.
* The first history word of a beat (pairs 0 and 1) is written at most 18
  cycles after the beat is accepted, counted to the SRAM clock edge that
  writes it. The count is given in section 3.10.

3.4 Sweep
---------

A pending sweep starts reading when all of the following hold.

* Every accepted beat of its hop has been written to the SRAMs.
* The previous sweep has completed, which means that the last beat of its
  record has been accepted on ``res_*``.
* A configuration has arrived in the core domain since the last core reset.

At its start the sweep takes the core's shadow configuration (section 4.3)
as its active configuration, which no later commit changes. Because a sweep
starts only after its predecessor has completed, a record is never dropped
while ``res_tready`` is low. Ingest is then held by the interlock instead.

Sweep round r hands streams r*LANES to r*LANES+LANES-1 to the lanes, one
sample per lane per cycle for 32 cycles. Sample n of a stream is its
quotient in the nth oldest slot of the window, or zero for an invalid slot.
Rounds follow back to back, so a sweep reads for ceil(256/LANES)*32 cycles.
Lanes beyond stream 255 in the last round are idle, and their output is
masked.

3.5 Doppler lane
----------------

Each lane applies a window, a 32-point FFT and a power stage to one stream
at a time.

The window multiplies sample n by W[n] = round(2^15 * (1 - cos(2 pi n/32))/2),
a periodic Hann window in U1.15. Each component becomes
RNE(x * W[n] / 2^15).

The FFT is radix-2 decimation in frequency over five stages. Stage t
(0 to 4) has span L = 16 >> t. Each pair of elements a = x[j], b = x[j+L]
with j mod 2L < L produces the outputs below, with the twiddle
C + jS = round(2^14 * exp(-j 2 pi m/32)) and m = (j mod 2L) * 2^t.

* x[j] = RNE((a + b) / 2), per component.
* d = a - b (17-bit per component).
  x[j+L] real = RNE((dr*C - di*S) / 2^15),
  imaginary = RNE((dr*S + di*C) / 2^15), each saturated to 16 bits.

After five stages bin k stands at position bitrev5(k), so the lane emits its
bins in bit-reversed order. The power of bin k is Xr^2 + Xi^2 in U32.0.

3.6 Combiner
------------

The combiner sums the powers of the streams whose bit is set in the stream
mask. Profile bin k is the U40.0 sum over those streams of their bin-k
power. The sum cannot overflow. The Doppler bin d = -16 to 15 is FFT bin
k = d mod 32.

3.7 Peak search and interpolation
---------------------------------

The peak is the Doppler bin d* with the largest profile value P0. Among equal
values the lowest d wins. Its neighbours Pl and Pr are the bins d*-1 and d*+1,
taken circularly (bin 15 is the left neighbour of bin -16). With
u = P0 - Pl and v = P0 - Pr, the fraction is

* f = 0 when u + v = 0,
* otherwise f = RNE(abs(u - v) * 2^14 / (u + v)), the exact quotient rounded
  to nearest even, from 0 to 16384.

The peak fraction is +f when u >= v and -f otherwise (Q1.15). The measured
position is z = d* * 2^15 + fraction (Q17.15). A sequential divider computes
f.

3.8 Alpha-beta tracker
----------------------

The tracker keeps a velocity v and a rate a, both Q17.15. After a core reset
the first sweep sets v = z and a = 0. Every later sweep updates them as below,
with every sum saturated to 32 bits.

* vp = v + a and r = z - vp.
* v = vp + RNE(alpha * r / 2^16).
* a = a + RNE(beta * r / 2^16).

3.9 Result record
-----------------

Each sweep sends one record of four beats on ``res_*``, with ``res_tlast``
on the last beat. The fields are given in the table below. Unused bits are
zero.

===== ======= ==============================================================
Beat  Bits    Field
===== ======= ==============================================================
0     15:0    sweep number, counted from 0 after a core reset, wrapping
0     23:16   peak bin d*, signed
0     31:24   number of valid slots in the window, 0 to 32
0     47:32   peak fraction, Q1.15
1     39:0    peak power P0
2     31:0    measured position z
2     63:32   tracker velocity v after the update
3     31:0    tracker rate a after the update
===== ======= ==============================================================

3.10 Write latency
------------------

The 18-cycle bound of section 3.3 is counted from edge 0, at which the beat
is accepted. The table below gives the latest edge of each step for the first
word (pairs 0 and 1).

====== ========================================================
Edge   Step
====== ========================================================
0      beat accepted into the input skid register
1      pair 0 enters the ratio pipeline
2      pair 1 enters the ratio pipeline (pair offset)
13     pair 1 quotient leaves stage 11, word complete
16     write leaves the queue after a wait of at most 3 cycles
17     SRAM input register near the band
18     SRAM clock edge that writes the word (one cycle spare)
====== ========================================================

The ratio pipeline has at most 11 stages: abs(b)^2 and the conjugate product 2,
normalize 1, seed 1, Newton step 4, product 2, round and saturate 1. Each
16-bit multiply takes two stages. The RTL asserts the bound on every
accepted beat in every simulation.

4 Control
=========

4.1 AHB-Lite slave
------------------

The slave decodes ``haddr[11:0]``. Only word accesses (``hsize`` = 2) are
supported. Any other size completes with an ERROR response and has no
effect. ``hburst`` and ``hprot`` are ignored. Reads of unmapped addresses
return zero, and writes to them or to read-only registers are ignored, both
with OKAY. An ERROR response takes two cycles, the first with ``hreadyout``
low.

The registers are listed in the table below.

======= ============= ====== ====================================================
Offset  Name          Access Content
======= ============= ====== ====================================================
0x000   ID            RO     0x44564531
0x004   PARAMS        RO     [3:0] LANES
0x008   STATUS        mixed  [0] SWEEP_DONE, write 1 to clear. [1] COMMIT_BUSY,
                             RO. [2] CORE_RESET, RO, the core domain is in reset
0x00C   IRQ_ENABLE    RW     [0] raise ``irq`` while SWEEP_DONE is set
0x010   COMMIT        WO     write with bit 0 set commits the staging set
0x014   OVERRUN       RW     [15:0] sweeps whose profile copy was skipped,
                             saturating; any write clears it
0x020   GAINS         RW     [15:0] alpha, [31:16] beta, staging
0x040   STREAM_MASK0  RW     streams 0 to 31, staging (bit j is stream 32i+j
 to                          in STREAM_MASKi)
0x05C   STREAM_MASK7
0x100   PROFILE_LO0   RO     bits 31:0 of Doppler bin b - 16 at 0x100 + 8b
 to                          (b = 0 to 31), with wait states
0x1F8   PROFILE_LO31
0x104   PROFILE_HI0   RO     [7:0] bits 39:32 latched by the last PROFILE_LO read
 to
0x1FC   PROFILE_HI31
======= ============= ====== ====================================================

The reset values are alpha 0x4000, beta 0x0800, every stream mask bit set,
IRQ_ENABLE 0 and OVERRUN 0.

``irq`` is a registered level equal to SWEEP_DONE and IRQ_ENABLE[0].

4.2 Staging and commit
----------------------

GAINS and STREAM_MASK0 to 7 are staging registers in the hclk domain. A
write to COMMIT with bit 0 set copies the staging set into a committed set
in the same cycle and sets COMMIT_BUSY. The committed set is then moved to
the core's shadow registers in one request and acknowledge handshake, and
stays unchanged until the core acknowledges, which clears COMMIT_BUSY. A
write to COMMIT while COMMIT_BUSY is set is ignored.

The core requests the configuration as a level from its reset release until
a set arrives. The hclk domain serves that request whenever it is out of
reset and no transfer is in flight, from the committed set, so the core
receives exactly the last committed set and never a staging value. On
leaving an hclk reset the committed set holds the reset values, and the hclk
domain sends it once, so the core and the registers agree again.

4.3 Configuration in the core
-----------------------------

The core keeps the last set received in shadow registers. A sweep takes the
shadow set as its active set when it starts (section 3.4). A set committed
during a sweep therefore applies whole to a later sweep. After a core reset
no sweep starts until a set has arrived.

4.4 Profile read-back and sweep-done
------------------------------------

When a sweep's profile is complete the core either copies it into the
read-back buffer or skips the copy.

* The copy is made when no earlier copy is held. The core then holds the
  buffer and sends a sweep-done event, which sets SWEEP_DONE.
* Otherwise the copy is skipped and an overrun event increments OVERRUN.
  No sweep-done event is sent, so SWEEP_DONE never announces a profile that
  was not copied.
* Writing 1 to SWEEP_DONE while it is set clears it and sends a release to
  the core, which then stops holding the buffer.
* While the hclk domain is in reset the core holds nothing, makes no copy
  and sends no event.

A read of PROFILE_LOb crosses to the core and inserts wait states. It
returns bits 31:0 of the bin and latches bits 39:32 for the next
PROFILE_HI read. The buffer reads as zero until the first copy after a core
reset.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The two clock domains are asynchronous to each other in functional mode.
Their targets are given in the table below.

========== ======== =============== ============================================
Clock      Period   Uncertainty     Domain
========== ======== =============== ============================================
core_clk   740.7 ps 22 ps setup,    ingest, ratio, history, lanes, combiner,
                    8 ps hold       peak and tracker, result
hclk       2.5 ns   75 ps setup,    AHB-Lite slave, registers, interrupt
                    8 ps hold
========== ======== =============== ============================================

5.2 Resets
----------

Each domain has an active-low reset, ``core_rst_n`` and ``hresetn``, asserted
asynchronously and released through a reset synchronizer in its own domain.
Only the synchronizer flops and two flops of the AHB slave reset
asynchronously. Control flops reset synchronously and datapath flops have no
reset. Each reset must stay low for
at least 8 cycles of core_clk and 8 cycles of hclk (20 ns), which clears every
pipeline and handshake that it owns.

Each domain's reset state is synchronized into the other. A reset of one
domain alone is legal at any time and has the effects below.

* core_rst_n alone. Ingest, history valid bits, sweeps, lanes, tracker,
  record and read-back buffer return to their reset state, and
  ``csi_tready`` and ``res_tvalid`` are low. An AHB access to a core-side
  resource (a PROFILE_LO read) during a core reset, or one cut short by it,
  ends with ERROR within 8 hclk cycles of the later of its address phase and
  the fall of core_rst_n: the fall reaches the reset-state synchronizer within
  one hclk cycle (740.7 ps from the pin to the core's synchronizer flops,
  their clear arc, and the crossing's 740.7 ps from there), the synchronizer
  takes up to three edges, and the read's error then takes four. STATUS.CORE_RESET reads 1, and SWEEP_DONE is
  cleared because the core no longer holds a copy. After the release
  the core requests the configuration and receives the committed set.
  No sweep-done event is raised by the reset.
* hresetn alone. Registers, staging and committed sets and SWEEP_DONE return
  to their reset values, and the committed set is sent to the core once the
  hclk domain leaves reset. A sweep in progress completes normally and sends
  its record. No event is raised by the reset.
* Both together. The block returns to its power-on state.

Toggle receivers reload their reference from the synchronized toggle at
their own reset release and while the far side is in reset, so no event is
raised by a reset.

The AHB slave's address-phase valid flag is cleared by the ``hresetn`` pin
itself, so while the pin is low no address phase is recorded. The flop that
drives ``hreadyout`` samples the pin in reset and is high from the first edge
after the fall, so the slave answers with a zero-wait OKAY and the port
changes only at an ``hclk`` edge. The pin rises in the AHB inputs' window
after an ``hclk`` edge, and its release is timed against ``hclk`` at the
three flops that it clears and at the ``hreadyout`` flop. An address phase at
the first or the second edge after the rise is recorded while the internal
reset is still active, its data phase is held with ``hreadyout`` low, and the
access is performed from the first edge after the internal release. No port
accepts a transfer while the logic behind it is in reset.

5.3 Modes
---------

The two signed-off modes are given in the table below.

====== ===================== ==============================================
Mode   scan_en, scan_mode    Clocks
====== ===================== ==============================================
func   0, 0                  core_clk 740.7 ps, hclk 2.5 ns, asynchronous
shift  1, 1                  core_clk and hclk at 10 ns from their own pins,
                             one phase
====== ===================== ==============================================

Full scan uses 16 balanced chains (lengths differ by at most one flop) that
mix both domains, with a lockup latch at each change of domain. In scan mode
the reset synchronizers pass their pin through, and the shift mode holds both
reset pins inactive. Clock gates in both domains take ``scan_en`` on their
test enable.

6 Throughput
============

A sweep reads for ceil(256/LANES)*32 cycles, which is 4,096 cycles at the
two lanes built. The fill of the window, FFT, combiner, peak search, divider,
tracker and record adds at most 256 cycles, measured from the hop's last
accepted beat to the last accepted beat of its record. Ingest follows the
sweep one tone group per round of 32 cycles at four lanes, and one tone group
per two rounds at two lanes, so the first packet after a hop end takes about
a sweep's reading time. The workload run of the testbench at two lanes
measures a sweep of 4,254 cycles and a hop of eight packets of 5,909 cycles.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of W by H with W = 1.6H, whose upper-right corner
is notched 0.45W wide and 0.4H tall for the channel estimator. The notched
area is (1 - 0.45 x 0.4)WH = 0.82WH. The block has no power ring and its pins
sit on the outline, so the core fills the whole notched area. Utilization
counts standard cells, tap cells and macros over that core.

The sizes follow from 63% utilization in the steps below.

* The 16 SRAMs take 16 x 16.72 um x 42.0 um = 11,236 um2.
* The standard cells take about 10,000 um2.
* The core is then (11,236 + 10,000) / 0.63 = 33,708 um2.
* 0.82 x 1.6 x H^2 = 33,708 um2 gives H = 160.3 um and W = 256.5 um.

The plan takes H = 160 um and W = 256 um, which the floorplan script snaps to
the rows (0.27 um) and sites (0.054 um). These figures are planning estimates.
The cell area is corrected after the first synthesis, and the outline is
fixed at RTL freeze. Coordinates below are in um from the lower-left corner.
The derived sizes are given in the table below.

====================== ================ ====================================
Quantity               Value            Derivation
====================== ================ ====================================
Width W                256.0 um         1.6H
Height H               160.0 um         from the core area
Notch                  115.2 x 64.0 um  0.45W x 0.4H
Reentrant corner       (140.8, 96.0)    (0.55W, 0.6H)
Core area              33,587 um2       0.82WH
Utilization            63.2 %           21,236 / 33,587
SRAM band              165.8 x 84.0 um  4 x (2 x 16.72 + 8) by 2 x 42.0
Strip under the notch  115.2 x 12.0 um  0.6H - 84.0
Standard-cell area     22,351 um2       core less the macros, density 45 %
====================== ================ ====================================

The outline was fixed at RTL freeze from the synthesized netlist at two
lanes (10,940 um2 of cells at their scan sizes). The floorplan script keeps
a core margin of four rows on every edge, also inside the notch, and snaps
every edge to rows and sites. The frozen figures are given in the table
below, as the floorplan check reads them from the placed database.

====================== ==================== ===============================
Quantity               Frozen value         Note
====================== ==================== ===============================
Width W                266.706 um           1.601H
Height H               166.590 um           609 rows of 0.27 um and margin
Notch                  120.042 x 66.690 um  0.450W x 0.400H
Reentrant corner       (146.664, 99.900)
Core area              35,494 um2           notched core inside the margin
Utilization            62.9 %               cells, taps and SRAMs, 22,323 um2
====================== ==================== ===============================

7.2 SRAM band
-------------

The 16 SRAMs stand in a band along the bottom edge, aligned to the right
edge. The band holds two tiers of four facing pairs. In each pair the left
macro is MY and the right one R0, so both face their pins (M4, on the left
edge of the macro in R0) into a channel of 8 um between them. Pairs and tiers
abut on their pinless edges. The band spans x = 90.24 to 256.0 and y = 0 to
84.0, so it ends 12 um below the notch and clear of the reentrant corner.
Only R0 and MY are used, because they keep the pins on a vertical edge facing
the channel and put the clock pin at the top corner next to it.

Channel c (0 to 3 from the left) holds banks c, c + 4, c + 8 and c + 12. The
words read in one cycle lie in consecutive banks, at most three of them at
five lanes, so they fall in different channels and each channel drives at
most one 64-bit word per cycle onto the read bus. The macro positions
(lower-left corners, tier 1 at y = 42.0) are given in the table below.

======= ====== ================ ====== ============= =============
Channel MY at  Channel          R0 at  Tier 0 banks  Tier 1 banks
======= ====== ================ ====== ============= =============
0       90.24  106.96 to 114.96 114.96 0 (MY), 4     8 (MY), 12
1       131.68 148.40 to 156.40 156.40 1 (MY), 5     9 (MY), 13
2       173.12 189.84 to 197.84 197.84 2 (MY), 6     10 (MY), 14
3       214.56 231.28 to 239.28 239.28 3 (MY), 7     11 (MY), 15
======= ====== ================ ====== ============= =============

Each channel holds the first bank-mux level (four to one), the write
fan-out, the SRAM input registers, the hold delay cells and the SRAM clock
buffer of its four macros. The SRAMs block M1 to M4 only, so the read buses
run left over the band on M6 to the second mux level and the lane input
registers at the band's left end.

7.3 Blockages and rows
----------------------

The blockages and row rules are listed below.

* The notch is outside the outline. Where the flow works on the bounding
  box, the notch carries a hard placement blockage and routing blockages on
  M1 to M9, and no grid. The LEF view leaves it free of obstructions for the
  channel estimator.
* The core within 20 um of the reentrant corner and above the band
  (x = 120.8 to 160.8, y = 84 to 116) has a partial placement blockage at
  50%. The CSI wires, the ratio unit's wiring and the write bus turning into
  the strip meet there.
* The strip under the notch has a partial placement blockage at 30%. It
  carries the write bus and its repeaters and keeps other logic out.
* Every macro has a halo of 1 um, so each channel keeps 6 um of rows. The tap
  command skips rows this short beside a macro, so the floorplan script
  places the channel taps itself.

7.4 Unit placement
------------------

The units follow the data flow from the CSI pins at the notch, through the
band, to the result pins on the left edge. The intended regions are given in
the table below and are checked on the placed design.

========= ================================ ============================== ========================
Group     Units                            Region                         Reason
========= ================================ ============================== ========================
Input     ``csi_ingest``, ``ratio_unit``,  left of the notch's vertical   beside the CSI pins,
          write queue                      edge (x = 100 to 140.8, y = 96 where the 18-cycle write
                                           to 160)                        path starts
Write bus write data, address, bank select strip under the notch, then    one word per cycle to
                                           down the channels              one bank
Channels  SRAM input registers, first mux  channels                       at the macro pins
          level, hold cells, SRAM clock
          buffers
Read end  second mux level, lane input     left end of the band (x = 70   where the read buses
          registers, read scheduler,       to 90, y = 0 to 84)            arrive
          ``sweep_ctrl``
Lanes     ``doppler_lane`` x LANES         left column and above the band fed from the lane input
                                                                          registers
Output    ``combiner``, ``peak_tracker``,  against the left edge          next to the ``res_*``
          ``result_stream``                                               pins
Control   ``ahb_regs``, crossings          bottom left                    next to the AHB-Lite
                                                                          pins
========= ================================ ============================== ========================

7.5 Pin edges
-------------

The pins are placed as given in the table below. The CSI order along the notch
is specified in the Genzano-DVE interface, section 7.

====== ================== ===== ===== =============================== ==============================
Edge   Pins               Count Layer Span                            Order
====== ================== ===== ===== =============================== ==============================
notch  ``csi_*``          132   M4    inner vertical edge, centred,   ``csi_tdata[0]`` at the
                                      pitch 0.48 um                   corner, data upward, then
                                                                      tvalid, tlast, tuser, tready
bottom clocks, resets,    131   M5    left of the band, x = 1.0 to    from the left: scan, hresetn,
       AHB-Lite, scan                 88.4, pitch 0.672 um            hclk, AHB-Lite inputs and
                                                                      outputs, core_rst_n, core_clk
left   ``res_*``, ``irq`` 68    M4    centred, pitch 0.96 um          from the bottom: irq,
                                                                      res_tready, res_tvalid,
                                                                      res_tlast, ``res_tdata[0]``
                                                                      upward
====== ================== ===== ===== =============================== ==============================

``core_clk`` takes the bottom pin nearest the band, so that the SRAM branch
(section 9.3) starts next to the band's left end.

8 Power grid
============

8.1 Power estimate
------------------

The grid is sized from the estimate in the table below, at the typical
corner and 0.7 V while a sweep runs.

=================== ======= ============ ========= ==========================
Consumer            Power   Area         Density   Current
=================== ======= ============ ========= ==========================
16 SRAMs            64 mW   13,924 um2   4.6 W/mm2 91 mA, 8.1 uA/um2 over a
                                                   macro
Logic               36 mW   19,663 um2   1.8 W/mm2 51 mA, 2.6 uA/um2
Total               100 mW  33,587 um2             143 mA on each net
=================== ======= ============ ========= ==========================

The SRAM figure is 4.0 mW per macro, an estimate, and the logic figure is a
planning estimate for full activity. Both are replaced by the power of the
workload run once it exists.

8.2 Structure
-------------

The block has one supply, VDD and VSS. The grid layers are given in the table
below.

====== ========== ================================== ==========================
Layer  Direction  Use                                Pitch of a VDD and VSS pair
====== ========== ================================== ==========================
M1, M2 horizontal rails on every row                 0.54 um
M5     vertical   straps over the cells and over     5.4 um
                  every SRAM, taking up its M4 rails
M6     horizontal straps over the cells              5.4 um
M8     horizontal mesh                               10.8 um
M9     vertical   mesh and feed points               12.5 um over the band,
                                                     25 um elsewhere
====== ========== ================================== ==========================

M5 connects to M8 at their crossings through via stacks with arrays of at
least eight cuts. M7 carries signals and only the landing pads of those
stacks. The SoC grid lands on the M9 straps at feed points no more than 25 um
apart along each strap. The IR analysis takes only those points as sources,
never the whole strap.

8.3 IR drop budget
------------------

The static drop is at most 3% of 0.7 V, 21 mV, on VDD and on VSS each, from
the feed points to the cell and macro pins. Its split is given in the table
below, with each level's worst case under the estimate of section 8.1. The
drop along a strap fed from both ends over a length L is j r L^2 / 8, for a
current j per um and a resistance r per um.

====== ====== ============================================================
Level  Budget Worst case
====== ====== ============================================================
Rails  4 mV   M1 and M2 rails and their vias to M5. 1.4 uA/um on a rail
              (27.9 ohm/um for the pair) over 5.4 um gives 0.14 mV, and
              7.6 uA through a 46 ohm via stack gives 0.35 mV.
Straps 6 mV   M5 and M6. 44 uA/um on an M5 strap over an SRAM (3.9 ohm/um
              at 0.12 um) over 10.8 um gives 2.5 mV.
Mesh   8 mV   M8 and M9. 101 uA/um on an M9 strap over the band over 25 um
              needs r at most 0.76 ohm/um for 6 mV, and 87 uA/um on M8
              over 12.5 um needs r at most 1.2 ohm/um for 2 mV.
Vias   3 mV   0.48 mA through an eight-cut stack from M5 to M8 gives
              1.7 mV, and 1.1 mA through an eight-cut M8 to M9 via gives
              0.9 mV.
Total  21 mV
====== ====== ============================================================

Outside the band the M9 straps carry 65 uA/um over 25 um (3.9 mV) and the M8
straps 28 uA/um over 25 um (2.6 mV), 6.5 mV together, within the mesh budget
at the same resistances. The grid script chooses
the M8 and M9 widths from the kit's layer resistance to meet these figures,
and the sign-off IR check confirms them with the feed points as sources.

9 Clock structure
=================

9.1 Sources
-----------

``core_clk`` and ``hclk`` enter at the bottom edge, ``core_clk`` next to the
band's left end and ``hclk`` beside the AHB-Lite pins. Each tree starts at its
pin.

9.2 Register trees
------------------

The tree builder builds one tree per domain for the registers and clock
gates. The core tree reaches every core flop, the SRAM input registers in the
channels included. The hclk tree serves the registers and the crossings at
the bottom left.

9.3 SRAM branch
---------------

The SRAMs get a balanced branch of their own, tapped from ``core_clk`` at the
root, ahead of the register tree's first buffer. Each SRAM is clocked through
a clock gate of its own (``u_history.gen_bank[b].u_bank.u_clock_gate``),
enabled by the bank's registered chip enable ``sram_enable[b]`` and open
while the core domain is in reset, so a bank takes a clock edge only when it
is read or written. The macro's Liberty view charges its clock pin on every
edge, enabled or not (1.345 pJ an edge, 3.6 mW a macro at 1.35 GHz), which
is why the gates sit at the pins.

The bank gates' clock pins are taken off ``core_clk`` before the register
tree is built, so that the tree builder does not put them on a tree of its
own. A BUFx12f tap beside the ``core_clk`` pin then drives a second tree of
BUFx12f buffers up to 60 um apart, which ends at the 16 gates in the channels
beside the macros' clock pins. The flow sizes the gates as ICGx8DC. The RTL
wrapper's ICGx2 takes about 100 ps at SS to drive the macro's 25 fF clock
pin, against about 45 ps for ICGx8DC (trial R19), and the wider buffer
spacing takes another 40 ps off the branch, so that the pins still lead the
lane input registers.

The branch arrives at every SRAM clock pin 0 to 50 ps before the mean arrival
at the lane input registers, at SS and at FF. The SRAMs launch the read path,
so an early SRAM clock adds to its slack and to the hold slack into the SRAM
pins. The 50 ps bound limits what the setup into the SRAM pins loses. Trim
buffers at the tap are added after the first tree until no lead at the
placement estimate is over 56 ps, since extraction has taken 6 to 17 ps off
the SS lead, as long as no lead falls under 15 ps, since extraction takes at
most 11 ps off the FF lead. The branch of 60 um buffers is longer in wire than
the register tree, so its lead at FF is smaller than at SS (18 to 22 ps
against 42 to 46 ps on the routed trial R21, 24 to 27 ps against 33 to 39 ps
in release 1.1), and each ps of FF lead is a ps of hold at the SRAM inputs.
The address and control registers cannot launch later to make up for a smaller
lead, because their D pins keep only 20 to 40 ps of hold (R39). Each trim is
therefore the cell of a list (BUFx12f, BUFx8, BUFx6f, BUFx4f) that meets the
aim with the most FF lead left, and a cell whose output slew at SS exceeds 45
ps is not taken. In trial R39 two BUFx12f trims left 13.4 to 17.3 ps of FF
lead and 373 hold buffers at the SRAM pins; in R40 one BUFx6f left 24.3 to
26.7 ps and 117 buffers. Extraction can still take less off than the aim
needs: in run R44 it took 6.1 ps off the SS lead of a BUFx8 trim (56.6 ps at
the placement estimate) and left one pin at 50.5 ps. The ECO stage therefore
reads the lead on the extracted routed database, and where it leaves the
window at either corner it tries each buffer of a longer list (BUFx12f,
BUFx10, BUFx8, BUFx6f, BUFx5, BUFx4f, BUFx4, BUFx3) at the trim, keeps the one
that brings every lead inside the window with the most FF lead and an output
slew within 45 ps at SS, and routes its nets again. In run R45 that took the
trim from BUFx8 to BUFx4f, 45.4 to 49.0 ps of lead at SS and 26.7 to 29.8 ps
at FF. The project's clock-arrival script checks the window on the routed
database at SS and FF.

9.4 Clock gates
---------------

The clock gates are listed in the table below. Each gate sits at the root
side of its register group and is balanced by the tree builder. Every gate
takes ``scan_en`` on its test enable.

======== ===================== ========================
Domain   Registers             Enable
======== ===================== ========================
core_clk each ``doppler_lane`` ``sweep_busy | sweep_start``
core_clk ``combiner``          ``sweep_busy | sweep_start``
core_clk ``peak_tracker``      ``sweep_busy | sweep_start``
core_clk shadow set            a set arriving
core_clk active set            sweep start
core_clk read-back buffer      profile copy
hclk     staging set           staging write or reset
hclk     committed set         accepted commit or reset
hclk     set in flight         transfer start
======== ===================== ========================

The SRAM bank gates of section 9.3 and the idle-clocking gates of section
9.6 come on top of these.

The tree builder balances a gated branch against the free registers only
coarsely. After the trees are built, the flow measures the mean FF arrival
at each gate's registers and at the free registers of each clock. The hclk
tree is first delayed at its pin until its free registers lie within 4 ps of
the core_clk ones, because shift mode times the paths between the two
domains on one edge. A gated branch that still arrives more than 4 ps early
is then delayed by buffers ahead of its gate. A late branch is reported.
Two groups are balanced to a lag instead, as section 9.7 gives.

9.5 Scan shift
--------------

In shift mode both clocks run at 10 ns from their own pins in one phase,
through the same trees, with every gate open. The two trees are not balanced
against each other, so a lockup latch at each change of domain on a chain
takes up their skew. A chain that holds hclk flops has them in its middle,
with a lockup latch on each side, and starts and ends on core_clk flops. The
scan ports are timed against core_clk in both modes, so an hclk flop next to a
scan port would sit on a crossing path whose bound the core_clk latency alone
uses up. The SRAMs are not on the chains. ``scan_en`` reaches every scan flop
and gate through its own buffer tree, built by location after placement: the
loads are halved along the wider side into groups of at most 20 under a
BUFx4f, these buffers into groups of at most 12 under a BUFx8, and those into
groups of at most 10 under a BUFx12f, which the port drives (1,168 buffers for
14,559 loads in runs R44 to R46). Left to the repairs, the net became a chain of up to
33 buffers and inverters (run R43).

Neighbours on a chain hold in shift mode only by the launching flop's
clock-to-output, about 37 ps at FF against 6 to 8 ps of hold time and 8 ps
of uncertainty. The 5% derates apply to the part of the two clock paths that
is not shared, so two neighbours whose paths part near the root lose up to
20 ps more than two under one leaf. The chains are therefore stitched by
location at placement, and once the trees are built and balanced, with the
delay buffers of section 9.7 in place, each segment between lockup latches
is walked again in the order of the tree (subtree by subtree, leaf by
leaf). Each chain keeps its flops, its first and last flop and its
lockup latches. Where the new order joins a flop to one over 25 um away, a
BUFx2 beside the launching flop takes the link's wire, because the flop's
only output also drives its functional paths. With the write data branch
of section 9.7, 58 links came out over 100 um, and one of them put 294 ps of
clock-to-output on a lane path at SS (trial R38). In R40, 175 links have
such a buffer. A latch whose launching flop changes moves beside the new
one and takes its leaf. A latch whose launching flop stays keeps its place
and clock (5 of the 32 in release 1.1).

9.6 Idle clocking
-----------------

The block idles between hops. In idle the core clock reaches only control
flops, because every group of core-domain flops that carries data has a
clock gate of its own besides those of section 9.4. Each of these gates is a
``clock_gate`` instance. Its enable is the registered valid of the stage that
feeds the group, OR'd with every valid bit, occupancy and output valid inside
the group, all of them on the free clock. The input register is the
exception, because its enable is ``csi_tvalid`` itself. Every enable also
contains ``~core_rst_sync_n``, so the gate is open while the core domain is
in reset and the synchronous resets reach every flop behind it. ``scan_en``
drives each gate's test enable.

The gates and the flops behind them are listed in the table below, with L
standing for ``LANES``.

================================= ===================================== ==========
Gate                              Flops (bits)                          Bits
================================= ===================================== ==========
``u_ingest.u_input_clock_gate``   ``data_q`` (128)                      139
                                  ``beat_group_q`` (6)
                                  ``beat_slot_q`` (5)
``u_ratio.u_pipeline_clock_gate`` ``pair_q``, ``group_q``, ``slot_q``,  1,211
                                  ``zero_q`` (153)
                                  products and operands of stages 1
                                  to 10 (842)
                                  ``u_reciprocal`` (184)
                                  ``quot_i``, ``quot_q`` (32)
``u_history.u_write_clock_gate``  ``hold_i``, ``hold_q`` (32)           1,395
                                  ``entry_bank``, ``entry_address``,
                                  ``entry_data``, ``entry_first``,
                                  ``entry_group``, ``entry_slot`` (200)
                                  ``sram_address`` (128)
                                  ``sram_data`` (1,024)
                                  ``first_word_group``,
                                  ``first_word_slot`` (11)
``u_result.u_data_clock_gate``    ``res_tdata`` (64)                    129
                                  ``skid_data_q`` (64)
                                  ``skid_last_q`` (1)
``u_read_clock_gate``             ``sweep_ctrl``:                       349 + 363L
                                  ``pending_oldest_q``,                 (1,075 at
                                  ``pending_valid_q``,                  two lanes)
                                  ``pending_count_q`` (53)
                                  ``oldest_q``, ``slot_valid_q``,
                                  ``valid_slots_q`` (43)
                                  ``rd_slot_q``, ``rd_first_stream_q``,
                                  ``rd_tag_q`` (30)
                                  lane input registers (15 + 33L)
                                  ``history_buffer`` and its muxes:
                                  ``decode_address`` (128)
                                  ``decode_lane_bank``,
                                  ``decode_lane_half``, ``decode_tag``,
                                  ``lookup_bank``, ``lookup_half``,
                                  ``lookup_tag`` (32 + 10L)
                                  ``select``, ``channel_data`` (288L)
                                  ``read_tag``, ``channel_tag``,
                                  ``rd_tag_out`` (48)
                                  ``rd_data_i``, ``rd_data_q`` (32L)
================================= ===================================== ==========

The enables and the cycles in which the gates open are given in the table
below, with the setup slack of each enable at SS on the final database of
run R28 (``make report-gates``). ``record_changed_q`` is a flop on the free
clock that holds the sweep gate's enable, or ``scan_en``, of the previous
cycle.

========================= ===================== =============================== ===== ===== ==============
Gate                      Enable, OR of         Opens                           Core  Scan  Enable path
                                                                                reset shift timing
========================= ===================== =============================== ===== ===== ==============
``u_input_clock_gate``    ``csi_tvalid``        in the cycle a beat is offered, open  open  +115.5 ps
                          ``holding_q``         so the edge that accepts it is
                                                clocked, and for the four edges
                                                that turn the register
``u_pipeline_clock_gate`` ``beat_valid``        in the cycle ``beat_valid``     open  open  +156.6 ps
                          ``~select_q[0]``      rises, so the edge that takes
                          ``valid_q`` (any bit) pair 0 into stage 1 is clocked,
                                                until pair 3 leaves stage 11
``u_write_clock_gate``    ``quot_valid``        in the cycle ``quot_valid``     open  open  +135.2 ps
                          ``hold_valid``        rises, so the edge that takes
                          ``entry_valid`` (any) the quotient is clocked, and in
                          ``decode_valid``      the cycle before a read loads
                                                ``sram_address``
``u_data_clock_gate``     ``rec_valid``         in the cycle a record beat is   open  open  +149.0 ps
                          ``skid_valid_q``      offered, and in the cycle after
                          ``res_tvalid``        every edge of the sweep clock
                          ``record_changed_q``
``u_read_clock_gate``     ``hop_end``           in the cycle of the hop end, so open  open  +99.3 ps
                          ``pending_q``         the edge that captures the
                          ``running_q``         window is clocked, until the
                          ``reading_q``         record of its sweep has been
                          ``rd_valid_q``        accepted and its last read has
                          ``decode_valid``      left the lane input registers
                          ``lookup_valid``
                          ``read_valid``
                          ``channel_valid``
                          ``rd_data_valid``
                          ``lane_valid_q``
========================= ===================== =============================== ===== ===== ==============

A gate closes only in cycles in which no flop behind it would change on a
free clock, or in which the flops that would change hold no valid data.
Every port therefore behaves cycle by cycle as it would with all of these
flops on the free clock. Two groups need more than their valid bits for
this.

* ``res_tdata`` loads ``rec_data`` whenever the output is free, valid or
  not, and ``rec_data`` changes on edges of the sweep clock between records
  as well. ``record_changed_q`` keeps the result gate open in the cycle after
  each such edge, so ``res_tdata`` still follows ``rec_data``.
* The read path loads in every cycle. Once the last read has passed the lane
  input registers, its flops hold constant values and its read data is zero,
  so the valid bits of the read pipeline cover it. This relies on the minimum
  core reset of section 5.2, during which the read path settles.

The ratio pipeline loads in every cycle too. After a core reset a stage that
holds no valid quotient can keep a value that a free clock would have
replaced. Such a value never reaches the history, because the write queue
takes a quotient only with its valid bit.

The core-domain flops that stay on the free clock are listed in the table
below. A flop stays there when its next state depends on a port, on the hclk
domain or on a unit that changes while its own group idles, or when it is
part of a gate's enable.

======================= ================================== =====================================
Module                  Flops                              Reason
======================= ================================== =====================================
``csi_ingest``          ``ready_q``, ``holding_q``,        ``csi_tready`` and its ready logic,
                        ``phase_q``                        which follow ``csi_tvalid`` and the
                                                           interlock limit
``csi_ingest``          ``group_q``, ``slot_q``,           packet framing and slot-valid bits,
                        ``slot_valid_q``                   read by the interlock and the window
                                                           capture
``csi_ingest``          ``valid_q``, ``hop_end_q``         valids that open the ratio and read
                                                           gates
``ratio_unit``          ``select_q``, ``valid_q``          enable terms
``history_write_queue`` ``hold_valid``, ``entry_valid``,   occupancy and order of the queue
                        ``older``
``history_buffer``      ``decode_valid``,                  read and write strobes, and the bank
                        ``decode_banks``, ``sram_enable``, gates' enables
                        ``sram_write``,
                        ``first_word_write``,
                        ``lookup_valid``
``history_read_mux``    ``read_valid``,                    enable terms
                        ``channel_valid``,
                        ``rd_data_valid``
``sweep_ctrl``          ``pending_q``, ``start_q``,        sweep start, which waits for the
                        ``running_q``                      configuration from the hclk domain
``sweep_ctrl``          ``reading_q``, ``index_q``,        read rounds and the interlock limit
                        ``first_stream_q``, ``limit_q``,   that drives ``csi_tready``
                        ``rd_valid_q``, ``lane_valid_q``
``sweep_ctrl``          ``number_q``                       counts ``record_done``, which follows
                                                           ``res_tready``
``result_stream``       ``skid_valid_q``, ``res_tvalid``,  follow ``res_tready``
                        ``res_tlast``, ``record_done``
``result_stream``       ``record_changed_q``               enable register
crossings               reset and crossing                 follow the other domain
                        synchronizers, handshake
                        control
======================= ================================== =====================================

The idle power of release 1.1 was measured on its final netlist (run I1 of
the idle power record): 68.9 mW at TT besides 2.19 mW of leakage, of which
58.1 mW is the SRAM clock pins, 6.8 mW the registers on the free clock and
4.0 mW the clock tree. That record is the reason for this change, and RTL
freeze is lifted for it. It is declared again at the commit that the
README names for release 1.2.

The estimate of what stays clocked in idle is given in the table below. It
scales the registers of release 1.1 by the flops that stay free, about
1.6 uW a flop at 1.35 GHz, and takes the tree from the share of its leaf
buffers that serve free flops. The target is that the power in idle other
than leakage stays below the block's leakage at TT. The measurement on the
final netlist of run R28 replaces the estimate: 1.23 mW other than leakage
against 2.18 mW of leakage (integration notes, section 7.1).

======================================= ================ ==============
Group                                   Release 1.1, mW  Estimate, mW
======================================= ================ ==============
SRAM clock pins                         58.1             0
Registers of the history buffer         3.7              0.1
Registers of the ratio unit             2.0              0.03
Registers of ingest, sweep and result   0.9              0.2
Other registers (crossings, AHB slave)  0.2              0.2
Clock tree and gates                    4.0              0.5 to 1.0
Total other than leakage                68.9             0.9 to 1.5
Leakage at TT, cells and SRAMs          2.19             2.2
======================================= ================ ==============


9.7 Skew plan
-------------

Each group of clock sinks has a planned arrival against the mean of the free
``core_clk`` registers (those behind no clock gate), given in the table
below with the need that sets it. The 5% derates apply to every part of two
clock paths that is not shared, so two sinks at about 180 ps of insertion at
FF lose about 18 ps of hold to them, and a path between branches that part
at a pin (the SRAM branch, or the other clock in shift mode) loses it on the
whole insertion. The hold figures take the 8 ps uncertainty of the
constraints and the margins of section 10.6. ``make report-clock-groups``
gives the arrivals of the routed database, extracted.

============================= ====================== ====================== ==========================================
Group                         SS                     FF                     Set by
============================= ====================== ====================== ==========================================
Free ``core_clk`` registers   0                      0                      reference
Gated ``core_clk`` branches   -4 to +15 ps           -4 to +15 ps           hold between branches, port budgets
SRAM clock pins               0 to 50 ps before the  0 to 50 ps before the  read path setup, section 9.3
                              lane input registers   lane input registers
SRAM write data registers     after the SRAM pins    at least 41 ps after   hold at the SRAM data pins, section 10.3
                              (about 1.7 times FF)   the SRAM pins
hclk registers, free          not planned            not earlier than -4 ps shift mode crossings
hclk transmit stage           not planned            at least 22 ps after   shift mode hold of the configuration
                                                     the shadow stage       crossing
hclk committed stage          not planned            at least 10 ps after   hold of the committed to transmit paths
                                                     the transmit stage
hclk staging branch           not planned            at least 10 ps after   hold of the staging to committed paths
                                                     the committed stage
============================= ====================== ====================== ==========================================

The gated ``core_clk`` branches are delayed by buffers ahead of their gate
when they arrive over 4 ps before the free registers (section 9.4). A late
branch is not moved up the tree, because that moved the mean of the core
registers that the port budgets count from and took up to 49 ps of hold
from the CSI inputs (trials R23 to R25). The read and sweep branches come
out about 12 ps late at FF, which costs about a dozen hold buffers between
them.

The write data registers (the registers whose output reaches an SRAM
``wd_in`` pin through buffers and inverters) launch into the SRAM's 50 ps
hold. Their data path without delay cells is at least 45 ps at FF (37 to
39 ps of clock-to-output of SDFHx1 and an inverter, release 1.2). The SRAM
pin's late arrival is about 1.05 times its insertion of 158 ps plus 2 ps at
the ``core_clk`` pin, and the register's early arrival 0.95 times its own,
so the register must arrive at 199 ps or later to keep the tree's margin of
8 ps: 41 ps after the SRAM pins. The lag is bounded from above by the hold
into the registers' D pins from the write queue, which had at least 40 ps
at the lag of release 1.2 (25 ps), and is far from the setup into the SRAM
pins (263 ps of slack at SS). The flow finds the registers by query and,
before the tree is built, moves their clock pins from the write path's gate
to a net of their own, driven by one BUFx12f at their centroid. The tree
builder builds the branch below that buffer as it builds a gate's branch,
and is barred from copying gates: in trial R38 it copied the root buffer for
half of the registers, which the delay then missed, and the two halves
arrived 45 ps apart at FF. Once the trees are built, buffers go ahead of the
root one at a time until the mean lag at FF reaches 45 ps on the placement
estimate: the 41 ps above and the 3 ps by which the estimate reads the lag
higher than extraction (trial R30), rounded up. Each stage is the cell of a
list (BUFx2, BUFx3, BUFx4f, BUFx6f, BUFx8, BUFx12f) that reaches the target
with the least delay, or the slowest one while none reaches it; a stage adds
5 to 15 ps there. Release 1.3 (R36) gave the registers a BUFx12f and a
BUFx4f on each of their 42 clock leaves instead, and these 84 buffers raised
the clock tree's power at TT by 7.6%; the branch costs its root and its
stages. In R41 two stages reach 50.5 ps on the placement estimate, and the
recovered database lags 49.2 ps at FF and 91.3 ps at SS on extracted wires
(``make report-clock-groups``), with at least 15.8 ps of hold at every
data pin. A further 11 ps moved the scan chain's crossings from the write
queue into the write data registers into hold repair (R29).

The configuration registers cross from hclk to ``core_clk`` between the
transmit and the shadow stage. Functional mode bounds that crossing by one
``core_clk`` period (540 ps of slack at SS), but shift mode times it on one
edge. Its data path is at least 42 ps, and with 8 ps of hold time, the
uncertainty, the tree's 8 ps margin and about 20 ps of derate and pin
difference between the two clocks, the transmit stage must arrive about as
late as the shadow stage after extraction. The global-route estimate read
this crossing up to 10 ps worse than extraction (release 1.2: 279 buffers at
global route, 4 needed on extracted wires), so the transmit stage, found by
the registers behind its gate, is delayed to at least the shadow stage plus
22 ps at FF on the placement estimate. The committed stage launches into
the transmit stage and the staging branch into the committed stage, 288
paths each whose data path is one register output and at most a mux, 44 to
55 ps at FF. Between two gated branches the derates keep the early and the
late arrival about 30 ps apart at FF, so each of these two stages is delayed
to at least 10 ps after the stage that it launches into, on the placement
estimate. With the committed stage balanced to the transmit stage and the
staging branch to the free hclk registers (run R48), the committed stage
arrived 5.6 ps before the transmit stage and the staging branch 22 ps
before the committed stage on extracted wires, and about 410 hold buffers
led to the committed and transmit D pins; with the lags (run R49), 3 did. The
staging branch then arrives about 50 ps after the free hclk registers,
which moves hold repair to the ``hwdata`` inputs (72 buffers on the AHB
inputs in R49, 48 in R48) and gives the staging to read-data paths more
hold. Each stage ahead of a gate is the cell of the list above that comes
closest: one BUFx4f adds about 12 ps there, and a balance to within 4 ps
left the transmit stage only 17.8 ps after the shadow stage on the
placement estimate of trial R37, and 13.8 ps after extraction, which cost
207 hold buffers on the crossing at global route.

10 Budgets
==========

10.1 SRAM read path
-------------------

The read path runs from an SRAM clock pin through both bank-mux levels to a
lane input register in one cycle. Its budget at SS is given in the table
below. It rests on the typical-only SRAM model and is an estimate.

=============================== ===== ==========================================
Item                            ps    Derivation
=============================== ===== ==========================================
SRAM clock to output            240   218 ps of the typical view plus 10%
First mux level in the channel  100   two RVT gates of about 50 ps
Read bus over the band          120   up to 170 um on M6 (far channel at 145 um
                                      plus 25 um in the channel), one repeater
Second mux level                100   two RVT gates
Setup, uncertainty and OCV      70    20 + 22 + 5% of the 560 ps data path
Total                           630   against 740.7, leaving 110 ps
=============================== ===== ==========================================

The early SRAM clock (section 9.3) is not counted and adds up to 50 ps.

10.2 SRAM write path
--------------------

The cycle count to the write is given in section 3.10. Its last two cycles
are physical paths, budgeted at SS in the table below.

================= ====== ========= ==============================================
Path              Wire   Left (ps) Derivation
================= ====== ========= ==============================================
corner to channel 190 um 569       740.7 less clock to output 100, setup 20,
                                   uncertainty 22 and OCV 30
channel to SRAM   30 um  519       740.7 less clock to output 100, SRAM setup 50,
                                   early SRAM clock 50 and uncertainty 22
================= ====== ========= ==============================================

The first path runs from the write queue at the corner to the SRAM input
register in the farthest channel, and the second from that register to the
SRAM pins. The third column is the time left for the wire.

10.3 Hold into the SRAM pins
----------------------------

The SRAM model asks for 50 ps of hold on every input, at every corner. With
8 ps of hold uncertainty an input needs 58 ps after the SRAM clock edge. An
SRAM input register, clocked near the register tree's mean, launches about
40 ps after its clock at FF (RVT). The SRAM branch parts from the register
tree at the ``core_clk`` pin, so the 5% derates take about 20 ps of the
branch's lead at FF. A branch arriving e ps early therefore leaves a slack
of about e - 38 ps before any delay cell. With the routed lead of 25 to
29 ps at FF, a third of the 1,184 SRAM input pins (16 x (64 + 8 + 2)) takes
one delay cell (372 in run R16). With a lead of 12.6 to 16.9 ps, as a trim
buffer left it in run R13, they took 2,178.

From release 1.2 the write data registers sit behind the write path's gate,
which reaches them about when the bank gates reach the SRAM pins, and
1,666 delay cells went into the SRAM write pins. Release 1.3 clocks them
41 ps or more after the SRAM pins at FF (section 9.7), so the data pins
take none and mainly the address and control pins keep delay cells (88 in
trial R35).

10.4 Sweep fill
---------------

The fill counts the cycles of a sweep beyond its ceil(256/LANES) x 32 reading
cycles, from the hop's last accepted beat to the last accepted beat of its
record with ``res_tready`` high. Its steps are given in the table below, in
cycles at LANES = 4 (runs F1 to F4, record "Sweep fill by step"). Only the
combiner's adder tree depends on the lane count: it takes 4 cycles at
LANES = 2, 5 at LANES = 3 and 4, and 6 at LANES = 5.

=================================================== ======
Step                                                Cycles
=================================================== ======
last beat's ratios and both words written           18
sweep start and first read request                  1
SRAM read and bank mux to the lane inputs           6
window                                              4
FFT, five stages of 20, 12, 9, 4 and 3 registers    48
power                                               2
combiner sum and accumulation                       5
peak search over 32 bins and neighbours             38
divider, 15 quotient bits and rounding              19
tracker                                             14
record, four beats from the output register         4
Total at LANES = 4                                  159
=================================================== ======

One sweep of a full window with the result sink always ready takes 4,254
cycles at LANES = 2 (158 beyond its reading cycles), 2,911 at LANES = 3
(159), 2,207 at LANES = 4 (159) and 1,824 at LANES = 5 (160). The sign-off
goal counts the fill against 8,192/LANES, which adds the idle lanes of the
last round at LANES = 3 (21.3 cycles) and LANES = 5 (25.6 cycles). The worst
fill is then 186 cycles, at LANES = 5, against 256.

10.5 Leakage recovery margin
----------------------------

The recovery stage swaps cells of the routed database to a slower threshold
flavour where every path through the cell keeps a setup margin, and it takes
back every swap that leaves less. It reads the constraints after extracting
the routed parasitics, with the trees built and propagated clocks, as
sign-off does, because the port budgets are taken from the mean arrival of
the register trees. Read before extraction, that mean moved and the stage
saw the CSI input paths 5.8 ps tighter than sign-off (run S8).

On the recovered database of run R11 (runs V2 and V3, margin 30 and 15 ps,
which gave the same worst paths) the stage and sign-off agree as given in
the table below.

=========================== ================ ================
Slack after recovery        Recovery stage   Sign-off
=========================== ================ ================
Setup, SS                   +9.16 ps         +10.59 ps
Setup, FF                   +145.57 ps       +146.2 ps
Hold, SS                    +25.30 ps        +25.3 ps
Hold, FF                    +8.89 ps         +8.84 ps
=========================== ================ ================

The stage reads setup 1.4 ps tighter than sign-off and hold within 0.1 ps.
On the signed-off database of run R13 (run S15) the stage read +15.04 ps
and sign-off +10.95 ps, on the clock-gating check from the core reset
synchronizer into the enable of ``u_profile_sync.u_buffer_gate``, which the
stage reads 4.3 ps looser. Hold agreed within 0.6 ps (+9.20 and +8.63 ps).
The margin must also cover the load that a swapped cell puts on its
driver's other loads, which the check through the cell does not see; on
R11 that moved the worst setup slack by 0.09 ps. A margin of 15 ps leaves
more than three times the largest difference measured, so no swap can bring
a path near zero at sign-off. The margin was 30 ps while the stage read port paths before
extraction. The hold margin stays at 5 ps, or at the worst hold slack
before recovery where that is lower.

The swaps go in rounds, each of which moves every cell above a slack
threshold at once and then takes back those whose paths fall under the
margin. An SLVT cell leaks several times an LVT one at SS, so the SLVT to
LVT rounds (thresholds 70 down to 20 ps) come before the rounds to RVT (300
down to 30 ps), which take the slack that is left. A failing path usually
has several swapped cells on it, so the failing cells are taken back half at
a time, those on the worst paths first, for up to eight passes, and then all
that still fail. From the final database of R40, the standard cells leak
0.384 mW at SS after recovery this way (R41), against 0.425 mW with the
rounds to RVT first and every failing cell taken back at once (release 1.2:
0.401 mW).

10.6 Hold repair margins
------------------------

Hold is repaired three times, each time on the parasitics that the stage
has: after the tree on placed wires, at global route on its estimate, and in
the ECO on extracted wires. Each call runs only where an end misses its
margin, and lifts such ends to the margin and no further. Sign-off times hold
with the 8 ps uncertainty of the constraints, and each margin below comes on
top of it.

A margin is the largest drop of an end's hold slack at FF from the stage
that repairs it to the next point where hold is repaired or signed off,
measured over every register input with less than 20 ps of slack at the
stage. Repairs only raise slack, so an end that a later stage repaired does
not set the figure. The drops measured are given in the table below.

=============================== ============ ============ ============ ============ =======
From, to                        R14          R15          R16          R13, S14     Margin
=============================== ============ ============ ============ ============ =======
Tree, global route              7.9 ps       7.0 ps                                 8 ps
Global route, extracted wires   13.0 ps      11.0 ps                                8 ps
ECO, extracted after the ECO                 1.2 ps
ECO, sign-off                   1.0 ps (S18)              2.5 ps (S19) 0.6 ps       5 ps
=============================== ============ ============ ============ ============ =======

The tree's margin of 8 ps covers its drop, so no end that it repaired misses
hold at global route. From global route to extracted wires the register ends
drop by at most 6.9 ps and the SI ends by 4.6 ps (R15), which the route
stage's 8 ps covers. The SRAM inputs drop by 6.5 ps in the median and by up
to 11 ps, because extraction takes about 10 ps off the SRAM branch's lead at
FF, which the global-route estimate does not see. Those ends are left to the
ECO, which repairs them on the wires that sign-off reads (205 ends, 220
buffers in R16), rather than padding all 1,184 SRAM inputs on the estimate.
The ECO's 5 ps covers the drop to sign-off of at most 2.5 ps, measured on
R16's recovered database at an SRAM input, where sign-off reads the SRAM
branch a little later than the flow. It keeps 2.5 ps or more in hand for
flat timing at the top level, which has not been run.
