Surviving mutants of the gated RTL
==================================

Sign-off's mutation draws on the gated RTL (``4a3bdac``) left four survivors,
listed in *Clock gating of the idle register groups*, section Mutants, and
release 1.0's ``--seed 13`` draw left the drain restart flag. Each one was
written by hand against the current RTL in ``tests/cases/mutants`` and run
through the bench's twelve runs, and each survivor was then either proved
unable to change an output or explained by a reading of the RTL.

================================ ================ ============================= =========== =============
Survivor                         Draw             Copy                          Bench runs  Outcome
================================ ================ ============================= =========== =============
``waiting_restart`` inverted     CI               ``waiting_restart_inverted``  12 pass     equal, proved
``reset_recent`` without reset   CI, control      ``reset_recent_late``         12 pass     equal, proved
``stage_valid[4]`` stuck at 1    ``--seed 7``     ``search_valid_stuck``        12 pass     undecided
hold of ``report_subband[0]``    ``--seed 7``     ``report_subband_toggle``     12 pass     equal, proved
``drain_restart`` inverted       1.0, seed 13     ``drain_restart_inverted``    12 fail     caught
================================ ================ ============================= =========== =============

The first is ``u_drain.waiting_restart``. The second is the ``reset`` term of
``reset_recent`` stuck at 0. The third holds only in the update of
``best_beam``, as sign-off's netlist of that draw has it, and the fourth is the
hold path of ``report_subband[0]`` inverted, so that the bit toggles in every
cycle in which the report fields do not load.

Each copy applies the change as sign-off's mutated netlist does. A register
that sign-off inverts is read inverted by every reader, and its hold path takes
the inverted value, so it toggles on every edge of its own clock on which it
does not load. Behind a clock gate that clock is the gated one.

The drain restart copy is no longer the release 1.0 mutant
----------------------------------------------------------

In release 1.0 ``drain_restart`` was a register on ``clk`` with a load
condition, so the inverted register toggled in every cycle. In the gated RTL
it sits behind ``u_drain_gate`` and its ``always_ff`` has no hold branch, so
sign-off's inversion leaves it nothing to toggle. Its only effect is that
``beam_clear`` reads the complement, the same form that sign-off gives
``u_drain.context_overrun[1]`` in its own CI draw. Every drain without a
restart then clears the subband flags, and all twelve runs fail. The copy now
has that form. The earlier copy, a register on ``clk`` that toggles in every
cycle, can no longer be drawn, and it still passes every run, because no
write can hold the drain while it reads a drain's first beam.

Part proofs
-----------

``make mutant-equivalence`` runs ``scripts/mutant_proof/part`` over the rows of
``tests/cases/mutants/equivalence.tsv``. A part is a few modules of the RTL,
wired as ``kumquat_bsel`` wires them, with every input free in every cycle:

================ ==========================================================
Part             Modules
================ ==========================================================
``drain``        ``fill_control``, ``drain_sequencer``
``correlation``  ``correlation_array``
``back``         ``drain_sequencer``, ``beam_buffer``, ``correlation_array``
================ ==========================================================

Because the rest of the block is the same logic in both designs, equal
outputs of the part give equal outputs of the block. The macro wrappers are
replaced by black boxes whose pins are compared where the macro uses them
(enable always, write and address while enabled, data while writing) and
whose read data is a free input common to both designs. Every register behind
a clock gate is moved onto ``clk`` with the gate's enable, and ``scan_en`` is
held low. Both designs start from one arbitrary power-up state, and the part's
outputs are judged from the cycle after its first reset. ``report`` is judged
only where ``report_valid`` is set, because the result merger takes it only
then. The prover is ABC: signal correspondence and then PDR.

The ``reset_recent`` mutant differs from the RTL only in the first cycle of a
reset, where its stream, update and search gates miss one edge. Its row
checks one reset episode instead (``--episode 7``): from any state common to
both designs, with reset high in the first cycle and every input free after
it, the outputs agree for eight cycles and every register agrees in the last
of them. The episode is unrolled and decided by SAT. In a cycle with reset
low the two designs compute the same next state, so by induction over the
cycles the outputs agree in every cycle, before reset too. An episode of six
cycles also passes, and one of five fails, since the search's candidate needs
five open edges to settle.

======================================== ============ ========= ================ ========
Row                                      Part         Expected  Result           Time
======================================== ============ ========= ================ ========
``waiting_restart_inverted``             drain        equal     proved           0.03 s
``report_subband_toggle``                back         equal     proved           0.47 s
``reset_recent_late``, episode of 7      correlation  equal     unsatisfiable    0.05 s
``drain_context_k``                      drain        different frame 2          0.01 s
``report_subband_inverted``              back         different frame 294        0.93 s
``drain_restart_inverted``, episode      correlation  different satisfiable      0.05 s
======================================== ============ ========= ================ ========

The three cases that must differ are each caught by the bench as well:
``drain_context_k`` by ``edges``, and the other two by all twelve runs.
``report_subband_inverted`` is ``report_subband[0]`` inverted with its reader,
which the report shows.

Why the proved survivors hold
-----------------------------

``waiting_restart`` sits behind a gate that opens for ``close_accept`` and for
``snapshot_valid``. It loads at ``close_accept``, toggles once at
``snapshot_valid`` two cycles later, and is read only at the drain's launch,
at least six cycles after ``close_accept``, so the reader always sees the right
value. A reset between the two edges clears ``waiting_valid``, and no launch
follows.

``report_subband`` loads when beam 15 is averaged. The search started by the
same load gives ``report_valid`` exactly 21 cycles later, so the bit has
toggled 20 times when the merger reads it. Beams arrive in read order, 16
reads apart, so no other beam 15 loads in between.

