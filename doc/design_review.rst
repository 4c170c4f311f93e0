Kumquat-BSEL design review
==========================

The design plan was reviewed against the requirements before design work began.
Each finding was worked through as a concrete case, and the plan was then fixed.
Rows DR-1 to DR-13 are the findings of that review. Rows SR-1 to SR-7 are cases
that the plan left open and that *Kumquat-BSEL interface* now settles.

Tests are named by their testbench runs (``workload``, ``reset``, ``config``,
``extremes``, ``cophase``, ``incomplete``, ``overrun``, ``pending``,
``edges``, ``saturate`` and ``random`` with two seeds) or by the flow's own
checks.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Hypothesis digits were counted from p, so panel 3 was never phased. With
       x1 = x2 = x0 and x3 = −x0 the true best (1, 1, 1, −1) scores 16P, the
       plan found 4P, and h to h + 3 always tied.
     - Panel p (1 to 3) takes j^d_p with d_p = (h >> 2(p − 1)) & 3, and the
       interface states the pair-term table.
     - ``cophase``
   * - DR-2
     - high
     - With occasions in consecutive symbols and a beat every nine cycles, the
       next ``first`` came about 2,600 cycles after ``last``, inside the
       4,096-cycle drain. It was dropped, and every second occasion was lost.
     - The next fill runs during the drain. Beats for drained subbands are
       written and hold the drain one cycle, and the rest are dropped and
       counted as overrun.
     - ``workload`` (no overrun), ``overrun`` (count checked)
   * - DR-3
     - high
     - Rounding in 20 bits wrapped a full-scale beam. At I = 32,767 on every
       element and shift 12, beam 0 became −128 instead of +127. At shift 0 a
       4-bit ``shift − 1`` added 32,768.
     - Round in 21 bits with (1 << shift) >> 1, which is zero at shift 0, then
       saturate.
     - ``extremes`` (+32,767 and −32,768 at shifts 0, 6, 12 and 15)
   * - DR-4
     - high
     - Settings loaded at any ``first`` beat. A repeated ``first`` mixed two
       shifts in one occasion, and the next occasion's ``first`` during a drain
       changed k and restart for the remaining subbands.
     - A pending packet loads only when a fill opens. The drain takes k,
       restart and the occasion number from its own occasion.
     - ``config``
   * - DR-5
     - medium
     - The drain started at ``last`` while the transform still held the last
       beats, so their writes met the drain's reads on the single-port macros.
     - The drain starts a fixed number of cycles after ``last``, once the write
       pipeline is empty, and the interface states the number.
     - the beam buffer's read-write assertion in every run, ``workload``
       (writes during drains)
   * - DR-6
     - medium
     - A missing beat left an unwritten word that fed unknown data into R with
       no status, and at k = 7 it took about 590 occasions to fade.
     - Beats are counted per subband. A subband with fewer than 64 is reported
       incomplete and leaves R unchanged. A flag per subband makes the first
       complete occasion store R := S.
     - ``incomplete``, four-state simulation of ``reset``
   * - DR-7
     - medium
     - Resetting the repeaters forced idle slots, so a beat for the next copy
       in the first cycle after reset was lost, and the port's reset window was
       two cycles off ``rst_n``.
     - Repeater registers carry no reset. Only keep, fill, drain, queue and
       counters reset, and the interface states the cycles.
     - ``reset``
   * - DR-8
     - medium
     - The four-lane schedule read each word twice per beam, 64 cycles a beam
       and twice the planned 8,192 cycles an occasion.
     - At four lanes each word is read once and its samples are held for two
       cycles with a fixed split of pairs and powers.
     - ``workload`` at four lanes in trial synthesis, drain-rate goal at the
       chosen ``LANES``
   * - DR-9
     - medium
     - Sign-off adds ``power.macro_mw`` to each macro's Liberty power, so a
       locked 3.0 and 1.5 mW counted macro power twice.
     - ``macro_mw`` is set in the project's configuration so that each macro
       counts at least its stated power, and a check fails below it.
     - IR-drop run with the macro power check
   * - DR-10
     - medium
     - Views written with the clock's driving cell counted about 25 ps into
       every arc, and flat timing of abutted copies read hold 4 to 6 ps worse
       than the block alone, against a 10 ps agreement.
     - Views are written one corner at a time, from an SDC without
       ``set_driving_cell`` on ``clk``. Port paths keep 6 ps of hold slack at
       FF.
     - model-agreement script on the four-instance harness
   * - DR-11
     - medium
     - The farthest sinks are 440 um from the clock pin, estimated at 270 to
       350 ps at SS with no margin, and port registers at both ends must stay
       within 30 ps of the mean.
     - Trunk of large buffers on M7 and M6, budget 20 + 150 + 150 ps, leaf
       buffers of their own for port registers, and a trial tree on the first
       floorplan.
     - trial clock tree, then the clock tree report at SS, TT and FF
   * - DR-12
     - medium
     - Three 84 um correlation macros did not fit flush along the long edges
       of a 125 um egress band.
     - They stand in a row along the north edge (west MY, middle R0, east R0),
       a rule of the floorplan script.
     - floorplan check script
   * - DR-13
     - medium
     - A drain-rate goal of 1.05 let 4,300 cycles (3.89 us) pass at eight lanes
       against the required 3.7 us.
     - The first-to-last report span is bounded against 30,720/LANES cycles by
       1.0125.
     - ``workload`` figures in every CI run
   * - SR-1
     - high
     - With no stated beat order, an occasion sent in bit-reversed subcarrier
       order during the previous drain lost subbands 12 and 14 (eight lanes,
       nominal rate) on every occasion after the first.
     - Subbands must arrive in ascending order within an occasion. Beats in
       another order are dropped and counted as overrun.
     - ``overrun``
   * - SR-2
     - medium
     - An incomplete subband with no valid R reported unknown SRAM data.
     - Its report uses the stored R when the subband's flag is set, and
       otherwise beam 0, hypothesis 0 and score 0.
     - ``incomplete``, gate-level simulation from random memory contents
   * - SR-3
     - high
     - No rule covered an occasion closing while the previous one drained, and
       a dropped ``last`` could merge two occasions.
     - ``last`` closes the fill even when dropped. One occasion may wait for
       its drain, which starts after the running drain's last read. An
       occasion that closes while another waits is discarded.
     - ``pending``
   * - SR-4
     - medium
     - The restart bit had no lifetime. One packet with restart kept averaging
       off for good, and a second packet could lose a requested restart.
     - Restart is a one-time command, ORed across pending packets, applied to
       the next occasion that opens and then cleared.
     - ``config``
   * - SR-5
     - high
     - A drain could take the next occasion's settings when the next ``first``
       closely followed ``last``.
     - Each occasion's k, restart and number are fixed when it opens and travel
       with it to its drain.
     - ``config``
   * - SR-6
     - medium
     - The rule that judges a closing occasion one cycle after its ``last``
       beat decided the cycle before a waiting occasion's drain start only by
       reading, and the testbench guide kept it as an open point: with ``last``
       in cycle *d* − 1 the occasion waits, with *d* − 2 it is discarded.
     - *Kumquat-BSEL interface*, section The drain, states the outcome for
       every offset of ``last`` against the drain start, whatever the k of
       either occasion.
     - ``edges`` (cover point HO, offsets −4 to +4)
   * - SR-7
     - medium
     - Nothing said what the copy holds after scan shift or which reset brings
       it back, although shift loads every flip-flop and may write the macros.
     - *Kumquat-BSEL interface*, section Scan, requires ``rst_n`` low in the
       first cycle with ``scan_en`` low, leaves the outputs unspecified until
       the cycle after, and states that the copy then behaves as after any
       reset with every flag clear.
     - ``reset`` (cover point SC), gate-level runs of sign-off

