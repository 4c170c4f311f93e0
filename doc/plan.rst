Kumquat-BSEL design plan
========================

Kumquat-BSEL is the multi-panel beamspace selector of the uplink processor in a
massive-MIMO radio unit. The block ``kumquat_bsel`` is hardened once in ASAP7 and
placed four times, abutted west to east in the uplink strip between the
fronthaul block and the weight solver. Each copy serves one polarization and one
carrier half, with four panels of 4x4 antenna elements.

Sounding beats arrive on a 528-bit chain bus that runs through all four copies.
A copy keeps its own beats, forms 16 beams per panel, buffers one sounding
occasion, builds a 4x4 panel covariance per beam and 16-subcarrier subband,
averages it across occasions and reports the best beam and co-phasing hypothesis
of every subband. The reports travel on a 65-bit result chain that also runs west
to east. Both chains pass through every copy in two cycles, whatever the copy is
doing.

The block is flat, with one clock (``clk``) and two modes (``func`` and
``shift``). Port behaviour, cycle by cycle, is specified in *Kumquat-BSEL
interface*, and you should read that first. The figures below assume eight
correlation lanes unless a table gives other choices.


Data flow
---------

Chain repeater
~~~~~~~~~~~~~~

``chain_in`` and ``result_in`` are registered at the west edge and again at the
east edge. The repeater registers carry no reset. They hold no state, and the
copies to the east must not lose beats while this one resets. A beat whose
``instance`` field equals ``inst_id`` is copied from the west register to the
transform, or to the pending configuration if it is a packet. Keeping a beat
never changes what goes east.

Panel transform
~~~~~~~~~~~~~~~

A 4-point DFT along the rows and then along the columns turns a panel's sixteen
elements into sixteen beams. Element x[r][c] (e = 4r + c) contributes to beam
b = 4·kr + kc with the twiddle (−j)^(r·kr + c·kc), so the transform needs adders
only. Element (0, 0) always has weight 1, so every beam lies between
−16 · 32,768 and 16 · 32,768 − 1, and I and Q fit 20 bits exactly.

Each beam value is rounded half up in 21 bits by adding (1 << shift) >> 1, which
is zero at shift 0, then shifted right by ``shift`` and saturated to 8-bit two's
complement. The extra bit is needed because rounding in 20 bits wraps a
full-scale beam to the wrong sign (DR-3). The transform takes about four stages
and accepts one beat a cycle.

Beam buffer
~~~~~~~~~~~

Four ``fakeram7_256x256`` macros behind the wrapper ``sram_256x256`` hold one
occasion, one macro per panel. A word is one subcarrier, sixteen beams of 8-bit I
and Q, and a beat writes word ``subcarrier`` of its own panel's macro. A
subcarrier is complete after four beats, one per panel.

Occasions can follow in consecutive symbols, and their beats are spread over
most of a symbol, so the next fill runs while the previous occasion drains. The
drain frees the buffer subband by subband. A beat for a freed subband is written,
and the drain holds for that cycle. A beat for a subband still to be drained is
dropped and counted as overrun. Each subband counts its written beats, and a
subband with fewer than 64 is reported as incomplete.

Drain and correlation lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain reads all four macros at one address every cycle, 1,024 bits in all. A
beam select narrows the read to the current beam's four panel samples (64 bits),
which are captured in a register next to the macro pins. The drain runs subband
by subband and, inside a subband, beam by beam over the sixteen subcarriers (two
beams at a time at sixteen lanes).

Each of the ``LANES`` lanes is one complex multiplier built from four 8x8 signed
products. A beam needs eight lane operations per subcarrier: the six conjugate
products x_p·conj(x_q) for p < q, and two operations of two powers each. At eight
lanes a beam's subcarrier therefore takes one cycle and a beam's subband 16
cycles. At four lanes each word is read once and its samples are held for two
cycles, with pairs (0,1), (0,2), (0,3) and (1,2) in the first and the rest in
the second (DR-8).

Averaging
~~~~~~~~~

When a beam's sixteen subcarriers are summed, its sixteen sums S (four powers and
six complex products, 21 bits each) are averaged into the stored value R as
``R + ((S − R) >>> k)`` and saturated to 24 bits. R is held in three
``fakeram_256x128`` macros behind the wrapper ``sram_256x128``. A word is one
subband and beam at address 16·subband + beam, and its 384 bits are split 128
bits to a macro. The read, update and write-back of one word overlap the
accumulation of the next beam.

The macros hold unknown data until they are written. Each subband therefore has a
flag that says its R holds a value, cleared by reset and by a restart. While the
flag is clear a complete subband stores R := S, and an incomplete subband leaves R
and its flag as they are (DR-6).

Codebook search
~~~~~~~~~~~~~~~

The search scores each beam against the 64 QPSK co-phasing hypotheses of
*Kumquat-BSEL interface*, section Codebook search. A score is the sum of the four
powers and twice six pair terms, each of which is plus or minus the real or
imaginary part of an averaged product, so the search needs adders only. It scores
LANES/2 hypotheses a cycle to keep pace with the lanes.

