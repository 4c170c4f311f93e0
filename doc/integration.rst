Kumquat-BSEL integration notes
==============================

These notes tell you how to place four copies of ``kumquat_bsel`` in the
uplink strip from the hand-off views alone. What the ports carry, cycle by
cycle, is in *Kumquat-BSEL interface*.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/views``.

============================ ==================================================
File                         Contents
============================ ==================================================
``kumquat_bsel.lef``         abstract, 105.948 x 370.818 um, class BLOCK
``kumquat_bsel_SS.lib``      timing model at SS (0.63 V, 100 C)
``kumquat_bsel_TT.lib``      timing model at TT
``kumquat_bsel_FF.lib``      timing model at FF (0.77 V)
``kumquat_bsel.v``           netlist, without fill and tap cells
``kumquat_bsel.spef``        extracted parasitics of the final layout
``kumquat_bsel_func.sdc``    constraints of the functional mode
``kumquat_bsel_shift.sdc``   constraints of the scan shift mode
``kumquat_bsel_pins.tsv``    pin order: edge, layer and offset of every pin
``kumquat_bsel.gds``         layout
============================ ==================================================

Each Liberty model was written with only its own corner loaded, from
constraints without a driving cell on ``clk``, and includes the clock latency
of the port registers. Paths through the SRAMs rest on the SRAMs' typical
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
256 and 286 um, alternating on M4 and M6. ``clk`` is on M5 at x = 53.0 um of
the south edge, beside ``rst_n``, ``inst_id``, ``scan_en``, ``scan_in`` and
``scan_out``.

Clock and timing
----------------

Route ``clk`` to the four copies with equal arrival. The four-copy harness
times the interface paths with the chip's clock taken as ideal at the four
``clk`` pins, so any skew between copies comes out of the 316 ps that each
side of an abutted interface budgets. Inside a copy the clock reaches its
registers 180 ps (FF) to 276 ps (SS) after the ``clk`` pin.

Port paths keep at least 6 ps of hold slack at FF beyond the 8 ps
uncertainty, because abutted copies time hold a few ps worse than a copy
alone.

Time the strip with one corner loaded a session. With several corners loaded
the fast view takes the slow clock-to-output and hides hold misses.

Power
-----

The block's supply pins are vertical M7 straps, 0.544 um wide, VDD and VSS
alternating at 10.8 um for each net, from 1.071 um above the south edge to
1.071 um below the north edge. No supply metal comes closer than 1.071 um to
the west or east edge, so abutted copies can't short. Your M8 must cross the
straps and drop vias onto them.

The IR-drop run of the block feeds each rail where an M8 pair every 15 um
crosses its straps, 240 points a rail, and reads 0.79 % on VDD and 0.72 % on
VSS at 33.3 mW (TT, workload). Drops of the chip and the block add. Of the 3 %
per rail, the block takes 1 % for itself, which leaves 2 % for your M8, M9 and
bumps. If your M8 pitch differs from 15 um, the block's figure must be run
again with your feed points.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, of 466 or 467
flip-flops each, shifted at 100 MHz with ``scan_en`` high. Each scan
flip-flop has an inverting output, so a chain of odd length inverts. The scan
definition of the layout (``scan_chains.def`` beside the final database)
gives each chain's order. ``scan_out`` stays low while ``scan_en`` is low.

Reset
-----

``rst_n`` is synchronous and active low, registered twice inside each copy,
and may come from the chip reset tree with 497 ps of input delay. A copy in
reset keeps passing both chains, so one copy can be reset while the others
run.
