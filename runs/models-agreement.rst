Model agreement on the routed block
===================================

``make model-agreement`` writes the hand-off views of the signed-off ECO
layout (``7_eco``) and times the four-copy harness twice at SS, TT and FF,
one corner a session: flat, with the views' own netlist and SPEF read under
each copy, and with the corner's Liberty view in place of each copy. Every
interface bit now agrees within 1.75 ps, against the limit of 10 ps. Each of
the 528 chain and 65 result bits is compared for each of the three copy
pairs, so 1,779 bits a corner. The run takes 50 s on four threads.

The table gives the largest difference (model slack minus flat slack) per
bus and check. It is the same for the three copy pairs.

====== ====== ============ =========== =========== ============ ===========
Bus    Check  SS before    SS after    TT after    FF before    FF after
====== ====== ============ =========== =========== ============ ===========
chain  setup  −10.85 (513) −1.75 (298) −1.52 (513) −9.06        −1.42 (513)
chain  hold   +5.96 (513)  +1.11 (513) +1.20 (513) +5.79        +1.19 (513)
result setup  −10.80 (26)  −0.34 (41)  −0.40 (2)   −10.29 (26)  −0.32 (50)
result hold   +6.06        −0.26 (25)  −0.20 (36)  +6.08        −0.17 (36)
====== ====== ============ =========== =========== ============ ===========

Figures in ps, the bit in parentheses where it was recorded. Before the fix
12 bits missed at SS and 6 at FF, and TT was not compared. The bit-by-bit
table stays in ``build/harness/models/interface_bits_*.tsv`` and
``model_bits_*.tsv``.

Cause
-----

The flat harness lost the wire between each copy's pins and its first cells.
A net that crosses a copy's edge was annotated only from the SPEF of one
copy, so on the far side the timer kept the wire's capacitance but no
resistance. The timer said so on every flat run::

    [WARNING STA-3192] kumquat_bsel.spef: 1297 loads of 1222 nets are not joined to their drivers by resistors.

The clock is the largest case. Inside a copy, ``clk`` runs from the pin to
the root buffer through 5.2 ps of wire, which also slows the root buffer by
another 4.8 ps. Flat timing at SS, launch of chain bit 513, before and after::

    0.00    0.00    0.00 ^ u_copy0/clkbuf_0_clk/A (BUFx24_ASAP7_75t_L)
   16.08   23.13   23.13 ^ u_copy0/clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
   28.59    2.93  236.33 ^ u_copy0/u_chain.chain_out[513]$_DFF_P_/CLK

   15.70    5.20    5.20 ^ u_copy0/clkbuf_0_clk/A (BUFx24_ASAP7_75t_L)
   16.22   27.97   33.17 ^ u_copy0/clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
   28.59    2.93  246.39 ^ u_copy0/u_chain.chain_out[513]$_DFF_P_/CLK

The same bit then crosses 8.2 ps of wire from ``chain_in[513]`` to its input
buffer in copy 1, which flat timing had read as 0 ps. The views are written
from the block alone with these wires in place, so the launch clock of every
clock-to-output arc was 10 ps later than in flat timing. This shows as setup
pessimism on the longest launch paths and as hold optimism of up to 6 ps.
The 4 to 6 ps by which flat hold of abutted copies read worse than the block
alone came from the same lost wires. The 6 ps of hold margin on the port
paths at FF stays in place.

The derates were not counted twice. The router writes the delay arcs without
the derates and the setup and hold arcs with them. The late clock-to-output
arc of ``chain_out[513]`` at 5.14 fF is 348.2 ps in the SS view, where the
block alone reads 365.46 ps (1.05 times as much), and the early arc is 329.8
ps against 313.37 ps (0.95 times). With the harness derates removed, the
model's arrival at ``u_copy1/chain_in[513]`` fell from 370.99 to 353.32 ps
while its setup and hold arcs stayed at 78.52 and 148.80 ps. The harness
therefore derates each delay arc once and leaves the checks alone, as flat
timing does.

Fix
---

``scripts/harness/join_spef.py`` writes one SPEF for the harness top. For
each top net it merges the port nets of the copies on it into one network,
with the pins of the copies joined at one node, and it adds coupling
capacitance to ground as the timer counts it. ``flat_timing.tcl`` reads that
file after the copies' own, so the joined networks replace the halves. The
warning no longer appears. The views and their writing script were not
changed.

Checks
------

``make model-agreement-case`` moves both clock-to-output arcs of
``chain_out[513]`` 20 ps late in the SS view, and the comparison must fail::

    arc shift: chain_out[513] rising_edge moved by +20 ps on 24 table rows
    model comparison: SS chain  copy 0 to 1 hold  largest difference +20.11 ps (bit 513)
    model comparison: SS chain  copy 0 to 1 setup largest difference -22.66 ps (bit 513)
    model comparison: FAIL at SS, 6 bits beyond 10.0 ps or unpaired

With the joined nets, ``make harness-final`` (flat timing of the routed
block at three corners) passes with a worst setup slack of 469.99 ps (SS,
chain bit 213) and a worst hold slack of 67.17 ps (FF, chain bit 156). The
harness on the placed layout and its two failing cases behave as before, and
the sign-off harness on sign-off's SS parasitics passes with 66.08 ps of
hold at FF.