Points left unchanged
---------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Reason
   * - The cell ceiling stays at 100,000, twice the planned 50,000 placed
       cells.
     - Synthesis settings alone move the count by about half. The planned size
       is held by setting ``LANES`` after the first synthesis instead.
   * - Clock insertion and skew stay out of the locked limits.
     - Sign-off's figures count only the registers of one level and not the
       macros' clock pins. The project's own clock tree report measures them,
       macros included, at every corner.

Clock gating review
-------------------

The clock gating of release 1.2 changes the clock structure, so its plan
(*Kumquat-BSEL design plan*, section Clock gating) was reviewed in the same
way, by a reviewer who got only the requirements and the plan. Rows GR-1 to
GR-6 are its findings. The reviewer found the enables sound in every case
worked through (reset in mid-drain, a drain held by a write, back-to-back
reports, the last beam of a drain, the first cycle after reset).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - GR-1
     - high
     - An SRAM's clock tap is taken from a tree net within 120 um of its pin,
       and the gated sample, fill and drain registers lie beside the beam
       buffer. A tap below ``u_sample_gate`` would clock panel 0 only in the
       cycle after a read, so fill writes outside a drain and the first read
       of each drain would be lost, and the gate's delay would undo the
       advance.
     - The tap search walks the tree from ``clk`` through buffers alone, so
       it never takes a gated net, and the clock report fails when a clock
       gate lies on a macro's clock path.
     - clock report at SS, TT and FF and its gated-macro case; sign-off's
       testbench on the final netlist
   * - GR-2
     - medium
     - A valid-marked register's next state is ``en ? d : q`` against release
       1.1's ``d``, which differ in unreachable states, so a one-to-one
       comparison fails. After a one-cycle reset with ``sample_valid`` high,
       ``input_samples`` loads while reset clears ``input_valid``, and the
       lanes' products then differ from release 1.1's from the second cycle
       on.
     - The valid-marked gates stay open for six cycles after every reset
       cycle (``reset_recent``), and these registers are proved equal by a
       sequential proof from the first reset, the rest one to one.
     - ``make gating-proof`` and its case with a missing load
   * - GR-3
     - low
     - The floorplan sized the die from the synthesized area, and 21.5 um² of
       cells move the width by one site, so the gated netlist would have moved
       the outline that the uplink floorplan holds.
     - The floorplan takes the outline as fixed and reports the starting
       utilization.
     - CI floorplan check (outline and utilization)
   * - GR-4
     - low
     - The static IR drop is computed from the workload's average power, in
       which the gated groups clock in about 8 % of cycles, but in a drain
       they clock in almost every cycle.
     - The plan bounds the drop in a drain by release 1.1's, in which every
       flip-flop clocked in every cycle, and the macros are counted at full
       power in both.
     - sign-off IR drop of release 1.1 and 1.2
   * - GR-5
     - low
     - Leaving the small control groups on ``clk`` was said to save as much
       as a gate costs, but a 31-flop group idle outside drains saves about
       28 clock pins a cycle against one gate.
     - The plan gives the real reason (70 groups with nearly as many enables,
       0.35 mW in all by the census) and the figure.
     - power census of release 1.2
   * - GR-6
     - low
     - The plan placed the lanes in the egress band while the floorplan puts
       them in the buffer band's channel, named two gates ``u_context_gate``,
       and gave about 625 flip-flops a chain where the chains hold 466 or 467.
     - Corrected in the plan, and the array's gate is ``u_drain_gate``.
     - none (text)

