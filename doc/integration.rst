Kumquat-BSEL integration notes
==============================

These notes tell you how to place four copies of ``kumquat_bsel`` in the
uplink strip from the hand-off views alone. What the ports carry, cycle by
cycle, is in *Kumquat-BSEL interface*.

Views
-----

The hand-off views are written from the database of the scan output ECO,
``8_scan_out.odb``, which ``make`` builds on release 1.5's final database, and
they are judged by the ECO's sign-off configuration,
``signoff/kumquat_bsel_eco.toml``. ``make signoff`` writes them into
``build/views``. Release 1.5's own database keeps its sign-off but is not
handed off.

================================= =================================================
File                              Contents
================================= =================================================
``kumquat_bsel.lef``              abstract, 105.948 x 370.818 um, class BLOCK
``kumquat_bsel_SS.lib``           timing model at SS (0.63 V, 100 C)
``kumquat_bsel_TT.lib``           timing model at TT
``kumquat_bsel_FF.lib``           timing model at FF (0.77 V)
``kumquat_bsel_shift_SS.lib``     timing model of the scan shift mode at SS, and
                                  likewise at TT and FF
``kumquat_bsel.v``                netlist, without fill and tap cells
``kumquat_bsel.spef``             extracted parasitics of the final layout
``kumquat_bsel_func.sdc``         constraints of the functional mode
``kumquat_bsel_shift.sdc``        constraints of the scan shift mode
``kumquat_bsel_pins.tsv``         pin order: edge, layer and offset of every pin
``kumquat_bsel.gds``              layout
``kumquat_bsel_scan_chains.def``  scan definition, each chain's elements in order
``kumquat_bsel_manifest.tsv``     size and SHA-256 of every other file
================================= =================================================

The manifest's header names the commit, the SHA-256 of the final database and
the SHA-256 of the DEF and GDS that the sign-off run judged. ``make views``
reads the report of the last sign-off run, which ``make signoff`` makes first,
and fails unless the final DEF and GDS are the ones in that report, the DEF
written from the database equals the judged DEF, and the GDS view is the
judged GDS. Check the files you received against the manifest with
``sha256sum``.

Each Liberty model was written with only its own corner loaded, from
constraints without a driving cell on ``clk``, and includes the clock latency
of the port registers. The models and ``kumquat_bsel.spef`` use the
parasitics that sign-off extracts from the final layout. The ``func`` models
time the functional mode and the ``shift`` models the test network (see
*Scan*). Its clock tree paths state the reference arrival of
*Reference arrival*. Paths through the SRAMs rest on the SRAMs' typical
views, so the models are estimates there.

Placing four copies
-------------------

Place the copies unrotated (R0) in one row at x = N x 105.948 um for copy N
from 0 (west) to 3 (east), all at the same y. Tie ``inst_id`` of copy N to N.
Each ``chain_out`` and ``result_out`` pin then lands exactly on the matching
``chain_in`` and ``result_in`` pin of the copy to its east, on the same layer
and with the same shape, so no routing is needed between copies. Feed copy 0's
inputs from the fronthaul block and take copy 3's outputs to the weight solver.

The chain pins lie between y = 2.1 and 75.1 um and the result pins between
256 and 286 um, alternating on M4 and M6. ``clk`` is on M5 at x = 53.004 um of
the south edge, beside ``rst_n``, ``inst_id``, ``scan_en``, ``scan_in`` and
``scan_out``.

Clock and timing
----------------

Route ``clk`` to the four copies with equal arrival, and balance the clock of
the blocks that trade data with copy 0 and copy 3 to the arrival that the
timing model states (see below). The four-copy harness and the strip take the
chip's clock as ideal at the four ``clk`` pins, so any skew between copies, or
between a copy and its neighbour's registers, comes out of the hold and setup
budgets below, one for one. The chip's clock tree above the ``clk`` pins,
with its own variation, is the chip's to time: what the block guarantees is
the hold slack of the table at the end of this section, at least 6 ps beyond
the 8 ps uncertainty at every port, and the chip spends it. The clock reaches
the last register of a copy 174 ps (FF) and 276 ps (SS) after the ``clk``
pin. The SRAMs are clocked 17 to 43 ps ahead of the registers that drive
them, because their inputs need 50 ps of hold. That lead stays inside the
copy, since no port path starts or ends at an SRAM.