The running best updates in one cycle with a 28-bit compare and select. Beams and
hypotheses arrive in increasing order and a candidate replaces the best only when
it is strictly greater, which sends ties to the lowest beam and then to the lowest
hypothesis. The report of a subband is final after beam 15.

Result merger
~~~~~~~~~~~~~

A report waits in a two-entry queue and is placed into the first slot whose
incoming ``valid`` is low, on the east register. A report that finds the queue
full is dropped and counted. At eight lanes a copy makes one report every 256
cycles, so the queue only fills when the copies to the west keep the result
chain busy.

Reset and configuration
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is registered in two stages at the south edge, and the second stage is
the only reset inside. It clears control state (valid bits, counters, fill and
drain state, queue, flags and settings). Datapath registers and the SRAM contents
are not cleared.

A configuration packet is held as pending and is loaded only when a fill opens.
Each occasion keeps its shift for its fill and carries its k, restart and
occasion number to its drain in an occasion record of its own. Two records exist, one for the running
drain and one for an occasion waiting for its drain, so a packet never changes an
occasion that is already open.

Pipelines
~~~~~~~~~

============================ ====================================== ==========================
Unit                         Pipeline                               Throughput
============================ ====================================== ==========================
Chain repeater               west and east registers                one beat and one slot a
                                                                    cycle
Keep and transform           about four stages after the west       one beat a cycle
                             register, then the buffer write
Drain                        macro read, beam select, capture       1,024 bits a cycle
Lanes and sums               multiply, then accumulate over 16      LANES complex products a
                             subcarriers                            cycle
Averaging                    read R, update, write back             one word per beam
Search                       pair terms, scores, running best       LANES/2 hypotheses a cycle
Merger                       two-entry queue, east register         one report per subband
============================ ====================================== ==========================

The cycle numbers that the ports show (repeater latency, write cycle, drain start,
reset windows) are fixed in *Kumquat-BSEL interface* and are not repeated here.


Sizing
------

``LANES`` in ``kumquat_pkg`` sets most of the area. It may be 4, 8 or 16 so that
128 divides evenly, and eight is planned. Every figure of the drain follows from
the eight lane operations per beam and subcarrier. One beam over a subband takes
as long as one subcarrier over all sixteen beams.

=================================== =============== ======== ======== ========
Figure                              Cycles          4 lanes  8 lanes  16 lanes
=================================== =============== ======== ======== ========
one beam over one subcarrier        8/LANES         2        1        0.5
one beam over a subband             128/LANES       32       16       8
one subband, all beams              2,048/LANES     512      256      128
full buffer                         32,768/LANES    8,192    4,096    2,048
full buffer in time                                 7.41 us  3.70 us  1.85 us
hypotheses scored a cycle           LANES/2         2        4        8
=================================== =============== ======== ======== ========

A sounding symbol lasts 35.7 us (39,481 cycles), so every choice drains well
inside one symbol.

At eight lanes about 40,000 cells were expected from synthesis, and
placement, clock-tree and hold buffers were to bring that to about 50,000
placed cells. The block as built is smaller. Release 1.2 holds 40,647 placed
cells besides 4,802 taps (45,449 with them), of which 7,469 are flip-flops,
from 34,644 synthesized cells at eight lanes (see *Measured*).

=========================== ==============
Unit                        Cells
=========================== ==============
Panel transform             12,000
Correlation lanes           16,000
Averaging                   5,000
Codebook search             4,000
Repeaters and control       3,000
Total from synthesis        40,000
=========================== ==============

Cells were counted at the first synthesis, and ``LANES`` was set there to the
choice that came nearest 50,000 placed cells, which was eight. It stays 8,
and the block's size is the measured count, not 50,000.


Clock and port budgets
----------------------

The clock is nine times the 122.88 MHz fronthaul sample rate. The port budgets
are taken as fractions of the period and count from the mean clock arrival at the
registers, so insertion delay does not come out of them.

=========================================== =========================== ===========
Figure                                      Derivation                  Value
=========================================== =========================== ===========
clock frequency                             9 × 122.88 MHz              1,105.92 MHz
period                                      1 / 1,105.92 MHz            904.2 ps
register to register, setup                 904.2 − 27                  877.2 ps
chain and result, outside delay             35 % of 904.2               316 ps
chain and result, left inside               904.2 − 316 − 27            561.2 ps
reset, straps, scan in func, outside delay  55 % of 904.2               497 ps
reset, straps, scan in func, left inside    904.2 − 497 − 27            380.2 ps
SRAM read to capture register               877.2 − 240                 637.2 ps
every port in shift, left inside            50 % of 10 ns − 27          4,973 ps
=========================================== =========================== ===========

An input path's share includes the capturing register's setup time, and an
output path's share includes the launching register's clock-to-output delay.

The block alone is checked against 561.2 ps on each side, but two abutted copies
close only if the output path of one and the input path of the next fit into
877.2 ps together. Both ends are plain registers beside the pins, so you
should expect each side to stay well inside the 316 ps that its neighbour
assumes. The four-instance harness checks the sum in flat timing.

