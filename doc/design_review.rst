.. ===========================================================================
.. design_review.rst   Findings of the Genzano-DVE design reviews
.. ===========================================================================

=========================
Genzano-DVE design review
=========================

1 Review
========

The specification was reviewed before design work by engineers who had no
part in it and were given only the requirements and the specification. They
worked concrete cases through it, recomputed its budgets and reported only
faults that they could show with a failing case. The first review found
DR-1 to DR-9, and the specification was changed for each. A second review of
the revised specification raised SR-1 to SR-6, which the specification
already answered, and each is kept here with the rule that answers it. The
idle clocking of release 1.2 (specification, section 9.6) was reviewed in
the same way before its RTL, and its findings are DR-10 to DR-12.

A finding is rated high when it gives wrong results, loses data, stops the
block or misses a sign-off target in ordinary use, and medium when it needs a
particular sequence or budget to show.

2 Findings
==========

The findings are listed in the table below. A test named ``test=NAME`` is a run
of the top-level testbench with that test selected.

======= ============================================ ======== ============================================ ==============================
Finding Failing case                                 Severity Fix or reason for none                       Covered by
======= ============================================ ======== ============================================ ==============================
DR-1    At four lanes a hop-end beat accepted at     high     A sweep owns its window from its accepted    the message model of the
        cycle t starts its sweep near t + 20. Beats           hop-end beat, when the oldest slot and the   interlock, ``test=interlock``,
        of the next packet for tone groups 0 to 4             valid bits are captured. A pending sweep     ``test=malformed``
        are accepted in between and overwrite the             counts as running with nothing read, and a
        oldest slot, which rounds 0 to 4 read as FFT          beat for tone group g waits until every
        input 0, so up to 20 streams take the wrong           running or pending sweep has read g. Later
        sample. An early ``csi_tlast`` during a               valid-bit changes apply to later sweeps
        sweep also zeroed a slot that the sweep               only.
        still needed.
DR-2    A reset of one domain alone leaves the       high     Each domain's reset state is synchronized    ``test=core_reset``,
        crossings out of step. A core reset after an          into the other, and toggle receivers reload  ``test=hclk_reset``,
        odd number of sweeps flips the sweep-done             without an event. The core requests the      ``test=both_resets``
        toggle and raises ``irq`` for no sweep, the           configuration after its reset and starts no
        shadow configuration returns to reset values          sweep until it arrives. A core-side access
        while the registers read back programmed              during or cut short by a core reset ends
        ones, and a profile read waiting on the core          with ERROR.
        never ends.
DR-3    With the reset synchronizers on the chains,  high     Only the synchronizer flops reset            the scan shift simulation
        a 0 shifted into the last stage resets a              asynchronously, control flops reset          through every chain on the
        whole domain in mid-shift, on about half of           synchronously and datapath flops not at all. scan-inserted netlist, the
        all patterns.                                         ``scan_mode`` bypasses the synchronizers,    shift constraints in sign-off
                                                              and shift holds both reset pins high.
DR-4    Hung on the register tree, the far SRAMs'    high     The SRAMs get a balanced branch of their own ``make check-clocks`` on
        clock arrives about 200 ps late at SS and             that arrives 0 to 50 ps before the mean of   the routed database at SS and FF, the
        110 ps at FF. The read path then needs about          the lane input registers. The read budget is hold-cell count in the run
        780 ps of 740.7, and hold needs about 130 ps          priced with RVT gates (630 ps).              record, sign-off slack
        on each of 1,184 SRAM inputs, about 9,500
        delay cells.
DR-5    Skid register 1, pair offset 1, 12 ratio     medium   The ratio pipeline has at most 11 stages and the 18-cycle assertion in
        stages and a queue wait of 4 used all 18              the queue wait at most 3, an SRAM input      every bench run, the pipeline
        cycles, leaving no register on the 460 to             register sits near the band and one cycle is model's longest wait
        680 ps path from the ratio unit at the                spare. The specification counts every edge.
        corner to the far SRAMs.
DR-6    Reading 64 profile words takes about 1 us,   medium   No copy is made while SWEEP_DONE is set, and ``test=readback``
        so a late handler gets bins of two sweeps,            an overrun count records the skipped ones. A
        and a bin whose low and high words straddle           PROFILE_LO read latches the high bits of its
        a copy shows a value of neither.                      bin.
DR-7    The 256-bit stream mask takes eight writes,  medium   Staging registers and a COMMIT register move ``test=commit``
        so a sweep starting between two of them uses          the whole set in one handshake, and
        a mask that was never programmed. Alpha and           COMMIT_BUSY shows a transfer in flight.
        beta can split the same way.
