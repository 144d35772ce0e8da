.. ===========================================================================
.. interface.rst   Genzano-DVE ports, registers and protocols
.. ===========================================================================

=====================
Genzano-DVE interface
=====================

1 Design
========

Genzano-DVE receives channel state information from the channel estimator
on a 128-bit AXI4-Stream input, one tone group per beat, and sends one record
of four beats per sweep on a 64-bit AXI4-Stream output. Both streams run on
``core_clk``. Software configures the block and reads the Doppler profile
back through a 32-bit AHB-Lite slave on ``hclk``, and a level interrupt
announces each profile that has been copied for read-back. The two clocks are
asynchronous to each other.

This document gives what can be observed at the pins. The arithmetic behind
every field is defined in the Genzano-DVE block specification. Every output is
driven directly by a register, and every input feeds one register level
through at most a few gates.

2 Ports
=======

The ports are listed in the table below. The edges refer to the outline of the
Genzano-DVE block specification, section 7.

=============== === ===== ======== ====== ==========================================
Port            Dir Width Clock    Edge   Use
=============== === ===== ======== ====== ==========================================
``core_clk``    in  1     (clock)  bottom core clock, 1.35 GHz
``core_rst_n``  in  1     async    bottom core domain reset, active low
``hclk``        in  1     (clock)  bottom fabric clock, 400 MHz
``hresetn``     in  1     async    bottom hclk domain reset, active low
``csi_tdata``   in  128   core_clk notch  chain c at [32c+31:32c], I in the low
                                          half and Q in the high half (Q16.0)
``csi_tvalid``  in  1     core_clk notch  beat valid
``csi_tlast``   in  1     core_clk notch  last beat of a packet
``csi_tuser``   in  1     core_clk notch  read with ``csi_tlast``, ends a hop
``csi_tready``  out 1     core_clk notch  beat accepted
``res_tdata``   out 64    core_clk left   record beat
``res_tvalid``  out 1     core_clk left   beat valid
``res_tlast``   out 1     core_clk left   last beat of a record
``res_tready``  in  1     core_clk left   beat accepted
``irq``         out 1     hclk     left   sweep-done interrupt, level
``hsel``        in  1     hclk     bottom slave select
``haddr``       in  12    hclk     bottom byte address, bits 1:0 ignored
``htrans``      in  2     hclk     bottom transfer type
``hwrite``      in  1     hclk     bottom write when high
``hsize``       in  3     hclk     bottom transfer size, 2 (word) only
``hburst``      in  3     hclk     bottom ignored
``hprot``       in  4     hclk     bottom ignored
``hwdata``      in  32    hclk     bottom write data
``hready``      in  1     hclk     bottom bus ready
``hrdata``      out 32    hclk     bottom read data
``hreadyout``   out 1     hclk     bottom slave ready
``hresp``       out 1     hclk     bottom 0 OKAY, 1 ERROR
``scan_en``     in  1     static   bottom scan shift enable and clock-gate test
                                          enable, 0 in functional mode
``scan_mode``   in  1     static   bottom reset synchronizer bypass, 0 in
                                          functional mode
``scan_in``     in  16    shift    bottom scan chain inputs
``scan_out``    out 16    shift    bottom scan chain outputs
=============== === ===== ======== ====== ==========================================

In shift mode ``scan_en`` and ``scan_mode`` are 1, both clocks run at 10 ns
from their own pins in one phase, and both reset pins are held high. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``.

3 CSI input stream
==================

3.1 Transfers
-------------

A beat is transferred at a rising edge of ``core_clk`` at which ``csi_tvalid``
and ``csi_tready`` are both high. The source follows the AXI4-Stream rules and
holds ``csi_tvalid`` and the payload until the transfer. ``csi_tready`` does
not depend on ``csi_tvalid`` in the same cycle.

After a transfer ``csi_tready`` is low for at least the next three cycles, so
at most one beat is transferred in any four consecutive cycles. It is also low
in the cases below.

* The core domain is in reset (section 8).
* The overwrite interlock holds the next beat. A beat for tone group g is
  accepted only when every running or pending sweep has read tone group g in
  all 32 slots. ``csi_tready`` then rises at the second ``core_clk`` edge
  after the one at which the last such sweep requests the last of those
  reads, and a held beat is transferred at the edge after that (case C1).

