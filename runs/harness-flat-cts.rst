Four-copy harness on the clock tree layout
==========================================

This run builds the four-copy harness from the clock tree database of the
block and times every interface bit flat. The inputs are the same copied set
as in the scan shift run (``build/scan_shift/layout/``, ``4_cts.odb`` with
SHA-256 prefix ``d0f17f46f51520a7``). You repeat it with::

    scripts/harness/run --layout build/scan_shift/layout/4_cts.odb \
        --view build/scan_shift/layout/3_place.def --clock propagated

The router writes the block's netlist and its parasitics, which it estimates
from the placement with the platform's layer values, because the block has not
been routed and extracted yet. ``harness_top.py`` places four copies
(``u_copy0`` to ``u_copy3``) with ``inst_id`` tied to 0 to 3 and joins each
copy's ``chain_out`` and ``result_out`` to the next copy's inputs pin to pin.
The timer reads the netlist once, links 173,960 instances and reads the same
parasitics for each copy with ``read_spef -path``. The harness constraints
repeat the block's: 904.2 ps, 27 and 8 ps of uncertainty, 5 % derates, 10 % on
the SRAMs, and 316 ps and 497 ps at the harness ports. The clock reaches the
four ``clk`` pins at the same time, as an ideal model of the chip's clock
distribution, and is propagated through each copy's own tree. Each corner is
timed in a session of its own, in about five seconds.

Abutment
--------

Placed at x = N × 105.948 um, every ``chain_out`` and ``result_out`` pin of a
copy meets the matching input pin of the next copy on the shared edge, on the
same layer, at the same y and with the same shape::

    abutment: chain_out to chain_in, 1584 of 1584 pin pairs meet
    abutment: result_out to result_in, 195 of 195 pin pairs meet

Interface paths
---------------

Each of the 1,779 bits that cross between neighbours runs from an east
register of copy N to a west register of copy N + 1, and every one is
constrained. The table gives the worst bit of each bus and copy pair, from
``build/harness/interface_paths.tsv``. The three copy pairs read the same,
because the copies are one netlist, the clock arrives at the same time at each
and the abutted nets have no wire of their own.

====== ========== ========== ======= ========== ======= ========== =======
Bus    Copy pair  SS setup,  Bit     SS hold,   Bit     FF hold,   Bit
                  ps                 ps                 ps
====== ========== ========== ======= ========== ======= ========== =======
chain  0 to 1     521.44     32      120.52     513     53.84      513
chain  1 to 2     521.44     32      120.52     513     53.84      513
chain  2 to 3     521.44     32      120.52     513     53.84      513
result 0 to 1     544.83     41      139.49     1       66.09      42
result 1 to 2     544.83     41      139.49     1       66.09      42
result 2 to 3     544.83     41      139.49     1       66.09      42
====== ========== ========== ======= ========== ======= ========== =======

The same script on the placed database, with the clock ideal inside each copy,
shows what the tree and its repair changed:

====== ============== ============== ============== ==============
Bus    SS setup, ps   SS setup, ps   FF hold, ps    FF hold, ps
       placed         clock tree     placed         clock tree
====== ============== ============== ============== ==============
chain  612.71         521.44         42.90          53.84
result 656.72         544.83         49.98          66.09
====== ============== ============== ============== ==============

Setup lost about 90 ps. At SS the east register of copy 0 is clocked 246 ps
after the clock pin (late) and the west register of copy 1 212 ps after it
(early). The hold repair also put buffers between the west inputs and their
registers, two on ``chain[32]`` and three on ``result[41]``::

    247.55  247.55   clock network delay (propagated)
            ^ u_copy0/u_merger.result_out[41]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
      0.74   12.99   31.28  475.89 v u_copy1/hold6734/Y (BUFx4_ASAP7_75t_L)
    ...
    211.66 1115.86   clock network delay (propagated)
    544.83   slack (MET)

Hold at FF gained 11 to 16 ps. The worst hold bit, ``chain[513]``
(``first``), has a 16 fF net behind the output buffer of copy 0.

In ``runs.csv`` the slack columns of the two harness rows hold the worst
interface bits (setup at SS, hold at FF), and the cell column counts the
harness's instances.

Failing cases
-------------

Each bad input failed as it must, on the same layout and at SS:

* ``--edit-view tests/cases/harness/shifted_output_pin.def.sed`` moves
  ``result_out[7]`` to y = 300 um in a copy of the DEF, and the abutment check
  failed with ``copy 0 result_out[7] to copy 1 result_in[7]: y 299.984-300.016
  against 261.248-261.280`` for each pair.
* ``--extra-sdc tests/cases/harness/false_path.sdc`` cuts one bit from
  timing, and flat timing failed with ``result bit 3 from copy 1 to copy 2 is
  unconstrained``.
* A parasitics file that does not exist ended the run with
  ``harness: FAIL, missing file``.

Model comparison
----------------

The harness script also times the harness with the block's Liberty views when
they are given (``--models "SS=FILE FF=FILE"``) and fails when any interface
bit differs from flat timing by more than 10 ps in setup or hold. The views
have not been written yet, so the comparison was not run on them. To try the
step, views were written from this clock tree database with the estimated
parasitics, outside the project (``build/harness/trial_model/``). They
differed from flat timing by up to 26.5 ps. In each copy pair 52 of the 593
bits were more than 10 ps off at SS (20 chain bits, among them ``chain[513]``,
and result bits 4 to 35) and 45 at FF. These trial views are not the hand-off views, so the figure says nothing yet
about the requirement.

Not checked
-----------

The parasitics are estimates from the placement, not extraction from the
routed database, and the block netlist is the clock tree stage's. The clock
distribution of the chip is ideal here. Every figure will change once the
routed netlist and its SPEF are used.
