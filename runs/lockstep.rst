Lockstep simulation against release 1.1
=======================================

The gating proof (*Gating proof against release 1.1*) leaves 368 registers of
the gated RTL undecided after the reset: the correlation array's stream tags
and the codebook search's data path. ``make lockstep`` runs the same registers
in simulation instead. It builds the bench as ``tb/run.sh`` does, with the
gated RTL as ``dut`` and release 1.1's RTL (``8412c9f``) beside it, and
compares the two designs in every cycle of every bench run. This is a
simulation over the bench's traffic and not a proof.

Set-up
------

``scripts/lockstep/run`` takes release 1.1's ``rtl/`` from git into
``build/lockstep/run/release_1_1`` and gives every module and package name the
prefix ``release_1_1_``. ``scripts/lockstep/lockstep.sv`` is bound into
``kumquat_bsel_tb`` and instantiates the old design on the bench's own
``clk``, ``rst_n``, ``inst_id``, ``chain_in``, ``result_in``, ``scan_en`` and
``scan_in``, so both designs see the same inputs in every cycle. The bench,
the model and both RTLs are used unchanged. The runs are read from
``design.json`` when the target starts, and further runs can be added::

    make lockstep LOCKSTEP_RUNS="'+test=random +seed=3' '+test=random +seed=4'"

The registers are paired by hierarchical name from the simulator's elaborated
trees of both designs. Every register that release 1.1 has keeps its name and
width in the gated RTL, so the map is the identity, and the only register
without a partner is the new ``u_correlation.reset_history``. The groups are
selected as the gating proof selects them (the gate that clocks a register and
a pattern on its name), and the script fails unless they hold 11 and 357 bits.
The full map, one line per register or array element, is written to
``build/lockstep/run/registers.tsv``.

============ ============================================================ =====
Group        Registers (same name in both designs)                        Bits
============ ============================================================ =====
stream tags  ``u_correlation.input_first``, ``input_last``,               11
             ``input_drain_start``, ``input_subband``, ``input_beam``
search data  ``u_correlation.u_search.choose_imaginary[0:4]``,            357
             ``invert[0:4]``, ``powers``, ``common``, ``pair_even``,
             ``pair_odd``, ``score[0:3]``, ``lower_score``,
             ``lower_digit``, ``upper_score``, ``upper_digit``,
             ``candidate_score``, ``candidate_digit``, ``best_score``,
             ``best_beam``, ``best_hypothesis``
ports        ``chain_out``, ``result_out``, ``scan_out``                  609
other        every other paired register, for information only            7,111
============ ============================================================ =====

A run passes when the ports, the stream tags and the search data agree in
every judged cycle. It fails on any difference there, on a missing
``BENCH PASS`` or ``BENCH FAIL`` line, on a time-out and when no cycle was
compared, and the target fails when the build or the pairing fails.

Judged cycles
-------------

The comparison starts in the first cycle in which the internal reset
(``u_reset.reset``) is low after it has been high, and goes on to the end of
the run through every later reset. The registers see the internal reset two
register stages behind ``rst_n``. Before it has acted, the registers that it
does not set hold power-up values, which neither RTL defines, and the gating
proof's claim also starts from the reset. Every run starts with the internal
reset high in cycles 1 to 6, so cycle 7 is the first one compared. Both
designs are read at the falling clock edge, where no register moves, and the
cycle numbers are those of the bench's log.

A scan shift ends the register comparison of its run. Shift leaves every
flip-flop with arbitrary data (*Kumquat-BSEL interface*, section Scan), and
the two RTLs model it differently, because the chains are stitched in layout
and the RTL only opens its clock gates on ``scan_en``. The ports stay judged
through the shift and after it, except from the first shift cycle up to cycle
*s* + 1 for ``chain_out`` and ``scan_out`` and *s* + 2 for ``result_out``,
which the same section leaves unspecified (*s* is the first cycle with
``scan_en`` low again). Register differences after a shift are counted apart,
for information.

Result
------

The run below was made on a clean checkout of ``170281e`` (``8f1be71`` for
the lockstep scripts) with the committed bench, built by Verilator 5.046 on
four threads. "Held" counts the compared cycles in which the new gate of the
group was closed, which are the cycles in which release 1.1 reloads a register
that the gated RTL holds. "Reset" counts the compared cycles with the internal
reset high, which are the bench's resets in mid-traffic. The last four columns
count the judged cycles in which any bit of the group differed.

==================== ========= ===== ======= ======= ===== ====== ====== =====
Run                  Compared  Reset Stream  Search  Ports Stream Search Other
                     cycles          held    held          tags   data
==================== ========= ===== ======= ======= ===== ====== ====== =====
workload             98,726    0     90,440  90,434  0     0      0      0
reset                84,565    67    31,814  32,848  0     0      0      0
config               61,840    16    11,504  11,181  0     0      0      0
extremes             25,719    0     5,133   4,983   0     0      0      0
cophase              15,493    0     3,193   3,184   0     0      0      0
incomplete           25,716    2     5,122   4,972   0     0      0      0
overrun              34,349    0     5,125   4,983   0     0      0      0
pending              39,288    0     6,436   6,319   0     0      0      0
edges                302,363   220   19,139  21,115  0     0      0      0
saturate             10,330    0     2,128   2,122   0     0      0      0
random, seed 1       57,708    2     8,002   9,843   0     0      0      0
random, seed 2       65,748    2     14,330  15,153  0     0      0      0
random, seeds 3-22   1,223,149 85    243,898 267,749 0     0      0      0
==================== ========= ===== ======= ======= ===== ====== ====== =====