Not checked
-----------

The result bus differences of up to 0.40 ps were not traced. The LEF abstract
was not placed in a top. Every interface bit runs from register to register,
so no compared path passes through an SRAM and its typical-only view.

Remaining difference
--------------------

The last 1.75 ps comes from the seam nets, which the views cut at the pins of
the copies. Bit 298 at SS and bit 513 at TT and FF were timed three ways, each
corner in a separate run: the flat harness, the harness with the views, and
the block alone with the constraints of the views, the pin capacitance of the
next copy as the load on ``chain_out`` and the slew of the model as a ramp on
``chain_in``. The launch and capture clocks agree within 0.001 ps, so the
whole difference lies between the output buffer of one copy and the input
buffer of the next. Bit 298 at SS, flat and then block alone::

       Cap     Slew    Delay     Time   Description
     6.665   23.705   25.078  357.010 v u_copy0/output851/Y (BUFx3_ASAP7_75t_SL)
             26.108    4.181  361.191 v u_copy1/input254/A (BUFx2_ASAP7_75t_L)
     0.735   10.011   26.620  387.811 v u_copy1/input254/Y (BUFx2_ASAP7_75t_L)

     6.665   22.189   26.349  358.281 v output851/Y (BUFx3_ASAP7_75t_SL)
             22.233    0.593  358.874 v chain_out[298] (out)
     6.529   22.191    0.000    0.000 v chain_in[298] (in)
             30.165    3.780    3.780 v input254/A (BUFx2_ASAP7_75t_L)
     0.735   10.298   27.766   31.546 v input254/Y (BUFx2_ASAP7_75t_L)

The clock-to-output arc is characterized with its whole load on the pin, so
the output buffer charges 6.67 fF at once. In the flat harness it drives the
next copy's input wire (1.16 kΩ and 6.1 fF for bit 298), whose resistance
shields part of that load, and the buffer is 1.3 to 1.8 ps faster. The setup
and hold arcs are characterized with an ideal ramp on ``chain_in``, which the
timer slows by 8 ps over the input wire of bit 298 and by 12 ps over that of
bit 513. The real edge from the neighbour reaches the input buffer with
4 to 6 ps less slew, and the path from the input buffer is up to 1.2 ps faster
in flat timing. The setup arcs also take the input wire delay of a step on the
pin for all ramps, 2.64 ps for bit 298 at SS where the timer gives 3.78 ps at
the model's 22 ps ramp. The SS setup table of ``chain_in[513]`` asks for 0,
1.00, 1.52 and 1.71 ps less setup than the block alone at ramps of 0, 10, 20
and 40 ps, and the wire delay grows by 0, 0.99, 1.52 and 1.71 ps over the same
ramps. The early wire delay does not grow with the ramp, and the hold tables
agree with the block alone.

=================================== ======= ======= ======= ======= ======= =======
Part                                SS      TT      FF      SS      TT      FF
                                    setup   setup   setup   hold    hold    hold
=================================== ======= ======= ======= ======= ======= =======
Output buffer into the lumped load  −1.27   −1.82   −1.65   +1.63   +1.57   +1.43
Seam wire split at the pins         −0.19   −0.80   −0.85   −0.86   −0.76   −0.73
Ramp slew at the input buffer       −1.24   −0.68   −0.48   +0.81   +0.80   +0.51
Step wire delay in the setup arc    +1.14   +1.68   +1.62   0.00    0.00    0.00
Table offset and interpolation      −0.18   +0.10   −0.06   −0.47   −0.40   −0.02
Total                               −1.75   −1.52   −1.42   +1.10   +1.21   +1.19
=================================== ======= ======= ======= ======= ======= =======

Figures are model slack minus flat slack in ps, for bit 298 in the SS setup
column and bit 513 elsewhere, on the edge that sets each bit's slack. They are
taken from unrounded slacks and can differ by 0.01 ps from the first table.

The TT and FF setup differences and the hold differences of 1.1 to 1.2 ps have
the same cause. On setup the lumped load outweighs the step wire delay, and
the model is pessimistic. On hold the ramp slew adds to the lumped load, and
the model is optimistic by up to 1.21 ps, where bit 513 keeps 76.88 ps of flat
hold slack at FF. The 11 chain bits with more than 4 fF on ``chain_in`` differ
by 0.58 ps or more in setup at all three corners, while the 440 bits under
2 fF at SS agree within 0.4 ps. The late clock-to-output tables read
0.2 to 0.3 ps above the block alone at all index points and clock slews, and
the early ones agree within 0.01 ps. This offset was not traced further.
Interpolation between the load points of the tables adds at most 0.27 ps.

The views need no change. A table view cannot carry the wire beyond its own
pin, its two largest errors partly cancel, and all bits stay within 1.75 ps
against the limit of 10 ps. Should the limit ever tighten, input buffers
placed at the west edge for these 11 bits would take most of the difference
away, because the long wire would then lie inside the block behind a buffer.
The figures come from ``report_checks -format full_clock_expanded``,
``report_net`` and ``report_dcalc`` on the outputs of the last run in
``build/harness/models``. The scripts of the trace are not kept in the
repository.