Points the reviewer could not check from the plan alone are covered
elsewhere: whether each own enable is exactly release 1.1's and whether the
read index changes only in read cycles (``make gating-proof``), insertion and
skew with the new gates (clock report), and the timing models' least clock
latency (model agreement on the four-instance harness).

Test plan review
----------------

The test plan of release 1.3 (testbench guide, section Test plan) was reviewed
by a reviewer who got only *Kumquat-BSEL interface*, the design plan and the
test plan, and who hunted for behaviour that no run reaches. Rows TR-1 to TR-16
are its findings. Where the interface left an outcome open, it now states the
rule, and the model follows the text.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - TR-1
     - high
     - Every run sent idle slots and idle beats as zeros, so a merger that ORs
       a report into a slot with payload, a repeater that clears idle payload,
       or a keep that ignores ``valid`` would pass.
     - Cover point IP: idle slots with random and all-ones payload while the
       queue is empty and while a report is placed, and idle beats that carry
       this copy's instance with ``config``, ``first``, ``last`` and restart
       set.
     - ``edges``
   * - TR-2
     - high
     - After a discarded occasion B that took a packet with a restart, the
       next occasion C could take the last drained occasion's settings, lose
       the restart, or load the defaults with it.
     - Cover point DC: C opening one cycle and more after B's judgement, with
       and without its own packet, and two discards in a row. The interface
       states that a carried restart changes neither shift nor k.
     - ``edges``
   * - TR-3
     - high
     - A restart was reached only as a field value. A design that clears the
       flags when the restart occasion opens or closes, rather than when its
       drain starts, or that forces R := S instead of clearing the flags,
       would pass.
     - Cover point RS: a restart occasion that waits while the previous one
       drains, closing at the drain start and thousands of cycles into it, and
       a restart occasion with an incomplete subband followed by that
       subband's next complete occasion.
     - ``edges``, ``incomplete``
   * - TR-4
     - high
     - A beat for subband j is written when presented in the cycle of the
       drain's last read of j and dropped one cycle earlier. No run met that
       seam, so a free checked at the write cycle would pass.
     - Cover point OB: beats at the last read of subbands 0 and 15 and one
       cycle before, with and without a write holding that read.
     - ``overrun``
   * - TR-5
     - high
     - A drain start set by the end of the drain ahead, c + 8 against that
       drain's last read, was reached only far from the seam, so a running
       flag one cycle late would shift sixteen reports and pass.
     - Cover point HS: c + 8 from one before to two after the last read, with
       and without a held read. The interface gives the start after a
       hand-over as c + 8 or the cycle after the last read.
     - ``edges``
   * - TR-6
     - high
     - With a full queue, an idle slot whose placement leaves the queue in the
       cycle a report arrives makes room for it. No run placed the slot one
       cycle either side, and the interface left the leave cycle open.
     - Queue seam bins in cover point QF, and the interface states that the
       entry placed into the slot presented in cycle n leaves in cycle n + 1.
     - ``saturate``
   * - TR-7
     - high
     - Every occasion was framed by ``first`` and ``last``, so a design that
       opens on ``first``, closes on a packet's ``last`` or loads a pending
       packet one cycle late would pass.
     - Cover point FE: ``first`` in an open fill, an opener without
       ``first``, a last-only occasion, a packet with ``first`` and ``last``
       in a fill, and packets one cycle before and after an opener.
     - ``config``
   * - TR-8
     - high
     - The next occasion's opener right after ``last`` loads a new shift while
       the closing occasion's last beats are still in the transform. No run
       changed the shift there.
     - Bins of cover point BB with another shift and the opener one to five
       cycles after ``last``.
     - ``overrun``
   * - TR-9
     - high
     - Transform saturation was reached at shifts whose rounding needs no
       carry into bit 20, so rounding in 20 bits would pass at shift 5 and
       above.
     - Bins of cover point TS with a full-scale panel at shifts 5, 12 and 15.
     - ``extremes``
   * - TR-10
     - high
     - The cycles that bound a reset (a beat at a is kept and then discarded,
       beats at a + 1 and b + 1 are not kept, the first kept beat is at
       b + 2) and an ``inst_id`` change in reset had no bins. The interface's
       steady window for ``inst_id`` was worded loosely.
     - Cover point RE with these cycles at reset lengths 1 and 4, and the
       interface states that ``inst_id`` is held from cycle b − 1.
     - ``reset``, ``config``
   * - TR-11
     - medium
     - After scan shift, a report entry left by the shift could be placed into
       the slot presented in cycle s, which the interface then required to
       pass unchanged.
     - The interface leaves ``result_out`` unspecified to cycle s + 2. Bins of
       cover point SC: shifts of 1 and 467 cycles, ``rst_n`` low from before
       the shift and in cycle s only, idle slots at s and s + 1.
     - ``reset``, sign-off's gate-level runs
   * - TR-12
     - medium
     - No run had a negative candidate ahead of the best, so an unsigned
       compare would pass.
     - A bin of cover point TB with a negative first score.
     - ``cophase``
   * - TR-13
     - medium
     - The count of written beats was stated only for single beats: a repeat
       in place of a missing beat, and 65 or 128 writes, had no stated outcome.
     - The interface states that a subband is complete at 64 writes or more
       and that repeats count. The model followed, and keeps the buffer's
       words across occasions. Bins of cover point IC: 63, 64 with a repeat,
       65 and 128 writes.
     - ``incomplete``
   * - TR-14
     - medium
     - No run drained occasions 127 to 128 or 255 to 0, so a short or
       saturating occasion counter would pass where discards alone wrap it.
     - Cover point ON.
     - ``pending``
   * - TR-15
     - low
     - The result slot table said ``reports_dropped`` counts since the copy's
       last report, the Reports section since the last report that entered
       the queue, and a reset's effect on the mark was unstated.
     - The table uses the queue wording, the Reset section lists the mark
       among what reset discards, and a bin of cover point QF has a drop, a
       reset and the next report.
     - ``saturate``
   * - TR-16
     - low
     - The test plan's reason why averaging can't saturate left out that the
       macros hold arbitrary data after power-up and scan shift.
     - The reason now rests on the flags, which every reset and restart
       clears and only R := S sets, and the model asserts in every run that
       sat24 never acts.
     - every run

