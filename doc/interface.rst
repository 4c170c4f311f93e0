Kumquat-BSEL interface
======================

This is what a copy of ``kumquat_bsel`` shows at its ports. It is the reference
for the testbench and the reference model, and everything a chip integrator or a
neighbouring block needs to know about the traffic on the two chains.

Cycles are counted at the ports. A value presented on an input in cycle *n* is
sampled by the rising edge that ends cycle *n*. The read order and the
figures below hold for eight correlation lanes (``LANES`` = 8), the only value
that the design is built with.

Ports
-----

========== ===== ========= ====== ==========================================
Port       Width Direction Edge   Function
========== ===== ========= ====== ==========================================
clk        1     in        south  the only clock, 1,105.92 or 1,228.8 MHz
rst_n      1     in        south  synchronous reset, active low
inst_id    2     in        south  instance-ID straps, static while out of reset
chain_in   528   in        west   sounding chain from the western neighbour
chain_out  528   out       east   sounding chain to the eastern neighbour
result_in  65    in        west   result chain from the western neighbour
result_out 65    out       east   result chain to the eastern neighbour
scan_en    1     in        south  scan shift enable, low in functional mode
scan_in    16    in        south  scan chain inputs
scan_out   16    out       south  scan chain outputs
========== ===== ========= ====== ==========================================

Bit *i* of ``chain_out`` leaves the east edge at the same offset, on the same
layer and with the same shape as bit *i* of ``chain_in`` enters the west edge.
The same holds for ``result_out`` and ``result_in``, so copies abut with no
routing between them.

Speed grades
~~~~~~~~~~~~

The block is built in two speed grades from the same RTL. They have the same
ports, pins and outline, and every cycle count in this document holds for
both. Only the clock and the length of a sounding symbol in cycles differ:

================================= ============== ==============
Figure                            1,105.92 MHz   1,228.8 MHz
================================= ============== ==============
``clk`` period                    904.2 ps       813.8 ps
``clk`` in scan shift             100 MHz        100 MHz
chain and result bus delay        316 ps         316 ps
reset, strap and scan input delay 497 ps         497 ps
``scan_out`` delay, functional    497 ps         497 ps
one sounding symbol (35.7 us)     39,481 cycles  43,868 cycles
================================= ============== ==============

The port budgets are the same in picoseconds in both grades, because the
neighbour's and the chip reset tree's delays do not scale with the block's
clock. The 1,228.8 MHz grade is ten times the 122.88 MHz fronthaul sample
rate.

Chain beat
----------

======= ============ =========================================================
Bits    Field        Meaning
======= ============ =========================================================
527     valid        the slot holds a beat
526     config       the beat is a configuration packet
525:524 instance     the copy that keeps the beat
523:522 panel        panel 0 to 3
521:514 subcarrier   0 to 255 within the copy's carrier half
513     first        first beat of this copy's occasion
512     last         last beat of this copy's occasion
511:0   samples      sixteen antenna elements, or the packet's fields
======= ============ =========================================================

Element *e* (0 to 15) sits in ``samples[32e+31:32e]``, with I in the upper 16
bits and Q in the lower 16 bits, both two's complement. Element *e* is at row
⌊e/4⌋ and column e mod 4 of the panel.

Configuration packet
--------------------

A beat with ``config`` set carries these fields in ``samples``. Its panel,
subcarrier, ``first`` and ``last`` fields are ignored, and so are the other
sample bits.

====== ======= ======= =======================================================
Bits   Field   Default Meaning
====== ======= ======= =======================================================
3:0    shift   12      right shift of the transform output before saturation
6:4    k       0       averaging exponent
7      restart 0       discard the averages at the next occasion
====== ======= ======= =======================================================

A kept packet is held as pending. A packet presented in cycle *n* applies to a
fill that a beat presented in cycle *n* + 1 or later opens. When a fill opens, a pending packet's shift and
k become the settings of the new occasion and the pending packet is cleared. An
occasion that opens with nothing pending keeps the shift and k of the occasion
opened before it, discarded or not. When a second packet arrives before a fill opens, its shift and k replace the
first packet's, and the restart bits of the two are ORed, so that a requested
restart is never lost. Restart is a one-time command: it applies to the next
occasion that opens and is then cleared. A restart passed on from a discarded
occasion (section The drain) changes neither shift nor k.

Result slot
-----------

Bit 64 of a slot is ``valid``. A report occupies bits 63:0.