Time the strip, and any top that holds the block's timing models, with one
corner loaded a session. With several corners loaded the fast view takes the
slow clock-to-output and hides hold misses.

Reference arrival
~~~~~~~~~~~~~~~~~

Every port budget of the block counts from one register inside the copy, the
one whose clock arrival is nearest the mean of all register arrivals at the
corner being timed. Its early and late arrival, E and L, are its arrival with
the 0.95 and the 1.05 derates on the clock path from the ``clk`` pin, each
with its own propagated transitions. The timing model of each corner states
them as the minimum and maximum clock tree path of ``clk``, at zero input
slew; the model's arcs are tables indexed by the transition at ``clk``, so a
slower chip clock moves them as the tables say. On the scan output ECO's layout they
are:

====== ======== ======== ===================================================
Corner E (ps)   L (ps)   Register
====== ======== ======== ===================================================
SS     228.32   265.88   ``u_chain.chain_out[11]``
TT     176.14   205.87   ``u_transform.beam_imag[14][19]``
FF     147.40   171.45   ``u_correlation.u_search.lower_score[17]``
====== ======== ======== ===================================================

L - E is 37.6 ps at SS and 24.1 ps at FF, about 15 % of the arrival and so
wider than the 10 % that the derates alone give. The cells' Liberty gives
every input pin a capacitance range, about 17 % wide on the clock buffers,
and the early arrival loads each clock net with its low end and the late one
with its high end. Without derates that alone spread release 1.4's reference
register at FF by 7.3 ps. Sign-off, the harness and the strip all time the clock this way, so
it is inside their figures.

The values carry the derates already, so don't derate them again. Balance the
neighbours' clock to this arrival, not to the ``clk`` pin. The budgets hold
when a neighbour that launches into a copy's inputs sees its clock edge no
earlier than E, and a neighbour that captures a copy's outputs sees it no
later than L, each with the chip's own derates on its own cells and clock
tree. The model's delay arcs carry no derate, so a top that applies its
derates to the model counts them once.

``rst_n``, ``inst_id`` and ``scan_in`` change no earlier than E and arrive
within 497 ps of L at the latest in ``func``, and within 5,000 ps in
``shift``.

Hold budget at the abutment
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An input may change as early as E. An output's capturing register is clocked
no later than L, and the block's sign-off checks an output against E while the
strip checks it against L. The hold budget of a port is 0 ps in both
directions. The uncertainty, the derates and the clock arrivals are counted
as follows.

=========================== ===================================================
Term                        Where it is counted
=========================== ===================================================
8 ps hold uncertainty       once in each check: at each input and each output
                            in the block's sign-off, and once on each path of
                            the harness and the strip
0.95 and 1.05 derates       on every cell and wire of a copy in sign-off and
                            in the harness; in the model, in its check arcs
                            and in E and L, not in its delay arcs, so a top
                            that derates cells counts them once
launch of an input          at E, in sign-off and at copy 0 of the strip
capture of an output        at E in sign-off, and at L at copy 3 of the strip,
                            where the capturing register shares no clock path
                            with the launching one, so the strip reads an
                            output L - E (24.3 ps at FF) worse than sign-off
shared clock path           credited only inside one copy, never across a seam
                            or a port
=========================== ===================================================

The harness refers its port budgets to the mean clock arrival at the block's
registers, which it can see, and the strip to E and L, which is all that a
model has. The model agreement check times the harness's seams again with
the models in place of the copies and fails where a seam differs from flat
timing by more than 10 ps.