Minimum input and output delays are 0 ps, so hold at every port is met inside the
block. Port paths keep at least 6 ps of hold slack beyond the 8 ps uncertainty at
FF, because flat timing of abutted copies reads hold 4 to 6 ps worse than the
block alone (DR-10).


Area and outline
----------------

The die is 3.5 times as tall as it is wide, set by the uplink floorplan. The core
lies inside it with a margin of a few micrometres, which the figures below leave
out, and is sized so that cells and macros fill 54 % of it at the floorplan.

=============================== =============================== ==============
Item                            Derivation                      Value
=============================== =============================== ==============
beam buffer macros              4 × 33.25 um × 84 um            11,172 um²
correlation macros              3 × 16.72 um × 84 um            4,213 um²
all macros                                                      15,385 um²
cells, planned                                                  7,200 um²
cells and macros                                                22,585 um²
core at 54 %                    22,585 / 0.54                   41,825 um²
width                           √(41,825 / 3.5)                 109.3 um
height                          3.5 × 109.3                     382.6 um
planned core                    rounded up                      110 × 385 um
utilization of the planned core 22,585 / 42,350                 53.3 %
=============================== =============================== ==============

The first synthesis at eight lanes measured 5,272 um² of cells (35,730 cells),
well under the 7,200 um² planned. At 54 % the core is therefore smaller than
planned: 103.8 x 368.6 um inside a die of 105.9 x 370.8 um (run
``place-u87-repair``).

The floorplan script sized the die from the synthesized cell area by the same
arithmetic, trying widths on the site grid for the core that came nearest
54 %. Since RTL freeze the uplink floorplan holds that outline, so the script
now takes it as fixed (105.948 x 370.818 um) and reports the starting
utilization that results. The ingress and buffer bands below have fixed
coordinates, and the egress band takes the rest of the height.


Floorplan
---------

The core is cut into three bands from south to north, in the order of the data
flow.

======== ============ ==================================================================
Band     y (um)       Contents
======== ============ ==================================================================
Ingress  0 to 75      chain pins on both long edges, west and east repeater registers,
                      transform, configuration, reset registers, and the clock, reset,
                      scan and strap pins on the south edge
Buffer   80 to 255    the four beam buffer macros in two columns against the long edges,
                      and a central channel with the write fan-out, read capture, beam
                      select and lanes
Egress   260 to 385   result pins on both long edges, the result repeater registers
                      (y 262 to 298), the three correlation macros along the north edge,
                      and averaging, search and merger in the channels between them
======== ============ ==================================================================

Each macro is placed by rule, as below. Coordinates are the lower-left corners of
the placed macros, measured from the lower-left corner of the core.

=================== ============ ======== =========== ======== ========
Macro               Role         Band     Orientation x (um)   y (um)
=================== ============ ======== =========== ======== ========
fakeram7_256x256    panel 0      buffer   MY          0        80
fakeram7_256x256    panel 1      buffer   R0          76.75    80
fakeram7_256x256    panel 2      buffer   MY          0        171
fakeram7_256x256    panel 3      buffer   R0          76.75    171
fakeram_256x128     part 0       egress   MY          0        301
fakeram_256x128     part 1       egress   R0          46.72    301
fakeram_256x128     part 2       egress   R0          93.28    301
=================== ============ ======== =========== ======== ========

Unmirrored, each macro has all its signal pins on its west edge, on M4. The chain crosses the block
only in the ingress band, where no macro blocks M1 to M4, so its 528 bits reach
the repeater registers and the transform on short wires.

In the buffer band the macros are flush with the long edges, MY on the west side
and R0 on the east side, so that every pin edge faces the central channel. The
channel is 110 − 2 × 33.25 = 43.5 um wide and holds all of the 1,024-bit read
path, which never leaves it.

Three 84 um correlation macros cannot stand flush along the long edges of the
125 um egress band, because two of them stacked need 168 um (DR-12). They stand
in a row along the north edge instead. The west one is mirrored so that its pins
face the middle one across a 30 um channel, which thus serves two pin edges, and
the east channel (29.84 um) serves the east macro. The search gathers the three
128-bit parts over the middle macro on M5 to M7, which the macros leave free
because they obstruct M1 to M4 only.

The floorplan script places every macro by these rules, and the floorplan check
script holds the placed design to them in CI.


Pins
----

Each long edge carries 528 chain pins and 65 result pins, 593 in all. The pins
use the two horizontal layers M4 and M6, whose figures in the technology LEF and
the platform's track grid are these.

====== =========== ========== ============= ===================
Layer  Pitch       Min width  Min spacing   Track y (um)
====== =========== ========== ============= ===================
M4     48 nm       24 nm      24 nm         0.012 + 0.048 n
M6     64 nm       32 nm      32 nm         0.016 + 0.064 n
====== =========== ========== ============= ===================

Pins can only lie where no macro touches the long edge. That leaves the ingress
band for the chain and the 46 um between the buffer macros and the correlation
macros (y 255 to 301) for the result chain.

Even bits are placed on M4 and odd bits on M6. Each bus is spread evenly over its
part of the edge, and each pin takes the first free track of its layer at or
above its share. M6 pins step over the M6 supply straps.

