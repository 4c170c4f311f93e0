Clock gating of the idle register groups
========================================

Sign-off's power report of release 1.1 gave 33.00 mW at the workload, of which
6.58 mW was sequential and 3.18 mW clock power. The power census of that
layout (``runs/power-census-1.1.rst``) traced 4.2 mW of the sequential power
to flip-flops outside the repeaters that reload unchanged data in more than
nine cycles of ten. This was the reason for changing the frozen RTL. The plan
(*Kumquat-BSEL design plan*, section Clock gating) puts ten more gates of the
``clock_gate`` wrapper in front of those groups, and its review added six
rows to *Kumquat-BSEL design review* (GR-1 to GR-6) before the RTL changed.

The RTL change is commit ``4a3bdac``. The bench, the model and the lock are
unchanged, and every bench run passes with the same figures (drain 4,178
cycles, report span 3,882, drain rate 1.0109).

Judged at the clock tree and global route
------------------------------------------

The first gated RTL, without the six cycles of ``reset_recent``, went through
the flow on four threads and was judged at the clock tree and on the routed
layout with ``signoff run --only timing,power`` before anything else changed:

===================================== ================= =================
Figure                                Release 1.1       First gated run
===================================== ================= =================
power at the workload                 33.00 mW          27.72 mW
sequential / clock power              6.58 / 3.18 mW    2.80 / 1.67 mW
setup at SS (func), sign-off          +33.0 ps          +46.2 ps
hold at FF, sign-off                  +8.6 ps           +8.6 ps
insertion and skew at FF, tree stage  172 / 40 ps       188 / 43 ps
===================================== ================= =================

The review's GR-2 then added ``reset_recent`` to the valid-marked gates. That
run (``gating-grt`` in the table of runs) read 292.5, 223.4 and 184.9 ps of
insertion and 53.4, 37.6 and 29.0 ps of skew at SS, TT and FF at the clock
tree stage, with every SRAM 34 to 37 ps ahead of its launching registers on
the estimate and no clock gate on a macro's clock path. Global route closed
with no overflow. Its ECO read +23.5 ps of setup at SS against +39.5 ps for
the first run. The worst path is the transform's row-to-beam adder
(``u_transform.row_real`` to ``u_transform.beam_real``), which synthesis
already names as its latest path and which the gates do not touch, so the
difference is the usual spread of that path between syntheses.

The leakage recovery of ``runs/vt-recovery.rst`` then ran in the ECO and
returned 2,627 of 4,155 SLVT cells to LVT, with setup at SS kept at its 23 ps
margin.

Result by gate
--------------

``make signoff`` ran on the gated layout with the leakage recovery (commit
``537051a``, run ``gating-signoff``). The power census read its sign-off run
and a dump of the gated RTL's workload, and reconciles every kind with
sign-off's report. Power is each gate's groups' flip-flops and their share of
the clock tree.

=========================== ===== ======== ========== ========= =========
Gate                        Flops Open     Release    Release   Saved
                                           1.1        1.2
=========================== ===== ======== ========== ========= =========
``u_stream_gate``           1,115 8.40 %   2.268 mW   0.322 mW  1.946 mW
``u_update_gate``           768   3.12 %   1.508 mW   0.070 mW  1.438 mW
``u_search_gate``           401   8.41 %   0.804 mW   0.110 mW  0.694 mW
``u_accumulator_gate``      336   7.78 %   0.673 mW   0.082 mW  0.590 mW
``u_queue_gate``            124   0.07 %   0.247 mW   0.014 mW  0.234 mW
``u_tally_gate``            128   2.64 %   0.256 mW   0.030 mW  0.226 mW
``u_sample_gate``           64    8.30 %   0.141 mW   0.031 mW  0.110 mW
``u_drain_gate``            44    0.01 %   0.085 mW   0.006 mW  0.079 mW
``u_context_gate``          44    0.01 %   0.085 mW   0.006 mW  0.079 mW
``u_waiting_gate``          44    0.00 %   0.086 mW   0.006 mW  0.079 mW
ten new gates               3,068          6.153 mW   0.677 mW  5.476 mW
seven gates of release 1.1  3,036          0.279 mW   0.297 mW  -0.018 mW
on ``clk``                  1,365          3.329 mW   3.494 mW  -0.164 mW
=========================== ===== ======== ========== ========= =========

Every group behind a new gate loads in under 9 % of the cycles, and its gate
is open in about as many. The update gate is open in 3.1 % of the cycles
while ``step`` and ``adjusted`` take new values in 1.0 %, because it opens on
every cycle in which one of their inputs may have moved. The groups left on
``clk`` draw 0.16 mW more, because the tree above the gates is now shared
among fewer flip-flop clock pins, and because of the six bits of reset
history.

By kind, from sign-off's reports:

================= ============ ============
Kind              Release 1.1  Release 1.2
================= ============ ============
macros            21.76 mW     21.76 mW
sequential        6.58 mW      2.80 mW
clock             3.18 mW      1.67 mW
combinational     1.48 mW      1.42 mW
total             33.00 mW     27.65 mW
of it leakage     0.985 mW     0.968 mW
================= ============ ============

The macros now draw 78.7 % of the block's power, and the repeaters, which
must stay on ``clk``, 2.7 mW of what is left.

Other figures
-------------