Every run gave ``BENCH PASS``. Over 32 runs and 2,044,994 compared cycles, no
port differed in a judged cycle, and no stream tag, search data or other
paired register differed before a scan shift. The reset run is the only one
with scan shifts (976 cycles in two shifts), so its registers are judged in
cycles 7 to 72,953. The target's last line::

    lockstep: PASS, 12 runs with no difference at the ports, the stream tags or the search data

``make lockstep`` took 176.8 s from a clean build folder, of which 172 s is
the build and 4.2 s the twelve runs. An earlier build, against the smaller
bench of ``125789e``, took 52 s. The target rebuilds only when an input
changes, and all 32 runs took 11.9 s with the bench built.

Registers after a scan shift
----------------------------

After each of the reset run's two shifts, registers of the search data differ,
and the ports do not. The first shift starts in cycle 72,953 and is left
through a reset in cycle 73,442. From cycle 72,954 ``u_buffer.samples`` and
``u_correlation.accumulator`` differ, and from cycle 72,960 the search data
(``common``, ``pair_even``, ``pair_odd``, ``powers``, then the scores) differ
until cycle 74,507. The second shift gives the same pattern from cycle 78,909
to 80,463. The stream tags never differ. In all, 3,109 cycles show a register
difference after a shift.

The cause is the clock gates' ``test_enable``. ``scan_en`` opens every gate,
so in the gated RTL the registers behind the new sample and accumulator gates
load their inputs in every shift cycle, while release 1.1 held the same
registers with load enables that ignore ``scan_en`` (``samples`` loads only on
``select_valid``, and the accumulator only on a lane's valid sample that is not
the last). The sum and select gates, which release 1.1 already had, open on
``scan_en`` in both designs and carry the difference on to
``u_correlation.u_average.average``, which the search pipeline reads. The
difference ends when the drain of the occasion after the shift loads
``average`` again (equal from cycle 74,504), and the search pipeline agrees
four cycles later.

No port can show this. The running best changes only on ``stage_valid[4]``,
which the reset that leaves the shift clears, and the first candidate of each
subband after it comes from a new load. The interface also states that a
shift leaves the buffer and the stored averages arbitrary and that the copy
then behaves as after any reset. In the run, ``chain_out``, ``result_out`` and
``scan_out`` agreed in every judged cycle, and the bench passed.

Failing case
------------

``tests/cases/lockstep/search_gate_without_reset_recent.diff`` removes
``reset_recent`` from the enable of ``u_search_gate``. ``make lockstep-case``
applies it to a copy of ``rtl/`` in ``build/lockstep/case`` and passes only
when the lockstep simulation reports a difference. It passed in 176.6 s:

==================== ===== ====== ====== ======
Run                  Bench Ports  Stream Search
==================== ===== ====== ====== ======
workload             PASS  0      0      36,895
reset                PASS  0      0      21,111
edges                PASS  0      0      12,265
random, seed 1       PASS  0      0      2,801
other eight runs     PASS  0      0      1,057 to 1,354
==================== ===== ====== ====== ======

Every run differs first in cycle 7::

    lockstep: cycle 7, search_data differ in 5 items: u_correlation.u_search.choose_imaginary[3] 0/1
    u_correlation.u_search.choose_imaginary[4] 0/1 u_correlation.u_search.invert[3] 0/1
    u_correlation.u_search.invert[4] 0/1 u_correlation.u_search.upper_digit 0/2

The values are gated RTL first, then release 1.1. Without ``reset_recent`` the
search gate stays closed through the reset, so the pipeline keeps its power-up
values while release 1.1 loads the decoded rotations of group 0. They differ
until the first load opens the gate, and in the runs with resets in
mid-traffic they differ again after most of those resets until the next load.
The bench passes every run, because the running best changes only when
``stage_valid[4]`` marks a candidate, and by then the load has opened the gate
and refilled the pipeline.

Also run
--------

The mutant draws of *Clock gating of the idle register groups* (section
Mutants) left one survivor in which the ``reset`` term of ``reset_recent`` is
stuck at 0. The same comparison on that mutant gave no difference in any of
the twelve runs, so over this traffic the one-cycle-later opening of the gates
changes no register.

Not covered
-----------

* Inputs that the bench does not drive. This is simulation of 32 runs, not a
  proof, and the gating proof's open groups stay open.
* Power-up values that differ between the designs. Both start from the
  simulator's zero values, which is the agreement at the first reset that the
  gating proof also assumes. With ``+verilator+rand+reset+2`` each design gets
  its own values, and registers that no reset sets and that hold until their
  first load (``best_score``, the accumulators) then differ in both releases
  alike, so that mode is not used.
* The six cycles of the first reset.
* Registers after a scan shift, as above, and the port cycles that the
  interface leaves unspecified around one.
* The SRAM words, which are compared only through the registers that read
  them, and unknown values, since the build is two-state.

Final bench
-----------

``make lockstep`` ran again on a clean checkout of ``08967aa``, the final bench
of release 1.3, on four threads. Every run passed with no difference at the
ports, the stream tags or the search data in any judged cycle:

============== ========= ===== ===== ====== ============
Run            Compared  Reset Shift Judged After shift
                                     diffs  (information)
============== ========= ===== ===== ====== ============
workload       98,726    0     0     0      0
reset          97,373    81    768   0      5,480
config         71,141    16    0     0      0
extremes       25,719    0     0     0      0
cophase        23,897    0     0     0      0
incomplete     30,941    2     0     0      0
overrun        64,432    0     0     0      0
pending        63,906    0     0     0      0
edges          346,338   220   0     0      0
saturate       13,241    1     0     0      0
random (1)     57,708    2     0     0      0
random (2)     65,748    2     0     0      0
============== ========= ===== ===== ====== ============

"After shift" counts the cycles after the ``reset`` run's scan shifts in which
some register differed, which is the search data reloaded under ``scan_en`` as
described above. The twenty further random seeds were not run again on this
bench.