Hold budget review
------------------

The hold budget of release 1.4 (*Kumquat-BSEL integration notes*, sections
Reference arrival and Hold budget at the abutment) was reviewed by a reviewer
who got only *Kumquat-BSEL interface*, the design plan, the integration notes
and the new port budget, with the chip's clock as the notes state it, and who
hunted for an interface path that misses hold at FF or SS in either mode.
Rows HR-1 to HR-13 are its findings. None of them is a path that misses
hold in the figures of the notes: they are budgets that a top could read
wrongly and a path that no sign-off run times.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - HR-1
     - high
     - ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, so neither
       sign-off mode nor the strip times a path from it, and a top that
       toggles it with the clock running could miss hold unseen.
     - Closed in release 1.5: ``shift`` times ``scan_en`` as an input at
       half the shift period, in sign-off, the harness and the strip. The
       notes give its budget and the protocol.
     - ``make signoff`` (shift timing, ``scan-enable-paths``); strip
   * - HR-2
     - medium
     - The notes gave no hold figure for ``scan_in`` and ``scan_out`` in
       ``shift``, and the block has no timing model of that mode.
     - Closed in release 1.5: ``shift`` models at SS, TT and FF, held to the
       flat harness within 10 ps on every scan path.
     - ``model-agreement-shift``; strip in ``shift``
   * - HR-3
     - medium
     - The notes did not say who owns the skew and variation of the chip's
       clock above the ``clk`` pins, nor how much of it a port can take.
     - The notes state the 6 ps kept beyond the uncertainty as the block's
       guarantee, and the chip's tree above the pins as the chip's to time.
     - integration notes
   * - HR-4
     - medium
     - E and L were given as one arrival, so a top could balance a launching
       neighbour to L or a capturing one to E. L - E is also wider than the
       derates alone give.
     - The notes state both conditions: launch no earlier than E, capture no
       later than L. Traced in release 1.5: the cells' pin capacitance
       ranges load the clock nets lighter for E than for L, 7.3 ps at FF
       without derates, as sign-off times them.
     - integration notes; ``runs/hold-extraction.rst``
   * - HR-5
     - low
     - E and L are stated at zero input slew, and a slow chip clock would
       move them.
     - The notes say that the model's tables are indexed by the transition
       at ``clk``.
     - integration notes
   * - HR-6
     - medium
     - The notes gave a seam's hold as exactly the sum of the two ports'
       slacks plus 8 ps: 73.8 ps at FF against the harness's 67.5 ps.
     - The notes call the sum approximate and give the difference, about
       6 ps, from the port conditions of sign-off.
     - harness
   * - HR-7
     - low
     - The notes gave the outputs' repair aim as 17 ps, where the ECO aims at
       20 ps and the hold trim keeps 17 ps.
     - The margin table gives each step's aim.
     - integration notes
   * - HR-8
     - medium
     - The notes did not say which derates a top must apply to the model.
     - The notes say the model's delay arcs carry none and E and L carry
       theirs, so a top derates its own cells and the model once.
     - integration notes
   * - HR-9
     - low
     - The notes did not give the budgets of ``rst_n``, ``inst_id`` and
       ``scan_in``.
     - The notes give a change no earlier than E and arrival within 497 ps
       of L in ``func``, 5,000 ps in ``shift``.
     - ``make signoff``; strip
   * - HR-10
     - low
     - The harness and the strip refer their budgets to different arrivals,
       and the notes did not say why they agree.
     - The notes name both references and the model agreement check that
       holds them within 10 ps at the seams.
     - model agreement
   * - HR-11
     - low
     - The notes gave ``clk`` at x = 53.0 um where the pin order gives
       53.004 um, and did not say why the strip reads copy 0's inputs at
       21.1 ps where sign-off reads 18.2 ps.
     - The notes give the pin order's figure. Since release 1.5 the models
       are written from sign-off's extraction.
     - pin order; strip
   * - HR-12
     - low
     - The notes said an output is captured no earlier than E, which is the
       wrong side for hold.
     - The notes say the capturing register is clocked no later than L.
     - integration notes
   * - HR-13
     - low
     - The notes warned only the strip against several corners loaded at
       once.
     - The warning covers any top that holds the models.
     - integration notes

