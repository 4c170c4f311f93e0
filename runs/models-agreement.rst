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

The residual difference of up to 1.75 ps was not traced. It is largest on
bits with a long input wire, such as chain bit 513 with 9.5 fF on its input
net. The LEF abstract was not placed in a top. Every interface bit
runs from register to register, so no compared path passes through an SRAM
and its typical-only view.