=========== ====== ============ ============= ============= ======================
Bus         Pins   y (um)       Overall pitch Per layer     Per layer in tracks
=========== ====== ============ ============= ============= ======================
chain       528    1 to 74      0.138 um      0.277 um      5.8 on M4, 4.3 on M6
result      65     258 to 298   0.615 um      1.23 um       26 on M4, 19 on M6
=========== ====== ============ ============= ============= ======================

Bit i of an output is placed at the same y, on the same layer and with the same
shape as bit i of the matching input, so that copies abut with no routing
between them.

``clk`` is placed at the middle of the south edge (x = 55 um). ``rst_n``,
``inst_id``, ``scan_en``, ``scan_in`` and ``scan_out`` are placed on the south
edge on either side of it, on M5.


Clock tree
----------

The clock enters at the middle of the south edge. The farthest sinks, in the
north corners, are 55 + 385 = 440 um away. A plain tree would reach them in an
estimated 270 to 350 ps at SS, with no margin against the limit. A trunk of large
buffers therefore runs north up the central channel on M7 and M6 with a
non-default rule of double width and spacing, and taps at each band feed local
trees.

=============================== ========
Part of the tree at SS          Budget
=============================== ========
root, pin to trunk              20 ps
trunk                           150 ps
local trees and clock gates     150 ps
total                           320 ps
limit on insertion              350 ps
limit on skew                   80 ps
=============================== ========

The SRAMs' clock pins hang on the register tree. Left to itself the tree builder
puts them on a separate tree that runs well ahead of the registers, and the hold
repair on the read and write paths then costs many buffers. The registers on port
paths get leaf buffers of their own, because sign-off holds them within 30 ps of
the mean arrival.

Insertion and skew, including the macros' clock pins, are measured at SS, TT and
FF by the project's clock tree report, since sign-off's own figures count only
registers (DR-11). A trial tree on the first floorplan settles this budget before
RTL freeze.

The trial tree settled the budget differently from the plan. The tree builder,
with LVT buffers and clock wires priced as M5, reached the farthest sinks in
270 ps at SS without a trunk of its own, and each SRAM got a leaf buffer of its
own beside its clock pin, which kept the macros inside the register spread.
That tree was signed off in release 1.0: 276 ps insertion and 32 ps skew at SS
on the final layout. The trunk of the plan was built afterwards in a trial on the same
placement. It met every limit, but skew rose by 6 to 12 ps and FF hold fell
from 13.1 to 7.8 ps, so the signed-off tree was kept. Note that the kit's M6 and
M7 have no width of twice the minimum, so a trunk rule there must be stated as
0.16 um wide with 0.072 um spacing (``runs/clock-trunk.rst``).

The SRAMs are clocked ahead of the registers that drive them. Their inputs need
50 ps of hold, about 35 ps more at FF than a register's clock-to-output and a
short wire give, so a macro clocked with its registers needs a delay cell or
more on almost every input. After the tree is built, each SRAM gets a buffer
beside its clock pin, fed by a tap beside the tree cell nearest the pin. The
clock tree stage tries the tree nets within 120 um of the pin, and the four tap
sizes on the nearest ones, and keeps the one that puts the macro closest to
35 ps ahead of the mean arrival at its launching registers at FF, on the
placement's estimate. The advance costs the input paths setup slack, of which
they keep more than 170 ps at SS, and the read paths gain it. The routed wires
give less advance than the estimate, 17 to 23 ps at FF on the routed layout
of release 1.2 (7 to 27 ps in release 1.1), and the project's clock report
prints each SRAM's advance at every corner.

==================== ============= ============= =============
SRAM                 Advance, SS   Advance, TT   Advance, FF
==================== ============= ============= =============
beam buffer, panel 0 33.2 ps       23.7 ps       18.6 ps
beam buffer, panel 1 34.6 ps       23.3 ps       17.1 ps
beam buffer, panel 2 41.2 ps       26.8 ps       18.9 ps
beam buffer, panel 3 40.5 ps       26.7 ps       19.2 ps
averaging, part 0    42.8 ps       29.8 ps       22.7 ps
averaging, part 1    34.6 ps       25.4 ps       20.5 ps
averaging, part 2    41.9 ps       29.4 ps       22.7 ps
==================== ============= ============= =============

Insertion and skew with the macros counted stay within the limits. On the
same layout they are 280.0, 213.5 and 176.7 ps of insertion and 57.0, 39.5
and 30.2 ps of skew at SS, TT and FF, against 268.6, 206.4 and 172.1 ps and
53.6, 44.7 and 40.4 ps in release 1.1, before the gates of *Clock gating*. The SRAMs' lead stays
inside the block. No port path starts or ends at an SRAM, and the timing model
states as its clock latency the arrival of the register that the port budgets
count from (see *Timing plan*).

Clock gating
~~~~~~~~~~~~