A path from ``chain_out`` of copy N to ``chain_in`` of copy N + 1 is timed
flat by the harness and through the model's arcs by the strip. With equal
clock arrival at the two ``clk`` pins its hold slack is about the output's
slack in sign-off plus the input's slack in sign-off plus 8 ps, because the
seam counts the uncertainty once where the two ports count it twice. The sum
is not exact: sign-off times each port with the constraints' driving cell and
load, and the seam with the neighbour's own pin. On release 1.5's layout the
sum gives 67.2 ps at FF and the harness reads 62.6 ps, about 5 ps less, from
those port conditions. What a copy's outputs guarantee is therefore more
than what the next copy's inputs assume, in either mode and at every corner,
by the seam's figure. In ``shift`` the hold checks of paths that registers launch are those of
``func``, because hold does not depend on the period. The paths that
``scan_en`` launches (to the scan multiplexers, the clock gates' test enables
and the ``scan_out`` registers) and those from ``scan_in`` are constant in
``func`` and are timed at the shift budgets of *Scan* alone. The ``shift``
models give their arcs. ``scan_out`` is timed from its registers in both
modes.

The block keeps these margins at FF, in ps of slack beyond the uncertainty:

============================ ====== ===== ====================================
Path                         Target Kept  How
============================ ====== ===== ====================================
input port, sign-off         6      13.4  the ECO repairs the inputs to 14 ps
                                          and the hold trim keeps 14 ps, both
                                          on sign-off's extraction
output port, sign-off        6      45.8  the ECO repairs the outputs to 20 ps
                                          (its 3 ps margin plus 17 ps) and the
                                          hold trim keeps 17 ps
output port, strip           6      22.0  as for sign-off, less L - E
input port of copy 0, strip  6      13.8  as for sign-off
abutted seam, harness        6      62.6  both sides plus 8 ps, less the port
                                          conditions
``scan_en``, strip, shift    0      20.8  the repairs time ``scan_en`` with
                                          the other inputs
``scan_out``, sign-off       0      52.9  from its register, in both modes
``scan_out``, strip          0      29.1  as for sign-off, less L - E, in both
                                          modes
============================ ====== ===== ====================================

At SS every port of the strip keeps more than 40 ps, in both modes. The strip and the
harness are run on every sign-off (see *Building the strip*).

Power
-----

The block's supply pins are vertical M7 straps, 0.544 um wide, VDD and VSS
alternating at 10.8 um for each net, from 1.071 um above the south edge to
1.071 um below the north edge. No supply metal comes closer than 1.071 um to
the west or east edge, so abutted copies can't short. Your M8 must cross the
straps and drop vias onto them.

The IR-drop run of the block feeds each rail where an M8 pair every 15 um
crosses its straps, 240 points a rail, and reads 0.77 % on VDD and 0.72 % on
VSS at 27.6 mW (TT, workload). Drops of the chip and the block add. Of the 3 %
per rail, the block takes 1 % for itself, which leaves 2 % for your M8, M9 and
bumps. If your M8 pitch differs from 15 um, the block's figure must be run
again with your feed points.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, shifted at
100 MHz with ``scan_en`` high. Each chain holds 466 or 467 scan flip-flops and
ends in a register that drives ``scan_out[i]``, so it is 467 or 468 elements
long. Each scan flip-flop has an inverting output, and the register does not
invert, so a bit shifted in at ``scan_in[i]`` comes out inverted when the
chain holds an odd number of scan flip-flops:

============================ ============= ========== ==========
Chains                       Scan flops    Length     Inverts
============================ ============= ========== ==========
3, 10, 11                    466           467        no
every other chain            467           468        yes
============================ ============= ========== ==========

The scan definition (``kumquat_bsel_scan_chains.def``) gives each chain's
order, the register last with its D and Q pins. A captured value comes out
inverted once for each scan flip-flop that follows it on the chain. The register loads 0
in every cycle with ``scan_en`` low, so ``scan_out`` is low in functional mode
and in the first unload cycle after a capture.