Test mode review
----------------

The test mode of release 1.5 was reviewed by a reviewer who got only
*Kumquat-BSEL interface*, the design plan, the integration notes' Views,
Clock and timing and Scan sections (which describe the shift models) and the
shift constraints, and who hunted for a scan or test-mode path that misses
setup or hold at SS or FF with the chip's clock as the notes state it, or a
mode change that no check times. Rows SC-1 to SC-4 are its findings. It
found the multicycle's two-cycle pairing, the single-cycle checks of
``scan_en`` to the scan multiplexers and clock gates, capture at the shift
clock, ``rst_n`` in ``shift`` and the derates sound.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SC-1
     - medium
     - With ``clk`` running, ``scan_en`` may arrive 5,000 ps after L and
       ``scan_out`` must be valid 5,000 ps before the next edge, so the
       feed-through has -27 ps before any gate delay. Under the two-cycle
       exception the captured value of each chain's last flip-flop, present
       only in the first shift cycle, is never timed: 16 flip-flops a copy.
     - The cause was the gate, not the budget: ``scan_out`` was the chain's
       last flip-flop gated by ``scan_en``, a path from one port to another.
       The scan output ECO puts a register behind each gate, so ``scan_out``
       starts at a register, the shift constraints drop the exception, and
       the last flip-flop's captured value comes out in the second unload
       cycle, timed. Closed in release 1.6.
     - ECO sign-off (``shift`` at SS, TT and FF); ``make scan-out-slack``;
       scan capture simulation; ``runs/scan-out-eco.rst``
   * - SC-2
     - low
     - The shift model carries ``scan_en`` to ``scan_out`` as a plain arc
       while the exception stays in the block's constraints, so a top could
       read a false miss or drop the hold check.
     - The ECO's shift models have no arc from ``scan_en`` to ``scan_out``,
       and the notes no longer give the top an exception. Closed in
       release 1.6.
     - model agreement in ``shift``; strip and harness feed-through cases
   * - SC-3
     - medium
     - Sign-off checks ``scan_out`` against E, where the chip captures at L,
       so the hold kept at ``scan_out`` is L - E less than sign-off reads,
       and the margins table had no row for it.
     - The strip checks ``scan_out`` against L in ``shift``, from the last
       flip-flop and through ``scan_en``. The margins table gives both
       figures.
     - strip in ``shift``
   * - SC-4
     - low
     - The plan still said ``scan_en`` is held high in ``shift``, and the
       notes said every hold check of ``shift`` is that of ``func``, which is
       not so for the paths that ``scan_en`` launches.
     - Both corrected.
     - design plan; integration notes