====== =============== ========================================================
Bits   Field           Meaning
====== =============== ========================================================
64     valid           the slot holds a report
63:62  instance        ``inst_id`` of the reporting copy
61:54  occasion        occasion number, modulo 256
53:50  subband         subband 0 to 15
49:46  beam            best beam
45:40  hypothesis      best co-phasing hypothesis
39:12  score           score of the best pair, 28-bit two's complement
11:4   (zero)
3      restarted       the subband's average was started afresh (R := S)
2      reports_dropped reports of this copy were dropped since the last report
                       that entered its queue
1      overrun         beats of this subband were dropped as overrun
0      incomplete      fewer than 64 beats of this subband were written
====== =============== ========================================================

A copy that has nothing to report leaves every slot as it arrives.

Repeaters
---------

``chain_out`` in cycle *n* + 2 equals ``chain_in`` in cycle *n*, every bit, valid
or not, and ``result_out`` in cycle *n* + 2 equals ``result_in`` in cycle *n*
except where the copy inserts a report into an idle slot. This holds in reset
too. Keeping a beat never changes what goes east.

Keeping beats
-------------

A beat presented in cycle *n* is kept when ``valid`` is set, ``instance`` equals
``inst_id`` and the copy is out of reset in the sense below. A kept packet goes to
the pending configuration. A kept data beat belongs to the occasion being filled.

Occasions and the fill
----------------------

A fill opens at the first kept data beat while no fill is open. The ``first`` bit
marks that beat for the sender's convenience, but a ``first`` beat that arrives
while a fill is open is an ordinary beat and does not open a new one. Each fill
that opens takes the next occasion number. The first occasion after reset is
number 0.

The fill closes at its ``last`` beat, also when that beat's data is dropped. A
``last`` beat while no fill is open opens a fill and closes it at once.

Each kept data beat is either written or dropped. Beat (panel *p*, subcarrier *s*)
is written into word *s* of panel *p*'s buffer, as sixteen beams of 8-bit I and Q.
Its subband is ⌊s/16⌋. A beat presented in cycle *n* is written in cycle *n* + 5,
and its write takes the buffer for that cycle. It is dropped and counted as
overrun when, in cycle *n* + 1, either

* an earlier occasion is closed and waits for its drain, or
* a drain is running and has not issued all the reads of that subband in a
  cycle up to *n*.

In practice the sender must send an occasion's subbands in ascending order (any
order of beats inside a subband), no faster than the previous drain frees them.
Beats sent in another order, such as bit-reversed subcarriers, are dropped as
overrun whenever they reach a subband that is still to be drained.

A subband is complete when at least 64 of its beats were written during the
occasion. The copy counts writes and does not check for repeats. A beat sent
twice is written and counted twice, and its word holds the later data, so a
subband that gets repeats in place of some of its beats can be complete while
some of its words still hold an earlier occasion's data. Each beat should
therefore be sent once.

Panel transform
---------------

A written beat is transformed before it enters the buffer. With x[r][c] the
element at row *r* and column *c*, beam *b* = 4·kr + kc is the forward 2D DFT

  X[kr][kc] = Σ\ :sub:`r` Σ\ :sub:`c` x[r][c] · (−j)^(r·kr + c·kc)

so that a twiddle of −j maps (I, Q) to (Q, −I). Each part of X is a 20-bit two's
complement value. It is extended to 21 bits, (1 << shift) >> 1 is added (nothing
at shift 0), the sum is shifted right arithmetically by shift, and the result is
saturated to −128 to 127. Beam *b* occupies bits 16b+15:16b of the buffer word,
with I in the upper byte. The shift is the one of the occasion that the beat
belongs to.

The drain
---------

When an occasion closes it waits for its drain. The drain starts in cycle *c* +
8, where *c* is the cycle in which the ``last`` beat was presented. If the
previous occasion's drain is still running in cycle *c* + 8, the drain starts in
the cycle after that drain's last read instead. An occasion waits from cycle *c*
+ 1 to the cycle before its drain starts. A closing occasion is judged in the
cycle after its ``last`` beat was presented, and one that closes while another
occasion is waiting then is discarded: it has no drain and makes no reports, and
the gap in occasion numbers shows the loss. Its beats were all dropped as
overrun anyway. A restart that the discarded occasion took is not lost: it is
passed on to the next occasion that opens.

The cycles around a drain start follow from this rule and are listed here
because a sender can meet them. Let occasion A wait for its drain, which starts
in cycle *d*, either *c* + 8 of A's ``last`` beat or the cycle after the
previous drain's last read. Let occasion B close with its ``last`` beat presented
in cycle *c*:

============== ================================================================
*c* − *d*      Outcome for B
============== ================================================================
−2 or less     judged while A still waits, so B is discarded
−1 or more     judged in or after cycle *d*, while A drains, so B waits, and its
               drain starts in cycle *c* + 8 or, when A still drains then, in
               the cycle after A's last read