A sweep is pending from the transfer of its hop-end beat until it starts
reading. While it is pending no beat is accepted, because it has read no tone
group. A second hop end therefore cannot be transferred while a sweep is
pending, and no hop is lost. A sweep starts only after the record of the
previous sweep has been fully transferred on ``res_*``, so a stalled result
stream stops the CSI input instead of losing a record.

3.2 Packets and hops
--------------------

Beat i of a packet (i from 0) carries tone group i. A packet ends at the beat
with ``csi_tlast`` high or at its 64th beat, whichever comes first, and the
next beat starts a new packet at tone group 0. A packet is well formed when
``csi_tlast`` is high exactly on its 64th beat. Any other packet is malformed.
It still takes its slot, which reads as zero in every sweep whose window
holds it.

``csi_tuser`` is read only on a beat with ``csi_tlast`` high, and there it ends
a hop. A hop can hold any number of packets, one included. Every hop end
starts exactly one sweep, and the sweeps run and send their records in the
order of their hop ends.

Packets are written to slots 0 to 31 in turn, starting with slot 0 after a
core reset and wrapping after slot 31. A sweep reads the window of the 32
slots as it stood when its hop-end beat was transferred, oldest slot first.
Slots never written since the core reset, and malformed packets, count as
invalid and read as zero. The last packet of the hop counts as valid when it
is well formed.

4 Result stream
===============

A beat is transferred at a rising edge of ``core_clk`` at which ``res_tvalid``
and ``res_tready`` are both high. Once ``res_tvalid`` is high, it stays high
with ``res_tdata`` and ``res_tlast`` unchanged until the transfer, except at a
core reset. The beats of one record can be separated by idle cycles, and the
sink must not rely on back-to-back beats. ``res_tready`` can stay low for any
length of time.

Each sweep sends one record of four beats, with ``res_tlast`` high on beat 3
only. The fields are listed in the table below, and every bit not listed is
zero.

==== ====== ================================================================
Beat Bits   Field
==== ====== ================================================================
0    15:0   sweep number, 0 for the first sweep after a core reset, wrapping
0    23:16  peak Doppler bin d*, signed, -16 to 15
0    31:24  valid slots in the window, 0 to 32
0    47:32  peak fraction, Q1.15
1    39:0   peak power P0, U40.0
2    31:0   measured position z, Q17.15
2    63:32  tracker velocity v after the update, Q17.15
3    31:0   tracker rate a after the update, Q17.15
==== ====== ================================================================

The first sweep after a core reset initializes the tracker (v = z, a = 0).
A sweep whose window holds no valid slot still sends a record, computed from
an all-zero profile.

5 AHB-Lite slave
================

5.1 Transfers and responses
---------------------------

An address phase is taken at a rising edge of ``hclk`` at which ``hsel`` and
``hready`` are high and ``htrans`` is NONSEQ or SEQ. SEQ is handled as NONSEQ,
and ``hburst`` and ``hprot`` are ignored. IDLE and BUSY transfers, and cycles
with ``hsel`` low, get a zero-wait OKAY and have no effect. The slave decodes
``haddr[11:0]`` and ignores ``haddr[1:0]``.

The responses are listed in the table below.

======== ====================================== ===============================
Response Access                                 Effect
======== ====================================== ===============================
OKAY     word write of a register, no wait      as in section 5.2
         state
OKAY     word read of a register, one wait      as in section 5.2
         state
OKAY     PROFILE_LO read while the core is out  returns the bin and latches its
         of reset, with wait states             high bits
OKAY     read of an unmapped address, one wait  returns zero
         state
OKAY     write to an unmapped address or to a   none
         read-only register, no wait state
ERROR    ``hsize`` other than 2                 none
ERROR    PROFILE_LO read during a core reset,   none, the latch is unchanged
         or cut short by one
======== ====================================== ===============================

An ERROR response follows one wait state and takes two cycles, the first
with ``hreadyout`` low. A PROFILE_LO read crosses to the core domain and holds
``hreadyout`` low until the bin returns. The number of its wait states depends
on the phase of the two clocks and on the previous PROFILE_LO read, and at the
nominal clock frequencies it is at most 10. The first access after an hclk
reset can wait longer (section 8.3).

``hrdata`` is valid in the cycle that ends the data phase of a read with OKAY,
and carries no meaning otherwise. Accesses take effect in bus order, so a read
returns the value left by every earlier write, including a write in the
directly preceding transfer.

5.2 Register map
----------------