``scan_en`` drives the scan multiplexer of every scan flip-flop (7,469
loads), the test enable of the 17 clock gates and the 16 gates in front of the
``scan_out`` registers. In ``shift`` it is timed as an input
with the budget of every other input, so the block supports a protocol that
captures at the shift clock, with ``clk`` running at 100 MHz through every
change of ``scan_en``:

=========================== ================================================
Signal                      Budget in ``shift``, from the reference arrival
=========================== ================================================
``scan_en``, ``scan_in``,   changes no earlier than E and arrives no later
``rst_n``                   than 5,000 ps after L, in every cycle
``scan_out``                valid from 5,000 ps before the next edge, as
                            seen by a register clocked no later than L
=========================== ================================================

A shift cycle, a capture cycle with ``scan_en`` low, and the change between
them are all timed at the 10 ns period. The capture cycle's functional paths
are therefore timed at the shift clock too. At-speed capture at 904.2 ps is
not a mode of the block.

``scan_out`` is timed in one shift cycle from its register, with no
exception, and nothing reaches it from an input without a register between.
A top needs no exception for the test network. The block's sign-off checks
``scan_out`` against E, as every output, and the strip checks it against L in
both modes (see the margins table in *Hold budget at the abutment*).

Reset in ``shift`` is timed like any other input, and the reset that ends a
shift follows *Kumquat-BSEL interface* (section Scan).

Use the ``shift`` models (``kumquat_bsel_shift_SS.lib`` and so on) to time
the test network and the ``func`` models for everything else. The ``func``
models hold ``scan_en`` at 0, so they have no arc to ``scan_en`` or from
``scan_in``. Their ``scan_out`` arcs start at ``clk``, at the 497 ps budget
of ``func``.

Reset
-----

``rst_n`` is synchronous and active low, registered twice inside each copy,
and may come from the chip reset tree with 497 ps of input delay. A copy in
reset keeps passing both chains, so one copy can be reset while the others
run.

Building the strip
------------------

``make strip`` builds the four copies as one abutted strip in ``build/strip``
from the hand-off views, checks it, and fails if any check fails. It reads the
views from ``build/views``, or from the folder that you give as
``VIEWS_DIR``. Of the PDK it reads only the technology LEF, the KLayout layer
map and the cell Liberty files of each corner. It reads no DEF, database or
netlist of the block, so it sees what you will see.

The strip's netlist, ``kumquat_strip``, is written from the pin order. Copy N
is ``u_copyN`` with ``inst_id`` tied to N. The scan chains are not joined
between copies, so each copy keeps its own sixteen chains.

===================== ===== ===================================================
Strip port            Width Connection
===================== ===== ===================================================
clk, rst_n, scan_en   1     all four copies
chain_in              528   copy 0
result_in             65    copy 0
chain_out             528   copy 3
result_out            65    copy 3
scan_in, scan_out     64    bits 16N+15 to 16N go to copy N
===================== ===== ===================================================

The router reads the technology LEF and the abstract, sets a die of four block
widths by one block height (423.792 x 370.818 um), places the copies fixed and
unrotated at x = N x 105.948 um, y = 0, joins their supply pins, puts each strip
port on the copy pins that it reaches and writes ``kumquat_strip.def``. The
block's GDS is then placed four times at the same offsets in
``kumquat_strip.gds``, under the top cell ``kumquat_strip``.

Each check prints PASS or FAIL lines, and a check that can't read its input
fails.

================ ==============================================================
Check            Passes when
================ ==============================================================
placement        the die is exactly four blocks wide, and every copy is fixed,
                 R0, at its offset, on the manufacturing grid, inside the die
                 and clear of the others
seam pins        every ``chain_out`` and ``result_out`` pin of copy N meets the
                 matching input pin of copy N + 1 at the seam, on the same
                 layer, with the same y extent and width