The search's best beam is undecided
-----------------------------------

In the mutant ``best_beam`` also loads on search-gate edges where
``stage_valid[4]`` is low, whenever ``stage_first[4]`` is set or the candidate
beats ``best_score``. Such edges come only with a load that finds the search's
stages no longer full, in its cycle and the four after it, and in the cycles of
``reset_recent``. The entry then in stage 4 is always the held beam with group
0, because the group counter rests at 0, and it is computed from that beam's
values, which hold until the next load. That entry was compared when the
beam's group 0 passed, so it cannot beat ``best_score``, and ``stage_first[4]``
is set only for beam 0 right after beam 0, when the best beam is 0 anyway.
After a reset every report is preceded by its subband's beam 0, group 0 stage,
which loads ``best_beam`` in both designs. No input sequence was found that
changes an output, and none is expected. The random run passes on the copy
with seeds 3 to 100 as well.

The proof needs the fact that a stalled candidate was already compared, a
relation between 28-bit values that PDR does not find:

=============================================== ======================================= ========
Try on part ``back``                            Result                                  Time
=============================================== ======================================= ========
signal correspondence, then PDR                 undecided in frame 7                    1,200 s
ABC ``dprove``                                  no difference in 19 frames,             1,320 s
                                                interpolation undecided, stopped in PDR
signal correspondence, then a bounded check     no difference in 289 frames, five       1,200 s
                                                short of the first report after reset
=============================================== ======================================= ========

The mutant therefore stays a survivor.

Draws on the final bench
------------------------

Sign-off's mutation check ran on the final bench of release 1.3 (``08967aa``,
the RTL unchanged) with the CI draw, the earlier seeds 7 and 13, and seeds 23
and 41, which had never been run. Each took about three minutes on three
threads (``signoff run signoff/kumquat_bsel.toml --only mutants --seed N``).

============== ======== ======== ====================================================
Draw           All      Control  Survivors
============== ======== ======== ====================================================
CI (no seed)   29 of 30 19 of 20 ``waiting_restart`` inverted, the ``reset`` term of
                                 ``reset_recent`` stuck at 0 (both proved above)
``--seed 7``   28 of 30 20 of 20 ``stage_valid[4]`` stuck at 1 for ``best_beam``
                                 (undecided above), the hold of
                                 ``report_subband[0]`` inverted (proved above)
``--seed 13``  29 of 30 20 of 20 ``report_incomplete`` loaded at beam 14 instead of
                                 15 (``beam_index == 4'd15`` with bit 0 of the
                                 constant inverted)
``--seed 23``  30 of 30 20 of 20 none
``--seed 41``  29 of 30 19 of 20 ``reset_history[1]`` stuck at 0;
                                 ``stage_valid[3]`` inverted in the search gate's
                                 enable
============== ======== ======== ====================================================

Seed 13's draw differs from its earlier run on the bench before the review's
phases, which caught every mutant, because the draw itself moved: its mutant 2
is now another one. The three new survivors were written by hand
(``report_incomplete_early``, ``reset_history_bit_stuck`` and
``search_gate_stage_inverted`` in ``tests/cases/mutants``), and the bench's runs
pass on each of them.

``report_incomplete`` takes the subband's ``incomplete`` bit from beam 14 in
place of beam 15. Both beams of a subband belong to one drain and carry the
same complete flag, so the bit is the same. The part proof decides it:
``report_incomplete_early`` on part ``back`` is proved in 110 s and is a row of
``make mutant-equivalence``.

``reset_history[1]`` stuck at 0 shortens the window in which ``reset_recent``
holds the stream, update and search gates open after a reset, from seven cycles
to two. The registers behind those gates then keep the data they held when
reset started instead of the data that flows in the next five cycles. Reset has
cleared every valid bit that marks them, and each is loaded again, with its
valid bit, before anything reads it, so no output changes, as for the
``reset`` term above. The part proof could not be set up, because the mutant
leaves bit 1 unread, synthesis removes it, and the proof's start pairs the
registers of both designs one to one. It stays a survivor with this reading.

``stage_valid[3]`` inverted in the search gate's enable closes the gate only in
a cycle where stage 3 holds a group and no other term holds it open. The
search's groups enter in runs of sixteen, one a cycle, and reset clears every
stage at once, so a group in stage 3 always has a neighbour in stage 2 or 4
that keeps the gate open. The proof stayed undecided:

=============================================== ======================================= ========
Try                                             Result                                  Time
=============================================== ======================================= ========
part ``correlation``, signal correspondence,    undecided in frame 7                    600 s
then PDR
part ``search`` (``codebook_search`` alone),    undecided in frame 6                    600 s
signal correspondence, then PDR
=============================================== ======================================= ========

The part ``search`` leaves the search's inputs free, which is wider than the
block: on it ``search_valid_stuck`` shows a difference at frame 22 that the
block cannot produce, so that part serves only mutants inside the search's
own control. Both seed 41 survivors stay listed.

Not run
-------

* Sign-off's own proof of a survivor starts from zeros, judges every output in
  every cycle and stops after about a minute, so the part proofs do not change
  its verdict, and the proved mutants still count as survivors in its draws.
* The block-level proofs of ``make mutant-proofs`` were not run again.
* Before the first reset the proofs on the parts ``drain`` and ``back`` judge
  nothing. Outside those parts, the registers that the two proved mutants
  reach are reset, or loaded again before they are read, after the first
  reset. The exception is the correlation macros' words, which are read only
  under a subband flag that reset clears and that is set again only after all
  sixteen words of the subband were written.