The registers are listed in the table below. Bits not listed read as zero and
ignore writes. The reset values are taken at an hclk reset, except that
PROFILE_LO follows the core reset (section 5.4).

======== ============ ===== ====== ========== =========================================
Offset   Register     Bits  Access Reset      Content
======== ============ ===== ====== ========== =========================================
0x000    ID           31:0  RO     0x44564531 block identifier
0x004    PARAMS       3:0   RO     LANES      number of Doppler lanes
0x008    STATUS       0     W1C    0          SWEEP_DONE, a profile copy is held
0x008    STATUS       1     RO     0          COMMIT_BUSY, a committed set has not
                                              yet reached the core
0x008    STATUS       2     RO     (state)    CORE_RESET, the core domain is in reset
0x00C    IRQ_ENABLE   0     RW     0          raise ``irq`` while SWEEP_DONE is set
0x010    COMMIT       0     WO     0          write 1 to commit the staging set,
                                              reads as zero
0x014    OVERRUN      15:0  RW     0          profile copies skipped, saturating at
                                              0xFFFF, any write clears it
0x020    GAINS        15:0  RW     0x4000     alpha, U0.16, staging
0x020    GAINS        31:16 RW     0x0800     beta, U0.16, staging
0x040+4i STREAM_MASKi 31:0  RW     0xFFFFFFFF bit j enables stream 32i+j, staging
                                              (i = 0 to 7)
0x100+8b PROFILE_LOb  31:0  RO     (core)     bits 31:0 of Doppler bin b-16
                                              (b = 0 to 31), with wait states
0x104+8b PROFILE_HIb  7:0   RO     0          bits 39:32 latched by the last
                                              PROFILE_LO read (b = 0 to 31)
======== ============ ===== ====== ========== =========================================

Doppler bin d is FFT bin d mod 32, so PROFILE_LO0 holds FFT bin 16 and
PROFILE_LO16 holds FFT bin 0. Every PROFILE_HI address returns the same latch,
which holds the high bits of the bin named by the last PROFILE_LO read that
completed with OKAY. A bin therefore reads as one 40-bit value when its
PROFILE_LO is read before its PROFILE_HI.

CORE_RESET follows the core domain's internal reset through a two-flop
synchronizer, so it rises up to three hclk cycles after ``core_rst_n`` falls
and falls up to three hclk cycles after the core's internal release.

5.3 Configuration commit
------------------------

Writes to GAINS and STREAM_MASK0 to 7 change only the staging set, and reads
return it. A write to COMMIT with bit 0 set copies the staging set into the
committed set and sets COMMIT_BUSY, and the committed set is then moved to the
core in one transfer. COMMIT_BUSY clears when the core has taken the set.
While the core is out of reset it clears within 6 ``hclk`` cycles and 5
``core_clk`` cycles of the edge that completes the COMMIT write, and within 16
``hclk`` cycles and 15 ``core_clk`` cycles when the write meets another
transfer to the core in flight (case C7). Each crossing counts its wire, at
most 740.7 ps, as one cycle of the receiving clock and its synchronizer as up
to three edges, and the edge after them acts. A write to COMMIT while
COMMIT_BUSY is set is ignored, so software must wait for COMMIT_BUSY to clear
before committing again.

The hclk domain also sends the committed set once after its own reset and
whenever the core requests it after a core reset. These transfers leave
COMMIT_BUSY clear. A commit made while such a transfer is in flight is
accepted and follows in a transfer of its own. A commit made while the core
is in reset stays pending with COMMIT_BUSY set and is delivered after the
core's release.

A sweep uses the set that the core holds when the sweep starts, and never a
mixture of two sets. A sweep whose hop-end beat is transferred after software
has read COMMIT_BUSY as 0 uses the committed set or a later one. A sweep whose
record was complete before the COMMIT write uses the earlier set. Any other
sweep uses one of the two sets whole. After a core reset no sweep starts
until a set has arrived.

5.4 Profile read-back
---------------------

When a sweep's profile is complete, the core copies it into the read-back
buffer unless an earlier copy is still held. A copy sets SWEEP_DONE. A skipped
copy increments OVERRUN and leaves SWEEP_DONE unchanged, so SWEEP_DONE never
announces a profile that was not copied. SWEEP_DONE is set, or OVERRUN counts,
within 7 ``hclk`` cycles of the ``core_clk`` edge at which the profile is
complete: one cycle for the crossing's wire, three edges of the toggle's
synchronizer, the edge detector's two flops and the register. Writing 1 to
SWEEP_DONE while it is set clears it and releases the buffer for the next
copy.

