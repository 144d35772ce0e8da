.. ===========================================================================
.. mutant_survivors.rst   Control mutants that the bench did not kill
.. ===========================================================================

==================================
Mutant survivors of the sign-off
==================================

The mutant check of run S2 caught 30 of 30 mutants overall and 18 of 20
control mutants, which meets its bars. The two survivors were studied on
the RTL, and neither changes an output of ``genzano_dve`` at two lanes.

Survivor 105 inverts ``write_from_1[9]`` as the condition that loads the
address and data registers of SRAM bank 9 from entry 1 of the write queue.
Entry 1 takes a word only when entry 0 still waits as the next word
completes. At two lanes the reads of one cycle take one bank and move on
by one or two banks a cycle, so a queued word waits at most one cycle, and
the ratio unit completes words two cycles apart. Entry 1 therefore never
fills at two lanes, and the mutated condition is never true where it
matters. At three to five lanes the entry is used. With ``LANES`` = 4 the
existing bench fails five runs on this mutant (commit, malformed twice,
interlock twice), all on records that differ from the reference model.

Survivor 93 holds ``state_q == SPREAD`` at 1 in the enable of
``rise_wins_q``, so the register reloads the sign of ``rise_q - fall_q``
in every cycle. It is read only in DIVIDE, which is entered only from
SPREAD, and ``rise_q`` and ``fall_q`` change only in NEIGHBOURS. The
reloaded value therefore equals the one taken in SPREAD whenever it is
read, at any lane count.

The bench now answers both. ``make bench-lanes`` runs the twelve runs at
three, four and five lanes, which exercises the second write-queue entry,
and CI runs it. Two assertions in the RTL bench hold the invariants above
(``write_entry_check``: entry 1 stays empty at two lanes;
``divide_sign_check``: in DIVIDE the previous state was SPREAD or DIVIDE
and the sign still matches). They are compiled only with
``BENCH_HIERARCHY_CHECKS``, because they name RTL signals that a netlist
does not keep. The results are given in the table below.

=========================================== =====================================
Build                                       Result
=========================================== =====================================
RTL, two lanes, ``make bench``              12 of 12 runs pass
RTL at three, four and five lanes           36 of 36 runs pass, 3 minutes
Mutant 105 at two lanes                     12 of 12 pass (no output changes)
Mutant 93 at two lanes                      12 of 12 pass (no output changes)
Mutant 105 at four lanes                    5 runs fail on records
Entry check applied at four lanes           fires in 5 runs (seen to fail)
Sign check inverted                         fires in all 12 runs (seen to fail)
=========================================== =====================================

The sign-off command builds its mutants at two lanes without the
assertions, so both still count as survivors there. The invariant of
survivor 93 was also proved by k-induction on ``peak_tracker`` with its
divider and tracker, in a scratch run that is not part of the repository.
At two lanes the second write-queue entry, its age and bank compare, and
``first_issue[1]`` are logic that no input reaches.

Release 1.2
===========

The RTL of release 1.2 moved the write queue's entries behind the write
path's clock gate, which moved the draw. The mutant check of the release
1.2 call caught 29 of 30 mutants overall and 18 of 20 control mutants, as
the RTL's own run (``--only coverage,mutants``) did before it. The control
survivors are 93 and 105 above. The new survivor overall is 5, which holds
``u_history.u_write_queue.entry_address[14]``, bit 6 of the address in
write-queue entry 1, at 0. Entry 1 never fills at two lanes, as for
survivor 105, so no output changes there. With ``LANES`` = 4 the locked
bench fails four runs on this mutant (malformed and interlock, each with
two seeds), each on a record that differs from the reference model
(``BENCH FAIL record 6 (hop at cycle 23699) differs from the model``), in a
scratch copy of the RTL. ``make bench-lanes`` runs the bench at four lanes
in CI, so it answers survivor 5 as it answers 105.
