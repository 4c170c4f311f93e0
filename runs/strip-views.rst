Four-copy strip from the hand-off views
=======================================

``make strip`` and ``make strip-cases`` ran at commit e602c36 on the views of
the signed-off ECO layout, the same files that ``make views`` had written into
``build/views`` at that time (their SHA-256 sums stand in
``build/strip/views.sha256``). The strip was placed, streamed and timed from
the abstract, the pin order, the block's GDS and the three Liberty views, with
the PDK's technology LEF, layer map and cell libraries. A run takes 9 s on four
threads.

Every check passed except the seam clearance, so the target failed. The 528
chain and 65 result pins meet pin for pin on each seam, which is 1,584 chain
and 195 result pairs over the three seams, as counted from the abstract. The
pin order agrees with the abstract on all 1,223 signal pins (593 west, 593
east, 37 south). The block's GDS matches the abstract in outline, in all 1,243
pin shapes and in all 1,225 labels. Every one of the 3,033 interface paths of
each corner is constrained, and none has negative slack.

================ ============== ============== ==============
Paths            SS             TT             FF
================ ============== ============== ==============
chain seams      469.88, 145.28 596.28, 94.63  667.72, 67.10
result seams     497.89, 167.39 614.27, 110.54 677.47, 79.48
chain_in ports   304.01, 65.86  380.33, 38.12  421.45, 23.24
result_in ports  338.62, 70.61  403.15, 40.94  434.53, 24.96
chain_out ports  342.28, 34.23  409.14, 15.67  445.36, 3.81
result_out ports 347.35, 44.36  410.84, 23.22  445.32, 10.05
rst_n            104.14, 130.12 184.81, 90.04  225.47, 65.32
scan_in          164.67, 59.29  223.68, 33.40  255.78, 19.02
================ ============== ============== ==============

Worst setup and hold slack in ps. The three seams give the same figures,
because the copies and their models are the same. The seam figures equal, to
the last digit, those of the harness timed with the same models in the last
model-agreement run. The worst bits are chain 213 for setup at every
corner, and chain 334 (SS), 236 (TT) and 156 (FF) for hold. The port figures
rest on the model's clock latency (217.45 to 258.38 ps at SS, 167.37 to 203.18
ps at TT, 138.40 to 172.40 ps at FF), taken on the pessimistic side of each
check, which is why ``chain_out`` hold at FF is only 3.81 ps here.

``make strip-cases`` passed. Each deliberate fault failed its check, and none
of those checks failed on the views as given::

    strip seam pins: FAIL, seam 0, copy 0 chain_out[0] to copy 1 chain_in[0]: y 2.256-2.280 against 2.208-2.232
    strip pin order: FAIL, chain_out[0]: offset 2.2200 against 2.2680 um, y 2.2200 against 2.2680 um
    strip seam clearance: FAIL, seam 0 at x = 105.948 um, 1 supply pin shapes of copy 0 reach it: VDD on M7
    strip placement: FAIL, u_copy1 at (106.002, 0.000), expected (105.948, 0.000)
    strip gds outline: FAIL, DIEAREA holds (0,0;106.002,370.818) um, expected the box (0,0;105.948,370.818) um

Seam clearance
--------------

The abstract has one obstruction per layer, the whole outline on M1 to M7 and
on the four Vt layers, so every copy's obstructions touch both of its
neighbours at the seams, and on M4 and M6 they touch the neighbour's pins::

    strip seam clearance: FAIL, seam 0 at x = 105.948 um, 11 OBS shapes of copy 0 reach it: M1 M2 M3 M4 M5 M6 M7 LVTN LVTP SLVTN SLVTP

The layout itself is clean. In the block's GDS the only metal that reaches
the west and east edges is the metal of the 593 pins on each side. The fault
therefore lies in how the abstract is written, not in the block.

To test a fix without changing the views' script, the router wrote a second
abstract from the same final database in a separate session, with the exact
shapes kept within 2 um of the edges and the rest of each layer closed. With
that abstract in place of the delivered one, and every other view unchanged,
``make strip`` passed.

=============== ========================= ==============================
Check           Abstract as delivered     Exact shapes at the edges
=============== ========================= ==============================
seam clearance  FAIL, 11 layers each side PASS
seam pins       PASS, 1,584 + 195 pairs   PASS, 1,584 + 195 pairs
pin order       PASS                      PASS
GDS checks      PASS                      PASS
timing          PASS                      PASS
=============== ========================= ==============================

In the same kind of separate session, the router found access points for every
pin of the four copies with the delivered abstract, so the whole-outline
obstruction does not hide the pins from it.

Abstract with exact edges
-------------------------

``flow/views.tcl`` now writes the abstract through a router hook
(``tools/abstract_lef.tcl``) that keeps the exact shapes within 2 um of the
outline and closes the rest of each layer, so the abstract grew from 190 kB
to 856 kB (an abstract of every exact shape is 69 MB). ``make signoff`` now
runs ``make strip`` and ``make strip-cases`` after the views. In the clean
release run at commit ``3658093`` (``runs/release-1.0.rst``) every strip check
passed::

    strip placement: PASS, 4 copies FIXED R0 at x = N x 105.948 um on the 0.001 um grid, inside the 423.792 x 370.818 um die, no overlap
    strip seam pins: PASS, 1584 chain, 195 result pairs meet over 3 seams, same layer, y extent and width
    strip seam clearance: PASS, only the matched pins touch the seams
    strip pin order: PASS, 1223 pins agree with the abstract in direction, edge, layer and offset (593 east, 37 south, 593 west)
    strip gds edges: PASS, the only drawn metal at the west and east edges is the pin metal (593 shapes west, 593 east)
    strip timing: PASS, 9099 paths at SS TT FF, 5337 of them across the seams, no negative slack

The abstract now holds 16,672 obstruction shapes on M1 to M7 and the four Vt
layers. The timing figures are those of the table above, to the last digit,
because the Liberty views did not change. Each strip case still fails its
check.

Not checked
-----------

* The strip is placed, not routed. ``clk``, ``rst_n`` and ``scan_en`` reach
  four copies each and are left to the chip's routing, as are the ports of
  copy 0 and copy 3.
* Scan shift timing was not run, because the views hold a Liberty model of
  the functional mode only. ``scan_en``, ``scan_out`` and the tied
  ``inst_id`` are not timed in the functional mode.
* The clock is ideal at the four ``clk`` pins, so skew between copies is not
  counted, as in the harness.
* The netlist, SPEF, SDC and scan definition views are only checked to be
  present. No DRC or LVS was run on the strip GDS.