seam clearance   nothing else of either copy (signal or supply pin, or
                 obstruction) reaches the seam, except obstruction that meets
                 it within a matched pin on the same layer
pin order        every signal pin agrees between the pin order and the abstract
                 in direction, edge, layer and offset, and neither lists a pin
                 that the other lacks
gds outline      the bounding box of the block's GDS cell and its DIEAREA
                 shape (layer 235/0) equal the abstract's size
gds pins, labels every pin shape of the abstract is drawn on its layer's pin
                 datatype (251) with a label of the pin's name on it (datatype
                 2), and no other pin shape or label exists
gds edges        the only drawn metal at the block's west and east edges is the
                 metal of the chain and result pins
gds              the strip GDS holds the block four times, R0, at its offsets
timing           every interface path is constrained at SS, TT and FF in both
                 modes, starts in the expected copy and has no negative
                 slack, and every seam, chain and result port path keeps
                 6 ps of hold slack at FF in ``func``
================ ==============================================================

Layer numbers are taken from the PDK's KLayout technology when the check runs.
Note that the block's GDS holds its pins on datatype 251, as that layer map
says, and nothing on datatype 16.

``make strip-cases`` runs the checks on six deliberate faults, and fails if
any of them passes: ``chain_out[0]`` moved one M4 track, a VDD strap drawn to
the east edge, copy 1 placed one site east, a block outline one site
wider, the chain inputs' minimum delay moved 17 ps earlier, which leaves
their hold at FF positive but under the 6 ps bar, and an arc from ``scan_en``
to ``scan_out[5]`` added to the shift model. The faults are made from the views when the target runs.

Strip timing
~~~~~~~~~~~~

Each mode and corner is timed in a router session of its own, with the
block's Liberty view of that mode and the cell libraries of that corner only,
because with several corners loaded the fast view takes slow delays. The
constraints are those of the four-copy harness, with one difference. The
harness refers its port budgets to the mean clock arrival at the block's
registers, but a timing model has no registers, so those budgets would fall
to the ideal clock edge at the strip's ports and miss hold by the clock
latency inside the copy. The strip's port budgets are therefore shifted by
the reference arrival that the model gives its ``clk`` pin, E on the early
side of a check and L on the late side (see *Reference arrival*).

In ``func`` a corner has 3,097 paths: 3 x (528 + 65) across the seams, the
593 inputs of copy 0, the 593 outputs of copy 3, ``rst_n`` into each copy,
the 64 scan inputs and the 64 ``scan_out`` bits from their registers at the
497 ps budget. ``scan_en`` is held low and ``inst_id`` is tied. In ``shift``
a corner has 3,101 paths: the strip also times ``scan_en`` into each copy and
``scan_out`` in one shift cycle. A path from any input port to ``scan_out``
without a register between fails in either mode, whatever its slack. A path
fails on negative slack, and an interface path (seam, chain or result port)
also fails under 6 ps of hold slack at FF in ``func``. Every path is listed in
``interface_paths_func.tsv`` and ``interface_paths_shift.tsv``, and
``summary_func.tsv`` and ``summary_shift.tsv`` give the worst setup and hold
slack of each group at each corner.

The harness fails its seams on the same 6 ps at FF, and the model agreement
check of each mode (``make model-agreement``, ``make model-agreement-shift``)
holds the models within 10 ps of flat timing on every seam and every scan
path.

Abstract obstructions
~~~~~~~~~~~~~~~~~~~~~

The abstract keeps the exact shapes of every layer within 2 um of the
outline and closes the rest of each layer it uses with one obstruction. Next
to the west and east edges the block has no metal but its pins, so two copies
touch only at their matched pins, and the seam clearance holds. An abstract
whose obstructions cover the whole outline on M1 to M7 fails that check,
because its obstructions meet the neighbour's at every seam.

``make signoff`` runs ``make strip`` and ``make strip-cases`` on the views it
has just written, so every release has passed them.

The 1,228.8 MHz grade
---------------------