Most flip-flops outside the repeaters hold their data for most of the
workload. A drain runs about 4,178 of every 39,481 cycles, and a copy's own
beat comes once in 36 cycles, but a register on ``clk`` burns its clock-pin
power in every cycle. Release 1.1 gates seven banks, in the transform and in
the correlation sums, averaging capture and select. Release 1.2 puts ten more
gates of the ``clock_gate`` wrapper in front of the register groups below.
Each gate's test enable is ``scan_en``, as for the first seven, so every gate
is open in scan shift. The registers behind the new gates stay on the scan
chains.

A gate's enable covers every cycle in which its registers could take a new
value. Two kinds of enable are used:

* Registers that release 1.1 already loads under an enable get a gate with
  that enable, or with a wider one while the register keeps its own
  condition. The register then takes exactly the values it did, cycle by
  cycle and from any state.
* Pipeline registers that release 1.1 loads in every cycle from registers
  that change only when valid data moves get a gate that opens in every
  cycle in which one of their inputs took a new value in the cycle before.
  Those cycles are marked by valid bits that the pipeline already carries.
  These gates are also open while ``reset`` is high and for six cycles after
  it, because data in flight when a reset starts still reaches them while the
  reset has already cleared the valid bits that mark it. Six cycles cover the
  deepest of these pipelines, the search. From then on each of these
  registers holds exactly what it would hold on ``clk``, through later resets
  of any length.

=================== ================= ===== ========================================== =====
Gate                Unit              Flops Enable                                     Kind
=================== ================= ===== ========================================== =====
``u_stream_gate``   correlation array 1,115 ``sample_valid | input_valid |             valid
                                            lane_valid[0] | reset_recent``
``u_accumulator``   correlation array 336   ``lane_valid[1] & !lane_last[1]``          own
``_gate``
``u_drain_gate``    correlation array 44    ``reset | sample_valid &                   own
                                            sample_drain_start``
``u_update_gate``   averaging         768   ``sum_valid | capture_valid |              valid
                                            delay_valid[0] | delay_valid[1] |
                                            tag_changed | reset_recent``
``u_search_gate``   codebook search   401   ``load | running | stage_valid[1..4] |     valid
                                            reset_recent``
``u_queue_gate``    result merger     124   ``place | accept``                         own
``u_tally_gate``    fill control      128   ``reset | tally_valid``                    own
``u_waiting_gate``  drain sequencer   44    ``close_accept | snapshot_valid``          own
``u_context_gate``  drain sequencer   44    ``reset | launch``                         own
``u_sample_gate``   beam buffer       64    ``select_valid``                           own
=================== ================= ===== ========================================== =====

The groups behind each gate are these:

* ``u_stream_gate``: the registered stream (``input_samples`` and its five
  tags) and both stages of all eight lanes (``low_product``, ``high_product``,
  ``first_sum``, ``second_sum``). The stream's samples are new one cycle
  after ``sample_valid``, and its tags one cycle later still, because they
  follow the read index and not the read, so the enable takes
  ``sample_valid`` and ``input_valid``. The lanes' products follow
  ``input_samples`` and their sums follow the products, which ``input_valid``
  and ``lane_valid[0]`` mark.
* ``u_accumulator_gate``: the sixteen 21-bit accumulators, with release
  1.1's own enable.
* ``u_drain_gate``: the array's copy of the drain context (exponent, restart,
  occasion, complete and overrun flags).
* ``u_update_gate``: ``step`` and ``adjusted``. ``step`` follows the beam's
  sums (new when ``sum_valid`` is high), the stored R (new one cycle after
  ``capture_valid``, when ``delay_valid[0]`` is high) and the exponent tag
  (new one cycle after the tag loads, when ``lane_valid[0] & lane_last[0]``).
  ``adjusted`` follows R and ``step``, one cycle later again.
  ``tag_changed`` is ``lane_valid[0] & lane_last[0] | lane_valid[1] &
  lane_last[1]``, which the array passes in with ``reset_recent``, the reset
  or any of its last six cycles.
* ``u_search_gate``: the rotation selects, the four pair and power sums, the
  four scores, the lower, upper and candidate picks, the stage tags, the held
  beam and the running best. The group counter steps while ``running`` is
  high, and each stage follows the one before by a cycle, which
  ``stage_valid[1]`` to ``stage_valid[4]`` mark. The held beam and the
  running best keep their own conditions inside the gate.
* ``u_queue_gate``: both queue entries, each with its own condition inside.
* ``u_tally_gate``: the per-subband beat counts and overrun bits.
* ``u_waiting_gate``: the waiting occasion's number, k, restart and its
  complete and overrun flags, each with its own condition inside.
* ``u_context_gate``: the drain sequencer's context of the running drain.
* ``u_sample_gate``: the 64-bit samples beside the beam buffer.

With the new gates and the six bits of reset history, 6,104 of the 7,469
flip-flops are gated (82 %, against 41 % of 7,463 in release 1.1). These stay
on ``clk``:

=================================== ===== ======== =====================================
Registers                           Flops Power    Reason
=================================== ===== ======== =====================================
chain repeater, west and east       1,056 2.47 mW  the outputs count in every cycle
result merger ``result_west`` and   130   0.26 mW  the outputs count in every cycle
``result_out``
control groups of 1 to 16           179   0.35 mW  70 groups with nearly as many
flip-flops (valid bits, counters,                  enables, none above 0.03 mW, and
tags, settings, reset and strap                    each gate adds a subtree for the
registers)                                         tree to balance
=================================== ===== ======== =====================================