============== ================================================================

The outcome is the same whatever the two occasions' k, restart or shift. A drains
with its own k, restart and number, and B with its own. B's beats presented
before cycle *d* − 1 find A waiting and are dropped as overrun, and so are those
presented later that A has not yet read.

From its start a drain issues 4,096 reads, one a cycle, for read index *r* from
0 to 4,095:
subband ⌊r/256⌋, beam ⌊r/16⌋ mod 16 and subcarrier 16·subband + (r mod 16). A
cycle in which a written beat takes the buffer issues no read, and the drain
holds. A drain without such writes therefore runs for 4,096 cycles, 3.70 us.

The drain takes the occasion's k, its restart and its occasion number, which were
fixed when the occasion opened, so packets that arrive during the fill or the
drain have no effect on it.

Correlation and averaging
-------------------------

For beam *b* of subband *j*, with x\ :sub:`p` the 8-bit beam value of panel *p* at
a subcarrier, the copy sums over the subband's sixteen subcarriers the four powers
P\ :sub:`p` = I\ :sub:`p`\ ² + Q\ :sub:`p`\ ² and the six products
C\ :sub:`pq` = x\ :sub:`p` · conj(x\ :sub:`q`) for *p* < *q*, that is
Re = I\ :sub:`p` I\ :sub:`q` + Q\ :sub:`p` Q\ :sub:`q` and
Im = Q\ :sub:`p` I\ :sub:`q` − I\ :sub:`p` Q\ :sub:`q`. These sixteen sums S fit 21
bits.

Each subband has a flag that says its stored averages R are valid. Reset clears
all sixteen flags. At the start of the drain of an occasion that took a restart,
all sixteen flags are cleared.

For a complete subband, each of the sixteen values of every beam is stored as

* R := S when the subband's flag is clear, and the flag is then set, or
* R := sat24(R + ((S − R) >>> k)) when it is set,

where >>> is an arithmetic shift and sat24 saturates to 24-bit two's complement.
An incomplete subband leaves its R and its flag unchanged.

Codebook search
---------------

Hypothesis *h* (0 to 63) gives panel 0 the weight 1 and panel *p* (1 to 3) the
weight j^d\ :sub:`p`, with d\ :sub:`p` = (h >> 2(p − 1)) & 3. Its score for a beam is

  P\ :sub:`0` + P\ :sub:`1` + P\ :sub:`2` + P\ :sub:`3` + 2 · Σ T(d\ :sub:`p` − d\ :sub:`q` mod 4, C\ :sub:`pq`)

over the six pairs *p* < *q*, with T(0, C) = Re C, T(1, C) = −Im C,
T(2, C) = −Re C and T(3, C) = Im C, taken over the stored values that the search
reads. The score is 28-bit two's complement and is compared signed.

The search reads, for each beam:

============================== =============================================
Subband                        Values searched
============================== =============================================
complete                       the new R just stored
incomplete, flag set           the stored R, unchanged
incomplete, flag clear         zeros, so the report is beam 0, hypothesis 0,
                               score 0
============================== =============================================

Beams are taken in increasing order, and hypotheses in increasing order within a
beam. A candidate replaces the best so far only when its score is strictly
greater, so ties go to the lowest beam, then to the lowest hypothesis.

Reports
-------

A drain makes sixteen reports, one a subband, in subband order. The report of
subband *j* carries the copy's ``inst_id``, the occasion number, *j*, the best beam,
hypothesis and score, and these status bits:

* ``incomplete``: fewer than 64 beats of subband *j* were written in the occasion,
* ``overrun``: at least one beat of subband *j* was dropped as overrun,
* ``restarted``: the subband was complete and its flag was clear, so R := S,
* ``reports_dropped``: a report of this copy was dropped for want of room in the
  queue since the last report that entered the queue.

A report enters a two-entry queue 31 cycles after the drain's last read of its
subband. With idle slots arriving, it appears on ``result_out`` 33 cycles after
that read. A report that finds both entries taken is dropped. The entry placed
into the slot presented in cycle *n* leaves the queue in cycle *n* + 1, so a
report that enters in cycle *n* + 1 finds room and one that enters in cycle *n*
does not.

The oldest queued report is placed into the slot presented on ``result_in`` in
cycle *n* when that slot's ``valid`` is low and the copy is out of reset in
cycles *n* and *n* + 1. It appears on ``result_out`` in cycle *n* + 2 with
``valid`` set, and leaves the queue. A slot whose ``valid`` is set always passes
unchanged.

Reset
-----