A second grade of the block runs at 1,228.8 MHz (813.8 ps). It is built from
the same RTL with the same ports, cycle behaviour, macros, floorplan, outline
and pins, so it drops into the same place of the strip: place its copies
exactly as in *Placing four copies*. A chip uses four copies of one grade,
since the grades differ in their clock.

The drop-in is checked three ways on every sign-off. The grade's sign-off
configuration (``signoff/kumquat_bsel_1229.toml``) holds its ports, pins, pin
order and outline to the released grade's final DEF, which the same run
builds, and found no change. ``make GRADE=1229 grade-lef-pins`` compares the
two abstracts pin by pin (1,225 pins, 1,243 shapes, the same direction, use,
layer and rectangle) and holds both grades' pin order views to the SHA-256 of
release 1.6's. The strip is built from the grade's views with the released
placement.

Views of the grade
~~~~~~~~~~~~~~~~~~

``make signoff`` writes the grade's views into ``build/1229/views`` with the
same file names as the released grade's and a manifest of their own. The pin
order view (``kumquat_bsel_pins.tsv``) is the same file in both grades. Every
other view differs: the Liberty models and SDC of both modes are timed at
813.8 ps, and the netlist, parasitics, GDS, scan definition and the
abstract's obstructions come from the grade's own layout. Take every view
from one grade's folder.

Clock and budgets
~~~~~~~~~~~~~~~~~

The clock has the released grade's 27 ps setup and 8 ps hold uncertainty and
5 % derates. The port budgets stay in picoseconds: 316 ps on the chain and
result buses, and 497 ps on ``rst_n``, ``inst_id``, ``scan_en``, ``scan_in``
and, in ``func``, ``scan_out``, counted from the reference arrival as in
*Reference arrival*. The block keeps 813.8 - 316 - 27 = 470.8 ps for its side
of a chain or result port and 289.8 ps for a reset, strap or scan input. The
shift mode is the released grade's, at 10 ns. On the grade's layout the
reference arrival is:

====== ======== ======== ===================================================
Corner E (ps)   L (ps)   Register
====== ======== ======== ===================================================
SS     211.18   242.91   ``u_chain.chain_out[185]``
TT     162.70   189.32   ``u_correlation.report_occasion[1]``
FF     135.93   157.09   ``u_transform.low_byte[15][3]``
====== ======== ======== ===================================================

The models state these as the minimum and maximum clock tree path of
``clk``. The clock reaches the last register of a copy 167 ps (FF) and
260 ps (SS) after the ``clk`` pin, with 41 ps (FF) to 58 ps (SS) of skew,
the SRAMs and the ``scan_out`` registers counted.

The grade keeps these margins at FF, in ps of slack beyond the uncertainty:

============================ ====== =====
Path                         Target Kept
============================ ====== =====
input port, sign-off         6      13.7
output port, sign-off        6      48.5
output port, strip           6      28.2
input port of copy 0, strip  6      13.9
abutted seam, harness        6      69.4
``scan_out``, sign-off       0      62.4
``scan_out``, strip          0      42.0
============================ ====== =====

Reset
~~~~~

In the grade the first stage of the reset synchronizer is placed at the
``rst_n`` pin, and ``rst_n`` drives one delay cell beside it. The pin
presents 0.6 fF rather than the released grade's 12.7 fF, so a chip
reset tree that drives several copies from one buffer sees less load. The
strip, which drives ``rst_n`` of four copies from one port, keeps 119.1 ps
of setup at SS on it.

Scan
~~~~

The chains are built by the same stitching, so each holds 466 or 467 scan
flip-flops and ends in a register, but the short chains are 3, 5 and 14
(the released grade's are 3, 10 and 11). A bit shifted through a chain of 467
scan flip-flops comes out inverted. Take each chain's order from the grade's
own scan definition.

Power
~~~~~

The grade draws 30.59 mW at the workload (TT), and its IR-drop run with the
same feed points reads 0.86 % on VDD and 0.81 % on VSS.