Powers are those of the power census of release 1.1 (``runs/power-census-1.1.rst``),
with each group's share of the clock tree. The census finds every group
loading in fewer than half of the workload's cycles, the repeaters in 21 %
(chain) and 2 % (result), and every group behind a new gate in under 10 %.
The SRAMs' clock pins stay ungated, because sign-off counts each macro at no
less than 3.0 or 1.5 mW for the IR drop in any case, and a gate would undo
their clock advance.

The groups behind the new gates draw 6.16 mW in release 1.1, 4.23 mW in their
flip-flops and 1.93 mW as their share of the tree, almost all of it while
their data is unchanged. A gated flip-flop of release 1.1 draws about 0.07 uW
against 1.44 uW on ``clk``, so the new gates should take the block from
33.00 mW to about 28 mW at the workload (an estimate, since the tree above
the gates keeps toggling), against the 31.5 mW that release 1.2 must reach.

Each gate is a standard cell that the placer puts among its registers. Its
clock pin is a sink of the main tree, and the tree builder builds a subtree
from its output and balances it against the other sinks. The gated groups lie
where their units lie: the sample register, stream and lanes in the buffer
band's central channel, the accumulators, averaging and search around the
correlation macros in the egress band, the merger beside its result pins,
and the fill and drain control in the ingress band. The limits on insertion
(350 ps) and skew (80 ps) hold across gated and free subtrees, with the macros
counted, at SS, TT and FF, and the clock report prints them as before.

An SRAM's clock tap is taken only from the ungated tree, because a tap behind
a gate would clock the macro only while that gate is open and would add the
gate's delay to its clock. The clock tree stage walks the tree from ``clk``
through buffers alone when it looks for nets near a macro, and the clock
report fails when a clock gate lies on any macro's clock path.

The enables hold for the eight lanes that are built. At four lanes the
products change on a second cycle without new samples, and the stream's
enable would need that cycle as well.

An enable must reach its gate before the clock edge there. The gate's clock
arrives one subtree earlier than the leaves that launch the enable, about 60
to 100 ps at SS, or about 120 ps with the 5 % derates on both clocks. Every
enable is an OR of register outputs and of the reset tree, at most four
levels of logic, so the check at SS leaves about 500 ps:

======================================== ========
Clock-gating setup at SS                 Estimate
======================================== ========
period less uncertainty                  877 ps
gate's clock ahead of the launch         120 ps
clock to output and four levels          140 ps
reset tree beyond a leaf                 60 ps
gate's setup                             30 ps
slack                                    527 ps
======================================== ========

Sign-off times each gate's enable against its clock pin as a setup and hold
check in both modes.

On the routed layout of release 1.2 the ten new gates are open in 0.01 to
8.4 % of the workload's cycles, and their groups draw 0.68 mW where they drew
6.15 mW in release 1.1. The block draws 27.65 mW at the workload against
33.00 mW, with 2.80 mW of sequential and 1.67 mW of clock power
(``runs/clock-gating.rst``).

The gated RTL must behave as release 1.1's at every port and in every cycle,
and the project proves it against the frozen RTL (``8412c9f``) register by
register, with the gates read as enables. Registers with their own kind of
enable are compared from any state. A valid-marked register differs from its
frozen partner in a state that the design never reaches, such as new inputs
with the valid bits clear, so these registers are compared in every cycle
after the first reset, as a sequential proof.

The static IR drop is computed from the workload's average power. During a
drain the gated groups clock in almost every cycle, as every flip-flop did in
release 1.1, so the drop during a drain is at most release 1.1's (0.77 % on
VDD and 0.73 % on VSS against the block's 1 %), while the macros, which draw
most of the current, are counted at their full power in either case.


Power grid
----------

Signal and grid layers are M1 to M7. The chip's M8 and M9 land on the block's M7
straps, which are its supply pins.

====== ================================================================
Layer  Use
====== ================================================================
M1, M2 rails along the cell rows
M5     vertical straps, which also cross each macro's M4 supply pins
M6     horizontal straps, with the M6 pins placed between them
M7     vertical straps, the block's supply pins
====== ================================================================

Static IR drop must stay within 3 % per rail, 21 mV of the 0.7 V typical supply.
The IR-drop run feeds the grid at the points where the chip's M8 crosses the M7
straps. The M8 pitch is the chip's, and the sign-off configuration states the
one assumed until the chip integrator confirms it.

The block's drop and the chip's drop add, so the 3 % is shared out. The block
takes 1 % as its own bound, from its M7 pins to every cell and macro supply
pin, and a goal of the sign-off configuration holds it to that. The other 2 %
is left to the chip's M8, M9 and bumps.

Sign-off counts each macro's Liberty power at the workload plus the
``power.macro_mw`` setting of the project's configuration. That setting is chosen
so that each 256x256 macro counts at least 3.0 mW and each 256x128 macro at least
1.5 mW, and the macro power check reads sign-off's instance power and fails when a
macro is below its figure (DR-9). The macros alone thus draw at least 16.5 mW,
about 24 mA at 0.7 V.