``rst_n`` is synchronous and active low, and is registered twice inside the copy.
Let ``rst_n`` be low in cycles *a* to *b* and high before and after.

* The copy is in reset in cycles *a* + 2 to *b* + 2.
* Beats presented in cycles *a* + 1 to *b* + 1 are never kept, and no report is
  placed into slots presented in cycles *a* + 1 to *b* + 2.
* At the end of cycle *a* + 2 the copy discards all it holds: the open fill, the
  occasions waiting for or in their drain, beats in flight (those presented in
  cycles *a* − 2 to *a*, which are not written), queued reports, the pending
  packet, the counters and a pending ``reports_dropped`` mark. The settings
  return to their defaults, the occasion number to 0 and every subband's flag is
  cleared. Beats kept in cycles up to *a* are discarded with the rest. The buffer
  contents are not cleared.
* The first beat kept after reset is the one presented in cycle *b* + 2, and the
  first slot that can carry a report is the one presented in cycle *b* + 3.
* Both chains pass through in every cycle, in reset too.

``inst_id`` is sampled through a register. It must be held steady from cycle
*b* − 1 of a reset to the next reset, and beats are kept and reports carry the
value it holds then.

Requests that meet
------------------

=================================== ========================================
Meeting                             Outcome
=================================== ========================================
a written beat and a drain read     the write takes the buffer, the drain
on the buffer in one cycle          holds for that cycle
a report and a slot with ``valid``  the slot passes, the report waits
set
a packet during a fill              held as pending, used by the next
                                    occasion that opens
a packet during a drain             no effect on the drain
two packets before a fill opens     the later shift and k, the ORed restart
``last`` and the next ``first`` in  the new occasion's beats are dropped as
consecutive cycles                  overrun until the previous occasion's
                                    drain has freed their subbands
an occasion closing while another   the closing occasion is discarded
waits for its drain
a report arriving at a full queue   the report is dropped, and the next
                                    report that enters carries
                                    ``reports_dropped``
=================================== ========================================

Scan
----

In functional mode ``scan_en`` is low, and ``scan_out`` is low in every cycle
that follows a clock edge with ``scan_en`` low. The register that drives it
has no reset, so after power-up ``scan_out`` is unknown until the first clock
edge, and with ``clk`` stopped it holds its last value. With ``scan_en`` high, every flip-flop
shifts from ``scan_in[i]`` to ``scan_out[i]`` along sixteen chains. The chains
are stitched during layout. The scan flip-flops have an inverting output, so a
chain may invert, and the scan definition written with the netlist gives each
chain's order and inversion.

Each ``scan_out[i]`` is driven by a register, the last element of chain i,
which follows the chain's last scan flip-flop through a gate that passes it
only while ``scan_en`` is high. The register shifts with the chain. In a cycle
with ``scan_en`` low it loads 0, so a capture cycle loads it with 0. After a
capture the first cycle with ``scan_en`` high presents that 0 at
``scan_out[i]``, and the captured values of the chain's scan flip-flops follow
in chain order, the last one first. No path runs from an input to
``scan_out`` without a register between.

Shift leaves every flip-flop with whatever was shifted in, and the macros may
be written with any data while it runs, so the copy must be reset on the way
back to functional mode. Let *s* be the first cycle with ``scan_en`` low after a
shift. ``rst_n`` must be low in cycle *s*, and may be low for any number of
cycles before and after it. With ``rst_n`` low from cycle *s* (or earlier) to
cycle *b*:

* From the first cycle with ``scan_en`` high, ``chain_out`` is not specified
  up to cycle *s* + 1, and ``result_out`` up to cycle *s* + 2, because a
  report entry that shift left behind may be placed into the slot presented
  in cycle *s*. Beats presented up to cycle *s* − 1 and slots
  presented up to cycle *s* are lost to the chains.
* ``scan_out`` shows the chain while ``scan_en`` is high. In cycle *s* it
  still shows the register's last shifted value, and from cycle *s* + 1 it
  is low.
* From cycle *s* + 2, ``chain_out`` passes ``chain_in`` as in section
  Repeaters, and from cycle *s* + 3 so does ``result_out``. The copy is in reset
  from cycle *s* + 2 to cycle *b* + 2 and behaves from then on as after any
  reset (section Reset) with *a* = *s*: the open fill, waiting and running drains,
  queued reports and pending packet are gone, the settings are the defaults, the
  occasion number is 0 and every subband's flag is clear.
* The buffer and the stored averages hold arbitrary data. Because every flag is
  clear, the first complete occasion stores R := S in every subband, and an
  incomplete subband reports beam 0, hypothesis 0 and score 0 until then.
