Gating proof against release 1.1
================================

``make gating-proof`` takes the RTL of release 1.1 from git (``8412c9f``) and
the gated RTL from ``rtl/``, synthesizes both as ``make synth`` does, and
compares the two netlists with the equivalence checker, the clock gates read as
enables and ``scan_en`` held at 0. Registers are paired by name. Every one of
the 7,463 registers of release 1.1 has a partner, and the gated netlist has six
more (``reset_history``). The frozen netlist is byte for byte the one of
``make synth`` on release 1.1.

Claim
-----

A register behind a valid-marked gate holds where release 1.1 reloads the same
value, so the two differ in states that the design never reaches, and a
comparison of all registers from any state cannot pass. The proof is therefore
made of jobs that together give this claim: if every register and SRAM word
agrees with its partner in the first cycle of the internal reset, then after 12
cycles of ``rst_n`` low from power-up every register agrees with its partner in
every later cycle, whatever the inputs (``scan_en`` at 0).

=============== ==================================================================
Job             What it proves
=============== ==================================================================
paired          every register has its partner's next state from any state (tried
                first, passes only without valid-marked gates)
own             the 5,179 registers outside the valid-marked groups have their
                partners' next state from any state in which the 2,284 registers
                of those groups agree, the six new registers taken as any value
reset           every register has its partner's next state from any state in
                which the internal reset is high
local_N         a group behind a valid-marked gate, with the registers that feed
                it, agrees in every cycle after the reset, the other registers
                made common inputs that take any value alike in both designs
=============== ==================================================================

The reset job carries the agreement from the first reset cycle to the end of
the reset. After it, the own job covers the registers outside the groups from
one cycle to the next, and each local job covers its group, because its common
inputs are registers that agree by the other jobs. The script also checks that
the groups take every register behind the gates and that the reset sets each
of the six new registers, since the local jobs rest on both.

Result
------

The run on the RTL of ``4a3bdac``, four threads, a budget of 1,800 s a job:

============================================ ====== ========== =========
Job                                          Flops  Verdict    Time
============================================ ====== ========== =========
paired, whole block                          7,463  no answer  12 s
own, outside the valid-marked groups         5,179  equal      1 s
reset, whole block with the reset high       7,463  equal      1 s
1, stream samples and lanes                  1,104  equal      736 s
2, stream tags                               11     no answer  101 s
3, update (``step`` and ``adjusted``)        768    equal      266 s
4, search held beam and stage tags           44     equal      17 s
5, search data                               357    no answer  344 s
============================================ ====== ========== =========

The whole run took 25 min 43 s. The first job has no answer because the six
``reset_history`` registers have no partner. 7,095 of the 7,463 registers are
proved in every cycle after the reset. The stream tags and the search data
(368 flip-flops) are proved only while the reset is high, and the target fails
on them::

    gating proof: 7095 of 7463 registers are proved in every cycle after the reset, the others only while the reset is high
    gating proof: FAIL, not proved: local_2_u_stream_gate (exit 2) local_5_u_search_gate (exit 2)

The stream tags follow the read index two cycles late and not the read. A
drain starts with ``launch``, which sets the read index to 0 without a read,
so their gate is right only because the index is already 0 whenever no drain
runs. The checker finds equal and constant registers but not such an
implication. It ended with no relation after 101 s in the run above, with
four levels of feeding registers (58 registers), and after 110 s in a trial
with eight (71). The search
data ended with no relation after 344 s in the run above, and after 436 s in a
trial with the registers that the reset leaves unset chosen after it.

Failing case
------------

``tests/cases/gating_proof/update_without_stored.diff`` drops
``delay_valid[0]`` from the update gate's enable, so ``step`` and ``adjusted``
miss the cycle in which the stored word is new. ``make gating-proof-case``
applies it to a copy of ``rtl/`` and runs the update group, the only job that
can see the change. The update job ends NOT-EQUIVALENT (exit 1) at
``step[0]`` after 4 s, with 768 points of ``step`` and ``adjusted`` that
differ, and the target passes in 47 s.

Trials on the way
-----------------

The jobs were first tried on a trial copy of the RTL with only the
accumulator, ``step`` and ``adjusted`` gated, under ``build/gating_proof``.

* With every register brought out as a port, the whole block from reset found
  a difference in 123 s. The enable was ORed with the internal reset alone,
  and a one-cycle reset cleared the valid bit that marked a load in the cycle
  before, so ``step`` missed it (*Kumquat-BSEL design review*, GR-2). With
  the cycle after the reset added, the same job ended with no relation after
  557 s, and after 1,136 s with the search given 1,500 s.
* A copy with the accumulator gate alone, whose enable is its own, passed the
  same job in 6 s.
* With the rest made common inputs, a group brought out with its feeding
  registers and all that it reaches still gave no relation (2,957 registers
  on the trial copy, 4,103 on the gated RTL), and so did the three groups of
  the gated RTL at once with their feeding registers (3,901). The local jobs
  above leave out what a group reaches, which the own job covers, and the
  reset job stands in for the start of the run that this drops.
* With the local jobs the trial copy passed every job, and the target printed
  PASS in 4 min 18 s (``GATING_GROUPS=u_step_gate+u_adjusted_gate:2``). Its
  own case, ``delay_valid[0]`` dropped from the ``step`` enable, was found in
  3 s.

Not covered
-----------

* The stream tags and the search data after the reset, as above.
* The two cycles after power-up before the internal reset rises. The claim
  starts from agreement in the first cycle of the reset.
* Scan shift. ``scan_en`` is held at 0 in every job, and every gate is open
  while it is high.
* A longer or shorter first reset than 12 cycles of ``rst_n``. Later resets of
  any length are covered.