Timing plan
-----------

Every path in ``func`` runs from one register to the next inside one clock, with
no timing exception.

================ ============================= =========== ==================================
Check            Corner                        Uncertainty Derates
================ ============================= =========== ==================================
setup            SS (0.63 V, 100 C)            27 ps       5 % early and late on cells and
                                                           nets, 10 % on the SRAMs
hold             SS and FF                     8 ps        as for setup
================ ============================= =========== ==================================

The SRAMs have a typical view only, so their cells carry the 10 % derate. The
read path then starts from 240 ps clock-to-output instead of 218 ps, and its data
is captured beside the macro pins after the beam select.

The SRAM inputs need 50 ps of hold at every corner, 55 ps with the derate. The
seven macros have 1,478 inputs between them (266 on each 256x256 macro, 138 on
each 256x128 macro), so hold buffering at their pins can reach several thousand
cells. Release 1.0 carried about 1,900 hold buffers at and ahead of these
pins, and release 1.1, which clocks the macros ahead of their registers (see
*Clock tree*), carries 266.

SLVT cells may be at most 32 % of all cells, and LVT is unrestricted. Flip-flops
and clock buffers are LVT.

Setup is repaired at the clock tree and at global route with a margin of
12 ps at SS, which the routed wires and sign-off's extraction both keep, so
that sign-off reads at least 30 ps on the final layout. The ECO repairs setup
only where it misses. Its leakage recovery returns SLVT cells to LVT where
every path through the cell keeps the worst setup slack from before the step
plus 3 ps, the most that the router was seen to read setup better than
sign-off at an endpoint, so the recovery never sets the worst path.

Hold is repaired with the kit's LVT delay cells ``HB1xp67`` to ``HB4xp67``
alone. They give about half as much delay again for their area as a buffer,
and plain buffers are barred while hold is repaired. The clock tree, global
route and ECO steps each repair hold before and after setup. Each step aims at
a margin that covers what hold slack at FF loses from that step until the
next repair, and the last until sign-off. The losses are measured on the
endpoints within 15 ps of a miss, and the project's hold drift report renews
them on every sign-off.

Port paths count from the register nearest the mean clock arrival at FF, as
sign-off picks it with that corner alone. The router's extraction reads the
input pins' nets slower than sign-off's, by up to 5.7 ps of hold at FF on the
first layout that was compared port by port, so the repairs start the input
budgets 6 ps earlier. The hold drift report checks on every sign-off that the
router reads no port more than 1 ps above sign-off. Outputs are aimed 17 ps
beyond the other endpoints, because the four-copy strip captures them at that
register's late arrival with no shared clock path, and the router credits up
to about 10 ps of shared path (see *Kumquat-BSEL integration notes*, section
Hold budget at the abutment).

============== ==================================== ====== ======
Step           Loss measured                        Margin Inputs
============== ==================================== ====== ======
clock tree     3.1 ps to global route, 90th         3 ps   19 ps
               percentile
global route   0.2 ps to the routed wires, 90th     1 ps   14 ps
               percentile
ECO            2.1 ps to sign-off at the 90th       3 ps   14 ps
               percentile, 4.4 ps at worst
hold trim      4.4 ps to sign-off at worst          5 ps   14 ps
============== ==================================== ====== ======

The clock tree and global route repairs pad ends that meet hold narrowly, and
their estimates differ from the routed wires, so the ECO starts with more hold
buffers than the routed layout needs. It first takes them out one at a time,
the one with the most slack first, and puts each back where a path through it
would fall below the trim margin at either corner, or where setup would get
worse. It then repairs only the ends that miss their margin.

In ``shift`` the clock is 10 ns (100 MHz) and every port has half the period
outside the block. ``scan_en`` is held low by case analysis in ``func``. In
``shift`` it is timed as an input with that budget, so its paths to the scan
multiplexers and clock gates and the capture cycles are timed at the shift
clock. Each ``scan_out`` is driven from a register at the end of its chain,
so it is timed in one shift cycle, as every other output, with no exception.
Release 1.5 drove it from the chain's last flip-flop through the ``scan_en``
gate, a path from one port to another that half the period at both ends left
no time for. The gate was the cause, and the scan output ECO put the register
behind it (see *Kumquat-BSEL integration notes*, section Scan).


Scan
----

The 7,469 flip-flops are scanned in 16 chains of 466 or 467, and each chain
ends in the register that drives its ``scan_out``, so one load takes 468 shift
cycles (4.68 us). The kit's scan flip-flop has only an
inverted output, so every flop in a chain inverts and a chain inverts as often as
it is long. The hand-off states each chain's order and inversion. Chains are
stitched by location after the first global placement, and stitched again
along the clock tree once it is built, so that consecutive flip-flops share a
leaf or hang on sibling leaves and the hold repair needs almost no buffer on a
scan input. The second stitch walks the tree depth first, prefers a next leaf
clocked no later, cuts the walk into chains of 466 or 467 flip-flops, and keeps
the reset and strap registers off the chain ends. Each database is checked
against its own order: ``3_place_scan_chains.def`` for the placement and
``scan_chains.def`` from the clock tree on, and ``8_scan_out_scan_chains.def``,
which adds the registers, for the ECO's database, which the hand-off carries. A shift
simulation through every chain checks the stitching.


