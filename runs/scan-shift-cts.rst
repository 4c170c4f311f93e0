Scan shift on the clock tree layout
===================================

This run shifts patterns through all sixteen scan chains of the netlist that
the router writes from the clock tree database. The inputs were copied from
the flow's results into ``build/scan_shift/layout/`` so that a rerun of the
flow could not change them halfway:

=================== ==================== ======================================
File                SHA-256 (first 16)   Content
=================== ==================== ======================================
``3_place.odb``     ``9aca4a3232b0639a`` placed database
``3_place.def``     ``890f690f305d611f`` placed DEF, for the harness pins
``4_cts.odb``       ``d0f17f46f51520a7`` clock tree database, repaired at SS
                                         and FF
``scan_chains.def`` ``3882a83eb629b7bc`` chain order written by the stitch
=================== ==================== ======================================

You repeat it with::

    scripts/scan_shift --layout build/scan_shift/layout/4_cts.odb \
        --scan-def build/scan_shift/layout/scan_chains.def --out build/scan_shift/4_cts

The script traces every chain in the netlist along the order of the scan
definition, through buffers, inverters and the ``scan_en`` gate at its end, and
takes each chain's expected polarity from its length and the inverters found.
The simulator then runs the netlist with ``scan_en`` high and ``rst_n`` low at
100 MHz, from unknown flip-flop states. It shifts a walking one (499 cycles)
and a random sequence per chain (1,467 cycles) into every ``scan_in`` and
compares every ``scan_out`` bit after the chain's length. The netlist has
42,931 cells without taps, and the whole run takes about four seconds.

Results
-------

Every chain was found, and every bit arrived after exactly the chain's length
with the traced polarity::

    scan trace: chain  8, 466 flip-flops, 12 inverters, not inverted
    scan trace: 0 faults
    scan shift: chain  2, the one came out after 467 cycles, inverted
    scan shift: 16 of 16 chains shifted every bit right
    scan shift: PASS

The hold repair after the clock tree put inverter pairs on twelve of the
sixteen chains. Each pair leaves the polarity unchanged, so a chain still
inverts exactly when its length is odd.

===== ====== =================== =================== ==========
Chain Length Inverters, placed   Inverters, tree     Inverted
===== ====== =================== =================== ==========
0     466    0                   2                   no
1     466    0                   2                   no
2     467    0                   0                   yes
3     466    0                   2                   no
4     467    0                   2                   yes
5     466    0                   8                   no
6     467    0                   6                   yes
7     466    0                   8                   no
8     466    0                   12                  no
9     467    0                   2                   yes
10    466    0                   2                   no
11    467    0                   0                   yes
12    466    0                   6                   no
13    467    0                   0                   yes
14    466    0                   6                   no
15    467    0                   0                   yes
===== ====== =================== =================== ==========

The placed database of the same run passed in the same way, with no inverter
on any chain.

Mismatched inputs
-----------------

A first run took its inputs from the flow's results while the flow was running
again, after it had written a new scan definition and before it had built the
new clock tree. The scan definition then belonged to another placement than
the database, and the trace failed every chain within its first flip-flops::

    scan trace: FAIL, chain 0 is broken: SI of u_chain.chain_west[8]$_DFF_P_ is not reached
    scan trace: 16 faults

The simulation of that netlist passed, because the old chains had the same
lengths as the new ones. The trace is therefore the check that the netlist
and the scan definition belong together. The run above used the copied set.

Failing case
------------

``tests/cases/scan/cut_chain.sed`` ties the ``SI`` pin of
``u_chain.chain_west[111]`` to 0 in a copy of the netlist. On the clock tree
netlist the script failed, as it must::

    scan trace: FAIL, chain 0 is broken: SI of u_chain.chain_west[111]$_DFF_P_ is not reached
    ERROR: ... scan shift: chain 0, 490 of 1001 random bits wrong
    SCAN FAIL, 2 checks failed
    scan shift: FAIL

A scan definition that does not exist ends the script at once with
``scan shift: FAIL, missing file``.

Not checked
-----------

The simulation has zero delay (``-nospecify``), so it shows the connection and
polarity of each chain, not shift timing, which sign-off times in the
``shift`` mode. The routed netlist has not been simulated yet, because routing
had not run.