Software reads a consistent profile by waiting for SWEEP_DONE, reading the
bins it needs, and then writing 1 to SWEEP_DONE. While SWEEP_DONE is set the
buffer does not change. The buffer reads as zero until the first copy after a
core reset.

A core reset discards the held copy and clears SWEEP_DONE, and an hclk reset
clears SWEEP_DONE and makes the core drop its hold. Neither raises a
sweep-done event. No copy is made while the hclk domain is in reset, and the
sweeps that end then increment nothing.

6 Interrupt
===========

``irq`` is a registered level equal to SWEEP_DONE and IRQ_ENABLE[0]. It
changes at the hclk edge after the one that changed either input, and it is
low during an hclk reset. Clearing SWEEP_DONE or IRQ_ENABLE[0] removes it.
SWEEP_DONE is set when the profile is copied, before the peak search and the
tracker have finished, and no order is guaranteed between ``irq`` and the
record of the same sweep on ``res_*``.

7 CSI pin order
===============

The 132 CSI pins lie on M4 along the notch's vertical inner edge, in the order
given in the table below, from the reentrant corner upward. They are centred
on the edge at a pitch of 0.48 um. At the planned notch height of 64 um the
first pin centre lies 0.56 um above the reentrant corner.

============ ================== ==============================
Position     Pin                Centre above the corner (um)
============ ================== ==============================
i (0 to 127) ``csi_tdata[i]``   0.56 + 0.48 i
128          ``csi_tvalid``     62.00
129          ``csi_tlast``      62.48
130          ``csi_tuser``      62.96
131          ``csi_tready``     63.44
============ ================== ==============================

The LEF view is the reference for the final positions, which keep this order
and pitch if the outline changes at RTL freeze.

8 Resets
========

8.1 Reset requirements
----------------------

``core_rst_n`` resets the core domain and ``hresetn`` the hclk domain. Each is
asserted asynchronously and released through a two-flop synchronizer in its
own domain, and ``hresetn`` rises in a window after an edge of ``hclk``
(section 8.3). A reset must stay low for at least 8 cycles of ``core_clk`` and
8 cycles of ``hclk`` with both clocks running, which is 20 ns at the nominal
frequencies. Either reset can be asserted alone at any time. When both are
asserted, they can be released in either order. Both must be asserted at
power-on.

The port states below take effect at the first edge of the domain's clock
after the reset pin falls. A transfer completed at that edge is discarded with
the rest of the domain's state. A record whose last beat is transferred at
that edge is complete.

8.2 Port states during a reset
------------------------------

The ports during each reset are listed in the table below.

=============== ================================ ==============================
Ports           ``core_rst_n`` low               ``hresetn`` low
=============== ================================ ==============================
``csi_tready``  low                              unaffected
``res_tvalid``  low, a record in progress is cut unaffected, a sweep in
                short without ``res_tlast``      progress sends its record
``hreadyout``   unaffected                       high
``hresp``       ERROR for PROFILE_LO reads,      OKAY
                OKAY otherwise
``irq``         low once SWEEP_DONE is cleared   low
=============== ================================ ==============================

While ``hresetn`` is low the slave answers every transfer with a zero-wait
OKAY from the first edge after the fall, and no transfer taken then has any
effect. A sink must discard a record that a core reset cuts short. During a
core reset every register access other than a PROFILE_LO read completes
normally, STATUS.CORE_RESET reads 1, and a commit stays pending until the
core's release.

8.3 After the release
---------------------

After a core reset the block behaves as listed below.

* ``csi_tready`` stays low for at least the first two ``core_clk`` cycles
  after ``core_rst_n`` rises, and rises at the third or fourth ``core_clk``
  edge after the rise unless the interlock holds it: two synchronizer stages
  and the ready flop, and one edge more when the rise meets the first stage's
  recovery window. A beat offered in the first cycle is held by the source
  and then accepted as tone group 0 of a packet in slot 0.
* The core requests the configuration, and the hclk domain sends the committed
  set. Beats and hop ends are accepted before it arrives, but the first sweep
  waits for it.
* The first record has sweep number 0 and initializes the tracker.
* PROFILE_LO reads return OKAY once STATUS.CORE_RESET reads 0, until
  ``core_rst_n`` falls again, and return zero until the first copy.

