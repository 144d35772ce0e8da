.. ===========================================================================
.. plan.rst   Genzano-DVE block specification and plan
.. ===========================================================================

==============================
Genzano-DVE block specification
==============================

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
a * conj(b) / |b|^2, computed in the steps below. The reference model and the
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
* otherwise f = RNE(|u - v| * 2^14 / (u + v)), the exact quotient rounded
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

The ratio pipeline has at most 11 stages: |b|^2 and the conjugate product 2,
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
Only the synchronizer flops reset asynchronously. Control flops reset
synchronously and datapath flops have no reset. Each reset must stay low for
at least 8 cycles of core_clk and 8 cycles of hclk (20 ns), which clears every
pipeline and handshake that it owns.

Each domain's reset state is synchronized into the other. A reset of one
domain alone is legal at any time and has the effects below.

* core_rst_n alone. Ingest, history valid bits, sweeps, lanes, tracker,
  record and read-back buffer return to their reset state, and
  ``csi_tready`` and ``res_tvalid`` are low. An AHB access to a core-side
  resource (a PROFILE_LO read) during a core reset, or one cut short by it,
  completes at once with ERROR. STATUS.CORE_RESET reads 1. After the release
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

An AHB address phase in the first hclk cycle after ``hresetn`` rises is
recorded even though the internal reset is still active. The data phase is
held with ``hreadyout`` low and the access is performed after the internal
release. No port accepts a transfer while the logic behind it is in reset.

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

A sweep reads for ceil(256/LANES)*32 cycles, which is 2,048 cycles at four
lanes. The fill of the window, FFT, combiner, peak search, divider, tracker
and record adds at most 256 cycles, measured from the hop's last accepted
beat to the last accepted beat of its record. Ingest follows the sweep one
tone group per round, so the first packet after a hop end takes about a
sweep's reading time. A hop of eight packets at full rate takes about 3,860
cycles at four lanes.