DR-8    Ingest follows the sweep one tone group per  medium   The specification states the real relation.  ``test=workload``
        round, so the first packet after a hop end            The sweep time still meets 8,192/LANES plus  (sweep_cycles, hop_cycles,
        waits about 2,048 cycles and a hop of eight           fill.                                        lanes), the sign-off goal on
        packets takes about 3,860 cycles, not the                                                          the fill
        2,048 that the first version claimed.
DR-9    About 100 mW at typical, 64 mW of it in the  medium   Feed points at most 25 um apart on the M9    sign-off's IR check, on the
        SRAMs, gives about 4.6 W/mm2 over the band,           straps, a denser M8 and M9 mesh over the     floorplan's grid and then on
        where feed points 50 um apart give a static           band, M5 and M6 straps over every SRAM, and  every full run
        drop of 3.7 to 7.8%.                                  a split of the 3% between rails, straps and
                                                              mesh.
SR-1    Records are lost while ``res_tready`` is     high     No change. A sweep starts only after the     ``test=backpressure``
        low, because a sweep starts without room for          previous record has been fully accepted, so
        its record.                                           the interlock holds ingest instead.
SR-2    With one-packet hops the next sweep          high     No change. A sweep starts only after its     ``test=commit``
        overwrites the profile and the configuration          predecessor has completed and takes its
        that the previous sweep still uses.                   configuration at its start.
SR-3    A core reset loads a half-written            medium   No change. The committed set is kept in the  ``test=core_reset``
        configuration that was never committed.               hclk domain, and the core reloads from it.
SR-4    An hclk reset swallows the core's            high     No change. The request is a level served     ``test=hclk_reset``,
        configuration request, so no sweep starts             whenever the hclk domain is out of reset,    ``test=both_resets``
        again.                                                and the hclk domain sends its committed set
                                                              once after its own reset.
SR-5    An AHB access just after ``hresetn`` rises   medium   No change. Flops that the ``hresetn`` pin    ``test=hclk_reset``
        is lost but completes with OKAY.                      clears record the address phase from the
                                                              first edge after its rise, which is held
                                                              with ``hreadyout`` low and performed after
                                                              the release. The pin rises in the AHB
                                                              inputs' window after an ``hclk`` edge.
SR-6    A skipped profile copy still raises          medium   No change. The event is sent only when the   ``test=readback``
        sweep-done and announces a profile that is            profile was copied.
        not in the buffer.
DR-10   With ``csi_tready`` behind the ingest gate,  high     The ready logic, ``csi_tready``, the slot-   ``test=idle`` and
        a hop-end beat loads ready low and no                 valid bits and the interlock stay on the     ``test=idle_core_reset`` of
        further beat is accepted, so the gate                 free clock. A flop stays free when its next  the idle testbench, the locked
        closes. The sweep later releases the                  state depends on a port, the other domain or bench on the gated RTL, ``make
        interlock, but the ready flop gets no edge            a unit that changes while its own group      trace-compare``
        and the next hop hangs. A core reset in idle          idles.
        ends the same way.
DR-11   A gate enabled by the stage ahead, or by its high     Each gate's enable is the registered valid   ``make trace-compare`` over
        own occupancy, strands data in a closed               of the stage that feeds it, OR'd with every  every run of the locked and
        group. The hop-end beat's last quotients              valid bit, count, occupancy, output valid    idle testbenches, one
        stay in the ratio pipeline, the pending               and strobe inside the group, and those bits  assertion per gated group that
        sweep never starts and the block deadlocks.           stay on the free clock.                      no data arrives while its gate
        A queue misses the word that arrives while                                                         is closed
        it is empty, and a gated result register
        repeats a beat.
DR-12   What stays clocked in idle (CSI input flops, medium   The CSI data bits get a gate enabled by      idle power by group at TT on
        enable registers, synchronizers, read                 ``csi_tvalid`` (about 280 ps at SS after the the final netlists of 1.1 and
        scheduler, sweep control, the tree up to the          input budget), and the read scheduler with   1.2, in the run record of the
        gates, the AHB slave) comes to about 1.8 to           the sweep control a gate that is open while  idle power
        2.6 mW by 2.5 fJ a flop and cycle, against            a sweep runs or is pending. The estimate is
        2.1 mW of leakage at TT, so the idle target           written by group, and the measurement
        was about even odds.                                  replaces it.
======= ============================================ ======== ============================================ ==============================