After an hclk reset the block behaves as listed below.

* ``hresetn`` rises in the AHB inputs' window: no earlier than a rising edge
  of ``hclk`` at the pin, and settled by 1.25 ns after it (integration notes,
  section 5). The next edge is the first after the rise. Its fall needs no
  relation to ``hclk``.
* An address phase taken at the first or the second edge after the rise,
  before the internal release, is recorded, its data phase is held with
  ``hreadyout`` low, and the access starts at the third edge, the first after
  the release. It then completes with its normal response.
* Every register holds its reset value, and the committed set holds the
  reset values of GAINS and STREAM_MASK0 to 7. The hclk domain sends that set
  to the core once. Sweeps that start before it arrives use the previous
  set.

After both resets the block is in its power-on state once both have been
released.

9 Concurrent requests
=====================

The cases in which two requests can meet on one address or resource are
listed in the table below with their outcome.

===== ============================== ==============================================
Case  Requests                       Outcome
===== ============================== ==============================================
C1    CSI beat for tone group g and  The beat waits with ``csi_tready`` low until
      a running or pending sweep     every such sweep has read group g in all 32
      that still has to read g in    slots. The sweep reads the old packet.
      the slot the beat overwrites
C2    history write and sweep read   The read goes first. The write waits while its
      on one SRAM bank               bank is in the read range, within the 18-cycle
                                     bound. Nothing is visible at the ports.
C3    hop end while a sweep is       The hop-end beat is not accepted until the
      pending                        pending sweep has read its tone group.
C4    sweep start and a stalled      The sweep waits until the previous record has
      record on ``res_*``            been transferred. Ingest is held by C1.
C5    commit and sweep start         The sweep takes one whole set. A set that
                                     arrives in the cycle of the start applies from
                                     the next sweep. Section 5.3 gives which sweeps
                                     see which set.
C6    COMMIT while COMMIT_BUSY is    The write is ignored with OKAY. The set in
      set                            flight is not changed.
C7    COMMIT while a transfer for    The commit is accepted. The set in flight is
      the core's request or after    held in its own register and is not changed,
      an hclk reset is in flight,    and the new set follows in its own transfer,
      or starts in the same cycle    after which COMMIT_BUSY clears.
C8    staging write and COMMIT       The commit copies every staging write that
                                     completed before it on the bus.
C9    profile read and sweep end     While SWEEP_DONE is set the copy of a sweep
                                     that ends is skipped and OVERRUN counts it, so
                                     the bins read all come from one sweep. While
                                     SWEEP_DONE is clear, bins read before and
                                     after a copy can come from different sweeps.
C10   PROFILE_LO read and a copy     The read returns the bin from before or after
      at the same time               the copy (order free), and the latched high
                                     bits always come from the same sweep.
C11   SWEEP_DONE release reaching    The release is applied first, so the copy is
      the core in the cycle of a     made and SWEEP_DONE is set again.
      profile completion
C12   W1C of SWEEP_DONE and a new    The event wins. SWEEP_DONE is set afterwards
      sweep-done event in one cycle  and no release is sent.
C13   write to OVERRUN and an        The write clears first, and the overrun is
      overrun event in one cycle     counted after it, so OVERRUN reads 1.
C14   AHB access during a core       PROFILE_LO reads end with ERROR within 8
      reset                          ``hclk`` cycles of the later of the address
                                     phase and the fall of ``core_rst_n``,
                                     whether the reset came first or cuts the
                                     wait states short.
                                     A read whose bin had returned before the
                                     reset completes with OKAY. Every other access
                                     completes normally.
C15   configuration transfer and a   The transfer waits for the core and completes
      core reset                     after its release, and the core then holds
                                     the last committed set. COMMIT_BUSY stays
                                     set until then if the transfer carries a
                                     commit.
C16   hclk reset and a pending       The request stays asserted. The hclk domain
      configuration request          sends the committed set, with its reset
                                     values, once it leaves reset.
C17   hclk reset during a            The set in flight is held in a register that
      configuration transfer         the reset does not change, so the core takes
                                     it whole or not at all. After the release the
                                     reset values are sent. The core never takes a
                                     mixed set.
C18   IRQ_ENABLE write and           ``irq`` follows both one cycle later. The
      SWEEP_DONE change              order is free.
C19   read directly after a write    The read returns the written value.
      to the same register
===== ============================== ==============================================