Scan output ECO review
----------------------

The scan output ECO of release 1.6 was reviewed by a reviewer who got only
the interface's and the integration notes' Scan sections, the ECO script and
its settings, the ``[frozen]`` table and goals, the patched shift
constraints, the functional constraints and the scan definition, and who
hunted for a path that the ECO leaves untimed, a mode change whose first cycle
no check covers, or a frozen item that moved. Rows SO-1 to SO-11 are its
findings. It found the chain lengths, the register's place and polarity, the
absence of any path from an input to ``scan_out`` without a register, the
order of the captured values, the ungated clock of the registers and the
functional case analysis sound.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SO-1
     - medium
     - The ECO stage failed only on negative hold at the registers' D pins.
       A negative slack at ``scan_out``, a setup miss at D, a new slew or
       capacitance miss or a routing violation would have passed it.
     - The stage fails on any of these, counting slew and capacitance misses
       before and after the change, and reports a register left under its
       hold target.
     - ECO stage log; ECO sign-off
   * - SO-2
     - medium
     - The ECO times ``shift`` only, and the layout flow's own functional
       constraints leave ``scan_out`` untimed for setup, so nothing in the
       layout steps times the registers' ``func`` path to ``scan_out``.
     - Sign-off times it in ``func`` at the 497 ps budget, and ``make
       scan-out-slack`` reports it at every corner (+241.6 ps setup at SS in
       the first ECO sign-off). The flow's constraints are release 1.5's and
       are not run again.
     - ECO sign-off; ``make scan-out-slack``
   * - SO-3
     - medium
     - The registers load clock leaves whose wires are routed again, which
       moves the arrival of those leaves' other sinks, and the reference
       register that the port budgets count from is chosen again among
       7,485 registers. The frozen clock-tree check sees neither.
     - Sign-off times every path of both modes at every corner on the ECO's
       layout, and the clock report measures insertion and skew with the new
       registers. The notes give the reference arrival that the ECO's views
       state.
     - ECO sign-off; clock report; views latency check
   * - SO-4
     - medium
     - The ECO reads its own shift constraints with both corners loaded and
       before parasitics, so its reference register and slacks may differ
       from sign-off's.
     - The ECO reads the patched copy that sign-off reads. Its figures steer
       the hold repair only, and sign-off judges the result.
     - ECO sign-off
   * - SO-5
     - medium
     - The interface left ``scan_out`` unspecified up to cycle *s* + 1 after a
       shift, against the register's behaviour: cycle *s* shows the last
       shifted value and cycle *s* + 1 is low.
     - The interface states both, and leaves only ``chain_out`` and
       ``result_out`` unspecified.
     - scan capture simulation (capture cycle and the cycle after it)
   * - SO-6
     - low
     - The register has no reset, so ``scan_out`` is unknown after power-up
       until the first clock edge, and holds its value while ``clk`` is
       stopped.
     - Stated in the interface. A reset is not needed, because the first
       edge with ``scan_en`` low clears it.
     - four-state check on the ECO's netlist
   * - SO-7
     - low
     - The scan definition gives no inversion, and the texts did not give
       each chain's length and inversion.
     - The integration notes list every chain's length and inversion.
     - scan shift simulation (walking one)
   * - SO-8
     - medium
     - The Scan section's budgets count from E and L, whose values it did
       not give, and gave no ``scan_out`` window.
     - The reference arrival table gives E and L of the ECO's layout, and
       the margins table gives ``scan_out``'s hold in both modes.
     - views latency check; strip
   * - SO-9
     - medium
     - The fill window had no lower bound, and the frozen check does not
       count fill, so decap taken out would go unseen.
     - The window is bounded in both directions, the stage stops if a port
       buffer is not at the south edge, and it reports the decap area in the
       window before and after.
     - ECO stage log
   * - SO-10
     - low
     - ``[frozen]`` excepted ``scan_out_register_*``, which would let a
       seventeenth register pass, and the goal comment claimed one delay
       cell a register, which the stage does not enforce.
     - The exception names the sixteen registers, and the goal comment
       states the bound that ``cells_added`` holds.
     - ECO sign-off (frozen, goals)
   * - SO-11
     - low
     - The notes counted ``scan_en``'s loads as 7,469 and said the ``func``
       models have no arc to ``scan_en`` only.
     - Corrected: the 16 gates in front of the registers are listed, and the
       ``func`` models have no arc from ``scan_in`` either.
     - integration notes


