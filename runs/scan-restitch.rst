Scan chains re-stitched along the clock tree
============================================

The sixteen scan chains were stitched after global placement, in x strips,
before any clock tree existed. Consecutive flip-flops of a strip often hang on
leaves of the tree that split near its root. The timer cancels only the
common part of the two clock paths, so each such link carries the early and
late derates of most of the 270 ps tree as skew, and the hold repair of the
clock tree stage padded those links with buffers. Links between flip-flops of
one leaf never needed a hold buffer.

``flow/scan_restitch.tcl`` now runs in the clock tree stage, after the SRAM
clock pins hang on the tree and before the constraints are read for repair.
It finds the leaf that drives each flip-flop's CLK pin, walks the tree depth
first, and visits each leaf's flip-flops in a short path. Among the children
still to visit it takes the one whose nearest leaf costs least, where a leaf
clocked later at the fast corner than the current one costs 5 um of wire per
picosecond. The walk is cut into sixteen chains of 466 or 467 flip-flops, with
the reset and strap registers kept off the chain ends, and each chain gets the
scan pins nearest its ends. The script takes every SI off its old net, removes
the 26 placement buffers left without loads, links each SI to the QN before it
and traces every chain again before it writes ``scan_chains.def``. The
placement stitch keeps its own order as ``3_place_scan_chains.def``, and the
scan shift reads that file for ``3_place.odb``.

Seven chains now lie in the egress band, so their ends are up to about 300 um
from the scan pins on the south edge. To keep that wire off the last
flip-flop's functional loads, each ``scan_out`` gate is moved beside its
chain's last flip-flop, and 91 buffers are placed every 60 um on the wires
between the pins and the chain ends.

Results
-------

Both runs are ``make cts THREADS=4`` on the same placed database
(``3_place.odb`` SHA-256 ``9aca4a3232b0639a``, unchanged by this work), first
without and then with the source line in ``flow/cts_post.tcl``. The re-stitch
prints per chain and in total::

    scan restitch: 258 clock leaves at levels 7 to 7 under 338 tree cells
    scan restitch: before, 7463 flip-flops, 2622 leaf changes, 766 to a sibling, 580 to a later leaf, 17096 um of chain wire, 985 um of it to the pins
    scan restitch: chain  0,  466 flip-flops,  17 leaves,  16 leaf changes,  11 to a sibling,   2 to a later leaf,   1595 um
    scan restitch: after, 7463 flip-flops, 257 leaf changes, 219 to a sibling, 22 to a later leaf, 19453 um of chain wire, 6386 um of it to the pins

A later leaf here is one clocked more than 1 ps later at the fast corner. The
chain wire is the Manhattan length from pin to flip-flop to pin. The
placement log gives 17,465 um for the old chains at global placement.

Hold buffers were counted with ``scripts/hold_buffer_ends.tcl``, which follows
each ``hold`` buffer through other hold buffers to the pins it serves. Thirty
of them were already in the placed database and none of those ends at an SI
pin. The slacks are the worst setup and hold slack printed at the end of the
clock tree stage.

========================================= ================= =================
Clock tree stage                          Placement order   Re-stitched
========================================= ================= =================
Leaf changes along the chains             2,622             257
Chain wire (to the pins), um              17,096 (985)      19,453 (6,386)
Setup endpoints failing before repair     0                 14, all scan_out
Cells resized by the repair               2,506             9,868
Hold endpoints failing before repair      1,942             993
Hold buffers inserted by the repair       4,413             3,160
Hold buffers ending at SI pins alone      991               20
Hold buffers ending at other pins         3,452             3,170
Worst setup slack, ps                     2.04              4.36
Worst hold slack, ps                      10.01             10.02
Cells without taps, of them SLVT          43,482, 15.1 %    42,613, 9.5 %
Area of those cells, um²                  6,605             6,452
Clock insertion and skew at SS, ps        285.4, 27.9       285.4, 27.9
========================================= ================= =================

The links of the chains split by where their two leaves meet in the tree show
the cause. The counts come from a short script on the two databases that is
not kept.

=========================== ======================= =======================
Leaves of a link            Placement order:        Re-stitched:
                            links, with hold buffer links, with hold buffer
=========================== ======================= =======================
Same leaf                   4,825, 0                7,190, 0
Siblings (level 6 parent)   766, 21                 219, 3
Meeting at level 5          144, 16                 22, 1
Meeting at levels 2 to 4    1,712, 895              16, 9
=========================== ======================= =======================

The 14 setup endpoints that failed before repair are the long ``scan_out``
paths, which the flow times at 904.2 ps because it leaves ``scan_en`` free
(worst 197.6 ps short). The repair met them and then sized the whole block
again, which took SLVT down from 15.1 % to 9.5 % of the cells. Sign-off's
``func`` mode holds ``scan_en`` low, so those paths exist only in the flow.
The re-stitch also connects the supply pins of the cells added in this stage,
so the placed design checks on ``4_cts.odb`` now pass where the SRAM leaf
buffers left 14 supply pins open before::

    Supply pins: 0 unconnected
    Threshold voltage: 4038 of 42613 cells SLVT (9.5 %)
    Placed design checks: all passed

Global route
------------

``make grt THREADS=4`` was run on both clock tree databases to see whether the
saving holds once wires are routed. It does, and both global routes ended
without overflow.

========================================= ================= =================
Global route stage                        Placement order   Re-stitched
========================================= ================= =================
Hold buffers inserted by its repair       1,669             1,276
Hold buffers in the database              6,112             4,465
of them ending at SI pins alone           1,663             38
Setup slack after repair, ps              14.67             24.34
========================================= ================= =================

Checks
------

On the re-stitched ``4_cts.odb`` (SHA-256 ``ef7565f37b0641e8``):

* ``make scan-shift scan-shift-case CHECK_LAYOUT=.../4_cts.odb`` passed, with
  ``scan trace: 0 faults`` and ``16 of 16 chains shifted every bit right``,
  and the cut chain failed as it must.
* ``make scan-restitch-case CHECK_LAYOUT=.../4_cts.odb`` failed as it must,
  with ``scan restitch: chain 2 reaches 0 scan pins after 93 flip-flops``.
* ``scripts/check_floorplan.py`` on a DEF written from the database passed,
  with ``16 chains traced, 466 to 467 flops, 7463 of 7463 scan flops``.
* ``flow/check_placed.tcl`` passed with the flow's, the ``func`` and the
  ``shift`` constraints.
* ``make clock-report`` passed at SS, TT and FF, and ``make harness`` on the
  clock tree database passed at SS and FF.
* The scan shift of ``4_cts.odb`` with ``3_place_scan_chains.def`` failed the
  trace of every chain, as it must, so each database needs its own definition.

On the placed database, ``make ci-layout-checks THREADS=4`` passed, with the
scan shift reading ``3_place_scan_chains.def``.

Not run
-------

Detailed routing and the stages after it were not run, nor the sign-off
command, so hold and setup in the ``shift`` mode with extracted wires and the
crossing check on the new chain ends are unchecked. The equivalence check was
not rerun, and the routed netlist was not shifted. The scan shift has zero
delay, so it shows connection and polarity only.
