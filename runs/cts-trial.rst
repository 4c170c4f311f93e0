Trial clock tree on the reference placement
===========================================

This run builds the trial clock tree of the plan on the reference placement
``place-u87-repair`` (RTL 8412c9f, 38,951 placed cells, 7,463 flip-flops,
105.948 x 370.818 um die). The clock tree stage of the stock flow ran in
``build/cts/`` with ``flow/cts.mk`` included after ``flow/config.mk``, on four
threads. ``scripts/clock_tree_report.tcl`` then measured every register and
macro clock pin at SS, TT and FF.

The stock tree builder met the budget with the settings of ``flow/cts.mk``
alone (LVT buffers, clock wires priced as M5, the largest LVT buffer at the
root). No trunk of our own was needed. The one fault was in how the SRAM clock
pins joined the tree, described below.

SRAM clock pins
---------------

The SRAM clock pins are taken off before the tree is built and put back after.
In the first version each pin went onto the net of the nearest register leaf.
The correlation macros have their clock pin at the top corner of the macro,
at the north edge of the core, and the nearest leaf driver was 47 to 51 um
away. A macro clock pin also loads 25 fF, as much as a whole leaf of
registers, so those leaves slowed down with every register on them::

    clock report: macros 274.6 to 308.6 ps
    clock report: 1189 port registers 251.0 to 279.0 ps, at most 20.8 ps from the mean
    clock report: insertion 308.6 ps (limit 350), skew 57.6 ps (limit 80)

The fix gives each SRAM a leaf buffer of its own beside its clock pin, driven
from the parent of the nearest register leaf. A copy of the leaf buffer
(such as a BUFx8) still left the correlation macros 20 ps behind the
registers. A BUFx16f brings all seven macros inside the register spread.

=================================== ========= ======= ====================
SRAM clock connection (SS)          Insertion Skew    Port registers from
                                    ps        ps      the mean, ps
=================================== ========= ======= ====================
On the nearest leaf net             308.6     57.6    20.8
Copy of the leaf buffer on parent   280.6     29.7    7.7
BUFx16f on parent (final)           270.3     19.4    7.7
=================================== ========= ======= ====================

Results
-------

The final tree has 392 buffers on seven levels behind the root and 335 leaf
buffers for 7,463 registers, plus seven SRAM leaf buffers. The figures below
are the midpoint of early and late arrival, from the clk port, with clock
wires estimated from the placement at the M5 value. The first set is the
router's estimate on the database. The second is OpenROAD's on a DEF of the
same database, which prices every clock wire as M5 where the router prices the
upper trunk by the layers it will be routed on.

====== ============= ============= ======= =========== ========== ========= ======
Corner Registers, ps Macros, ps    Mean,   Port regs   Insertion, Skew, ps  Result
                                   ps      from mean,  ps (≤ 350) (≤ 80)
                                           ps
====== ============= ============= ======= =========== ========== ========= ======
SS     251.0–270.3   253.0–270.0   258.7   7.7         270.3      19.4      pass
TT     190.3–207.3   193.3–207.5   197.4   6.2         207.5      17.2      pass
FF     156.1–171.4   159.7–172.7   163.0   6.2         172.7      16.7      pass
SS (a) 280.6–307.2   285.6–307.1   290.7   11.0        307.2      26.6      pass
TT (a) 215.1–239.1   220.8–239.9   224.7   9.9         239.9      24.8      pass
FF (a) 178.2–200.6   184.3–202.2   187.5   9.6         202.2      24.0      pass
====== ============= ============= ======= =========== ========== ========= ======

(a) OpenROAD on the DEF.

The 1,189 port registers are the 1,186 west and east repeater registers of
both chains, the first reset stage and the two strap registers. Every scan
chain ends on a repeater register, so the chain ends add none. The port
registers are within 11 ps of the register mean at every corner, against the
30 ps that sign-off allows.

The latest register at SS sits behind a clock gate of the transform. Its path,
without derates, splits against the budget of the plan as follows.

==================== ========== ===========================================
Part                 Delay, ps  Cells
==================== ========== ===========================================
Root                 50.2       clk port wire and the BUFx24 root (budget 20)
Trunk                97.0       BUFx16f and BUFx12f (budget 150)
Local tree and gate  128.8      ICGx2, BUFx24, BUFx12f and BUFx8 (budget 150)
Total                276.0      (budget 320)
==================== ========== ===========================================

The root takes 30 ps more than its share and the trunk 53 ps less, so the
total stays inside the budget.

After the tree the hook read ``constraints/func.sdc`` again with the tree
marked built and repaired timing at SS. Setup came to +16.4 ps and hold to
+8.6 ps, with 176 buffers and 1,177 hold buffers added. The placed standard
cells then cover 6,335 um² without taps (6,173 um² at placement).

Scan
----

The placement carries 7,463 scan flip-flops in sixteen chains of 466 and 467,
with 17,268 um of chain wire by the Manhattan estimate. Both reset stages and
the two strap registers are inside chains, none at an end. After the
clock tree and repair every chain still runs from ``scan_in[i]`` to
``scan_out[i]`` through all its flip-flops. The repair put inverter pairs on
some chains, so the parity of each chain still equals its length. The
``scan_en`` tree has 226 buffers and inverters and at most 66 loads on a net.

Equivalence
-----------

``make equivalence`` proved the placed netlist of this run equal to the RTL,
with ``scan_out`` off both designs and ``scan_en`` held low. It took 15 s on
four threads with the synthesis stages as hints and 128 s without them.

Failing cases
-------------

Each check was run once on a bad input and failed as it should:

* ``scripts/clock_tree_report.tcl`` on ``tests/cases/clock/unclocked_macro.def``
  with ``tests/cases/clock/unclocked_macro.sdc`` exited 1 with
  ``clock report: FAIL at SS: sinks without a clock``. The same layout with
  the pin connected passed.
* ``make equivalence-case`` applies ``tests/cases/equivalence/swapped_outputs.sed``
  to the netlist, and the equivalence checker exited 1 (not equivalent).
  With a 20 s budget the check ended with exit 2 and ``make equivalence``
  failed with it.
* ``flow/cts_pre.tcl`` on a floorplan database, before placement buffered
  ``scan_en``, stopped with ``scan: a scan_en net drives 7410 pins, so scan_en
  has no buffer tree``.

Not checked
-----------

All figures are estimates from the placement before routing. The SRAM clock
pin load comes from the macros' typical view alone, at every corner. The
trunk is not held to M6 and M7 yet: the tree builder gives its top levels a
rule of double spacing, and the layers are left to the router. The tree ran
on a copy of the reference placement, since ``flow/config.mk`` does not
include ``flow/cts.mk`` yet. Hold was repaired at SS only, because the flow
loads one corner.