Speed grade review
------------------

The 1,228.8 MHz grade was reviewed twice. The design plan's review gave rows
SG-1 to SG-5 before the grade was built. A reviewer who got the grade's
constraints and design file, its flow and make settings beside the released
grade's, the sign-off configurations and limits, the view, harness and strip
settings, the trial record and every change to code and settings since
release 1.6 then hunted for a path timed at the released period or budgets, a
budget or derate kinder than the limits, a view written at the wrong period,
a released-grade file that the grade changed, and a frozen item that could
move unnoticed. Rows GR-1 to GR-6 are its findings. It found both grades'
constraints, the limits, the design file, the sign-off configuration, the
layout flow settings, and the period and constraints that the views, the
harness, the strip and the four-state check read sound. It did not see the
closing record or the written views, which were not ready. The rows GR-7 and
GR-8 are faults that the grade's own checks found.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SG-1
     - medium
     - The shared sign-off settings named ``design.json`` (904.2 ps), so a
       grade configuration that named its own design file could not be read,
       and without one the bench and power ran at 904.2 ps.
     - ``design`` moved into each configuration in a commit of its own. Both
       released configurations validate and pass lock, design and bench.
     - ``make configs`` in CI; release run of all three configurations
   * - SG-2
     - medium
     - Budgets scaled to 35 % and 55 % of 813.8 ps would pass an ``rst_n``
       path that misses the chip reset tree's 497 ps.
     - The grade's limits and constraints keep 316 and 497 ps.
     - grade sign-off (port budgets, slack); strip
   * - SG-3
     - medium
     - CI only read the grade's configuration, so a constraint pattern that
       matches nothing or a drifted floorplan setting would show first in the
       release run.
     - CI runs the grade's synthesis, placement, placed-design checks,
       floorplan check and equivalence proof in a lane of its own.
     - ``make ci`` on a clean clone
   * - SG-4
     - low
     - A grade-only RTL change behind a parameter of a shared unit could
       rename the released grade's cells.
     - No RTL change was made. ``rtl/`` stays at ``4a3bdac``.
     - release run, manifest comparison
   * - SG-5
     - low
     - A locked item that misstates the requirements would make the grade's
       release unreachable.
     - The grade's limits were read against the requirements. None misstates
       them.
     - ``signoff lock``
   * - GR-1
     - medium
     - The grade's make exports ``CONSTRAINTS_DIR``, ``HARNESS_PERIOD_PS`` and
       ``XCHECK_PERIOD_NS``. Its sign-off starts the released grade's make
       for release 1.6's DEF, which then inherited them, and a rebuild there
       would read the grade's shift constraints in the leakage recovery.
     - The released grade's make unexports them. ``make released-env`` fails
       when any is set, and runs before the grade's sign-off.
     - ``make released-env-case`` in CI (the grade's own make fails it)
   * - GR-2
     - medium
     - ``make signoff`` with no grade now builds and signs off the grade
       too.
     - Kept, because a release builds and signs off both grades in one run.
       The released grade's sign-off and own checks run first and as before.
     - release run
   * - GR-3
     - medium
     - The grade's frozen start and the released LEF that the pin comparison
       reads are both rebuilt in the same run from the shared pin settings,
       so a changed pin setting would move both and pass.
     - Both grades' pin order files are held to the SHA-256 of release 1.6's
       pin order view from its manifest, with a moved pin as the failing
       case.
     - ``make GRADE=1229 grade-lef-pins``, its case; manifest comparison
   * - GR-4
     - low
     - Run alone with no grade, the scan output register checks read release
       1.5's layout and the unpatched scripts.
     - They take the ECO's layout, sign-off and patched copy as their
       defaults again, as ``ECO_CHECK_VARS`` sets them.
     - ``make -n`` of each check
   * - GR-5
     - low
     - The hold census read its settings from the grade's flow settings,
       which only include the shared ones.
     - It reads the shared floorplan settings, as the floorplan check does.
     - grade's hold census
   * - GR-6
     - low
     - The floorplan case with one inverter on ``scan_en`` also fails the
       check as it was before inverter pairs were followed, so it does not
       show that an even number passes.
     - Kept as a listed weakness. The grade's own layout, whose ``scan_en``
       tree has an inverter pair, is the passing case.
     - grade's floorplan check
   * - GR-7
     - medium
     - The grade's ``scan_en`` tree gained an inverter pair in setup repair,
       which the floorplan check did not follow, so it failed all 16 chains.
     - The check follows inverters and counts their parity.
     - floorplan check and its case
   * - GR-8
     - medium
     - The strip drives ``rst_n`` of four copies from one port. In the first
       closing run the reset synchronizer sat 180 um from the pin with a
       100 um net before its first cell (12.8 fF a copy), and the strip
       missed setup at SS by 12.88 ps though sign-off read +63.8 ps.
     - The grade places the synchronizer's first stage at the ``rst_n`` pin
       (``runs/grade-1229-closing.rst``).
     - strip