======================================= ================== ==================
Figure                                  Release 1.1        Gated layout
======================================= ================== ==================
setup at SS, func / shift               +33.0 ps / 4.42 ns +24.3 ps / 4.40 ns
hold at SS / FF, both modes             +30.7 / +8.6 ps    +27.9 / +7.9 ps
port hold at FF, inputs / outputs       +48.8 / +39.2 ps   +52.1 / +22.8 ps
hold buffers                            2,777              2,402
standard-cell area                      6,372.6 um2        6,310.2 um2
placed cells besides taps               42,145             40,647
SLVT share                              9.8 %              3.8 %
insertion at SS / TT / FF               269 / 206 / 172 ps 280 / 214 / 177 ps
skew at SS / TT / FF                    54 / 45 / 40 ps    57 / 40 / 30 ps
SRAM advance at FF                      7 to 27 ps         17 to 23 ps
IR drop, VDD / VSS                      0.77 / 0.73 %      0.77 / 0.72 %
models against flat timing, worst       2.84 ps            3.74 ps
strip, worst port hold at FF            12.1 ps            18.1 ps
======================================= ================== ==================

The outputs lost 16 ps of hold at FF. Their budgets count from the mean clock
arrival at the registers, which the gates' delay moved later, while the
output registers sit on the ungated tree. They keep 22.8 ps, against the 6 ps
beyond the uncertainty that the plan requires.

In this run every check of the sign-off command passed but its record check,
which compares the figures with ``runs/signoff.csv`` and failed on the
power (27.65 mW recorded as 33.00), the synthesized cells and the wire
length, as a changed design must until its record is renewed. The hold path
reading failed on one hold buffer that ends on an SE pin, which no hold path
reaches while both modes hold ``scan_en``. The reading now counts such
endpoints apart, as it already counted the buffers ahead of SE pins
(``267210f``).

Mutants
-------

The bench is unchanged, so its mutant draws were run again on the gated RTL:

============== ======== ======== ==============================================
Draw           All      Control  Survivors
============== ======== ======== ==============================================
CI (no seed)   29 of 30 19 of 20 ``u_drain.waiting_restart`` inverted
                                 (``drain_sequencer.sv``, line 76);
                                 the ``reset`` term of ``reset_recent`` stuck
                                 at 0 (``correlation_array.sv``, line 103)
``--seed 7``   28 of 30 20 of 20 ``stage_valid[4]`` stuck at 1 in the running
                                 best's update (``codebook_search.sv``, line
                                 240); the hold of ``report_subband[0]``
                                 inverted (``correlation_array.sv``, line 300)
``--seed 13``  30 of 30 20 of 20 none
============== ======== ======== ==============================================

The bars are 26 of 30 and 14 of 20, so every draw passes. The
``stage_valid[4]`` survivor is release 1.1's survivor of the same draw. The
other three are new:

* ``waiting_restart`` inverted as a register. Sign-off's proof that it
  changes no output found no difference in eight cycles and then reached its
  limit. Inverting its input alone is caught by every run (tried by hand), so
  the survivor is most likely a register that stores and gives the
  complement, which the gate now holds in place of a feedback multiplexer.
* The ``reset`` term of ``reset_recent`` stuck at 0. The gates of the
  valid-marked groups then open one cycle later after a reset starts. No
  output changes, because reset clears the valid bits that would use these
  registers. The gating proof's job with reset held compares the registers
  themselves in the cycles where this term acts, but it was not run on this
  mutant.
* The hold of ``report_subband[0]`` inverted, so that the bit toggles in
  every cycle in which the report fields do not load. The report is read a
  fixed, even number of cycles after the fields load, so the toggle always
  reads back right. The register is not gated and its RTL is unchanged, and
  the draw found it only because the edits moved the draw in this file.

The two hand-written mutant patches of ``make mutant-cases`` that touched the
drain context were written again for the gated RTL (``1f07f92``), and the
``edges`` run still catches the one in CI.

Proof against the frozen RTL
----------------------------

``make gating-proof`` synthesizes the frozen RTL (``8412c9f``) and the gated
RTL as ``make synth`` does and compares the netlists with the equivalence
checker, the clock gates read as enables and ``scan_en`` held at 0. Its run
on the target of ``d8c5a5c`` (RTL of ``4a3bdac``, four threads) gave:

=============================================== ============ ===========
Job                                             Verdict      Time
=============================================== ============ ===========
all registers one to one, from any state        no answer    15 s
registers outside the three valid-marked        equal        2 s
groups (5,179), from any state
every register while reset is high              equal        3 s
stream samples and lanes (1,104) with their     equal        857 s
feeding registers, every cycle after a reset
stream tags (11), every cycle after a reset     undecided    108 s
update group (768)                              equal        276 s
search stage tags and held beam (44)            equal        19 s
search data path (357)                          undecided    395 s
=============================================== ============ ===========

The first job cannot pass: the six bits of reset history have no partner, and a valid-marked register holds where the
frozen one reloads an unchanged value, and the two differ in states that the
design never reaches (GR-2). The proof therefore covers 7,095 of the 7,463
registers of release 1.1 in every cycle, and the other 368 only while reset
is high. The checker found no relation between the registers of those two
jobs within its budget, and an undecided job fails the target. The same run
also stopped on a fault of the target's own bookkeeping (it looked for the
gated registers by pattern), which ``3dc97da`` mends; the jobs above are not
affected. Approaches tried before the split into these jobs: the whole block
from reset with its ports alone (no relation in 534 s), the whole block from
reset with 3,901 register pairs brought out as ports and the other 3,562 made
common inputs (no relation in 541 s), and one job for each gated group (the
update group proved, the stream in 1,198 s and the search in 462 s
undecided). The case with the stored word's load dropped from the update
gate's enable is found as a difference in 3 s (``make gating-proof-case``).

Not run or not checked
----------------------

* The mutant proofs of ``make mutant-proofs`` were not run again.
* The power census's load fractions come from the RTL's workload run, and
  only the gates' open fractions were compared with sign-off's own activity.
* Only the workload was measured for power. An occasion in every symbol keeps
  the gated groups busier than the two drains in 2.5 symbols of the workload.