Verification figures
--------------------

The workload run of the testbench sends occasions in consecutive symbols at the
fronthaul rate, one beat every nine cycles with the four copies' beats
interleaved. It prints three figures for one occasion of one copy.

======================= ========================================== =================
Figure                  Meaning                                    Bound
======================= ========================================== =================
``drain_cycles``        from the occasion's ``last`` beat to its   39,481 cycles,
                        sixteenth report on ``result_out``         one 35.7 us symbol
``report_span_cycles``  from its first report to its sixteenth     see below
``lanes``               ``LANES``
======================= ========================================== =================

The drain rate is bounded as ``report_span_cycles · lanes / 30,720 ≤ 1.0125``. At
the nominal rate the span is 15 subbands of 2,048/LANES cycles, or 30,720/LANES,
which gives 1.0. The bound 1.0125 lets a full drain at eight lanes take up to
4,147 cycles (3.750 us), which is still the required 3.7 us to its last digit
(DR-13).

Note that the margin at eight lanes is small. The bound allows a span of 3,888
cycles, 48 more than nominal. In the workload the next occasion starts about 2,600
cycles after ``last``, and each of its beats then costs the drain one cycle, one
every 36 cycles, which uses about 42 of those 48.


Sign-off and hand-off
---------------------

There is one sign-off level, ``kumquat_bsel``, signed off flat. The four-instance
harness is no sign-off level. It is built from the hand-off views alone to check
abutment and to time the models against flat timing, and the model-agreement
script requires them to match within 10 ps on every interface path.

=========================== ===========================================================
View                        Contents
=========================== ===========================================================
LEF abstract                outline, pins, obstructions and M7 supply pins
Liberty at SS, TT and FF    from the routed and extracted database, with port clock
                            latencies
GDS                         the block's layout
netlist                     the final netlist
SPEF                        extracted parasitics
SDC                         ``func`` and ``shift``
pin order                   every pin with its edge, layer and offset
scan chains                 each chain's order and inversion
=========================== ===========================================================

Each corner's Liberty view is written with only that corner loaded, from an SDC
without ``set_driving_cell`` on ``clk``. The timer otherwise counts the clock
driver into every arc, about 25 ps on ASAP7, and a view written with several
corners loaded takes the slow clock-to-output.


Measured
--------

=================================== ============================== =====================
Figure                              Value                          Run
=================================== ============================== =====================
synthesized cells, RTL ``8412c9f``  35,730 (7,463 flip-flops)      place-u87-repair
synthesized cells, RTL ``4a3bdac``  34,644 (7,469 flip-flops)      gating-signoff
placed cells, placement             38,967 besides 4,802 taps      make ci-flow
placed cells, release 1.0           46,199 besides 4,802 taps      release-1.0
placed cells, release 1.1           42,145 besides 4,802 taps      signoff-hold-causes
placed cells, release 1.2           40,647 besides 4,802 taps      gating-signoff
hold buffers, release 1.0 to 1.2    7,159, 2,777 and 2,402         hold census
power at the workload, 1.0 to 1.2   33.27, 33.00 and 27.65 mW      sign-off power
``LANES`` from trial synthesis      8                              place-u87-repair
placed WNS at SS                    +48.4 ps, ideal clocks         make ci-flow
=================================== ============================== =====================

The routed layout of release 1.2 holds 40,647 placed cells at eight lanes, as
sign-off counts them (tie cells in, taps out), and 45,449 with the taps. The
gated RTL has 1,086 fewer synthesized cells than the frozen one, because
the gates took over the load conditions that multiplexers held before, and
the layout 375 fewer hold buffers. These counts replace the planned 50,000
as the block's size.

Sixteen lanes would add about 9,500 synthesized cells by the unit counts of
the first synthesis (eight more lanes at 889 cells each and a second search
at 2,369), and four lanes would remove about 4,700 (four lanes and half of the
search). Only eight lanes were built, because the correlation array's
interface carries one beam a cycle, so these two counts are estimates.


RTL freeze
----------

The RTL was frozen at commit ``8412c9f``. The trial clock tree had settled
its budget on that RTL (270 ps insertion and 19 ps skew at SS), the first
routed layout met setup and hold in both modes, and the testbench covers all
of its lines and branches, so coverage runs in CI with the other function
checks. From then on a change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, and its run record names that reason.

The RTL changed once since, at commit ``4a3bdac``, for release 1.2. Its
reason is sign-off's power report of release 1.1, in which 4.2 mW went to
flip-flops that reload unchanged data (``runs/power-census-1.1.rst``), and
the change adds the clock gates of *Clock gating* and nothing else
(``runs/clock-gating.rst``). The bench, the model and every port's cycle
timing are unchanged, and the gated RTL is proved equal to ``8412c9f``
register by register. ``4a3bdac`` is the frozen RTL from release 1.2 on.
