Scan output register ECO
========================

Release 1.5 drove each ``scan_out[i]`` from the last flip-flop of chain i
through an AND gate with ``scan_en``, then up to six repeaters and a port
buffer. That gate made a path from the ``scan_en`` port to the ``scan_out``
port inside one shift cycle. The specification's shift budget gives every
port half the 10 ns period outside the block, which left that path -27 ps
before any cell delay, so release 1.5 timed it over two shift cycles. Under
that exception the captured value of each chain's last flip-flop, which
reached ``scan_out`` only in the first unload cycle, was never timed: 16
flip-flops a copy (row SC-1 of *Kumquat-BSEL design review*). The cause was
the gate, not the budget. A scan output driven from a register meets the
same budget with nearly 4.9 ns to spare.

Change
------

``eco/scan_out.tcl`` runs on release 1.5's final database (``7_eco.odb``),
which ``make`` rebuilds unchanged, and writes ``8_scan_out.odb``. For each
chain it adds a ``DFFHQx4`` register, ``scan_out_register_<i>``, in front of
the port buffer that drives ``scan_out[i]``. The wire that reached the port
buffer from the gate now ends at the register's D pin, and the register's Q
drives the port buffer. The gate, its repeaters and the port buffer keep
their places, so no start cell moves or goes. In functional mode ``scan_en``
holds D low, so ``scan_out`` stays low from the first clock edge, and the
locked testbench judges the ECO's netlist unchanged. In shift the register is
one more element at the end of each chain, and after a capture cycle it
presents 0 in the first unload cycle and the last scan flip-flop's captured
value in the second.

This form was chosen because it keeps every start cell and the port buffer
that the chip sees, and it needs no scan multiplexer: the gate in front of
the register already gives the shift path and the functional 0. A register
behind the port buffer would have driven the port without a buffer, and a
scan flip-flop with its data input tied high would have left the gate
unused. ``DFFHQx4`` is the kit's only flip-flop with a true output, which
keeps ``scan_out`` low in functional mode without an inverter.

The change adds cells, so it is a functional ECO and not a metal-only one.
Each register is placed beside its port buffer, in the south rows, after the
fill in a 3 um window around the buffers is taken out. Every other cell is
locked during legalization. The register hangs on the nearest leaf of the
ungated tree, found by walking the tree from ``clk`` through buffers only,
so none lands behind a clock gate. The touched nets are rerouted, hold at the
new D pins is repaired with ``HB4xp67`` delay cells up to a 15 ps target on
the router's extraction, which reads the clock wires lighter than sign-off
does, and the rows are filled again. The stage fails on any negative slack at
a register or scan output, a new slew or capacitance miss or a routing
violation. It extends each chain of the scan definition by its register
(``8_scan_out_scan_chains.def``).

The ECO's sign-off configuration, ``signoff/kumquat_bsel_eco.toml``, includes
the same locked limits and the shared settings, names the ECO's DEF and GDS,
uses ``func``'s constraints unchanged and a copy of ``shift``'s without the
two-cycle exception, which ``make`` writes by patching a copy of the project
(``eco/shift_sdc.patch``). Its ``[frozen]`` table compares the ECO's layout
with release 1.5's final DEF as the same run rebuilt it, keeping the ports,
pin shapes, pin order, outline, placement and clock tree, with the sixteen
registers excepted as the tree's new sinks. Its goals were set before the
first sign-off run from what the change needs.

ECO stage
---------

From the stage's log (router's extraction, FF for hold, SS for setup, in ps)::

    scan out eco: 67 register leaves on the ungated tree
    scan out eco: 295 fill cells taken out below y 4.485 um, x 56.697 to 79.275 um
    scan out eco: routed, chain  7, D setup   3918.4 hold   12.4 ps, scan_out setup   4812.3 hold   34.2 ps
    scan out eco: routed, chain 15, D setup   4371.7 hold   10.4 ps, scan_out setup   4811.7 hold   33.8 ps
    scan out eco: round 1, chain 7, 1 delay cells in front of D, the last hold69937239
    scan out eco: round 1, chain 15, 1 delay cells in front of D, the last hold69937240
    scan out eco: slew misses 0 before, 0 after; capacitance misses 0 before, 0 after
    scan out eco: decap in the window 82.73 um2 before, 76.34 um2 after
    scan out eco: 16 registers, 2 delay cells, 295 fill cells taken out

Chains 7 and 15 start their D paths at their last scan flip-flops, 12.4 and
10.4 ps of hold, and took one delay cell each (52.0 and 48.1 ps after). The
worst hold from ``scan_en`` at a register is at chain 3, 30.3 ps here.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on ``325393a`` (the record run)
rebuilt release 1.5, applied the ECO and ran both configurations. Of the own
checks only the views manifest case failed, because it still edited release
1.5's DEF entry of the sign-off report and so changed nothing; ``a245632``
patches it for the ECO and makes it fail when its edit changes nothing, and
it then failed as it must::

    SIGNOFF PASS kumquat_bsel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kumquat_bsel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's ``[frozen]`` check against release 1.5's final DEF::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass placement: 0 changes
    pass clock_tree: 0 changes
    note: clock_tree: frozen.except allows 16 changes
    figures: cells_added=18 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=37

Two earlier runs did not count. The first whole sign-off of the ECO, before
its record existed, failed only the record check. A first record run was
spoiled because the ECO stage's script changed while it ran, so make built
the ECO again after sign-off had judged it and the views found a GDS that
sign-off had not judged; its floorplan check, hold path reading and hold
drift also failed on the ECO's layout, which led to the patched floorplan
check and hold path reading and to the ECO writing its own port hold.

Every goal held: 18 cells added (16 registers and 2 delay cells, at most 32),
none removed, resized or moved, and 37 nets routed again (at most 64). The
check does not count fill, so the 295 fill cells taken out and the 289 put
back are not among the figures. A trial with ``logic`` kept as well failed
on exactly the 16 ``scan_out`` outputs, whose logic now starts at the
registers, which is the change itself, so ``logic`` is not kept.

``make scan-out-slack`` reads sign-off's timing tables (ps)::

    scan out slack: func  SS setup     241.6 ps at scan_out[4] from scan_out_register_4/Q
    scan out slack: func  FF hold       52.9 ps at scan_out[14] from scan_out_register_14/Q
    scan out slack: shift SS setup    4834.4 ps at scan_out[4] from scan_out_register_4/Q
    scan out slack: shift SS hold      102.4 ps at scan_out[9] from scan_out_register_9/Q
    scan out slack: shift FF hold       52.9 ps at scan_out[14] from scan_out_register_14/Q

Every ``scan_out`` path starts at a register in both modes and at every
corner. The same script on release 1.5's sign-off fails, because its
``scan_out`` paths start at the chains' last flip-flops. ``make
scan-enable-paths`` finds no path from ``scan_en`` to a port, and times the
16 new D pins at 128.3 ps of hold at SS and 73.3 ps at FF (register 3).

Figures
-------

================================ ==================== ====================
Figure                           Release 1.5          ECO
================================ ==================== ====================
``scan_out`` in shift, setup SS  two cycles, from     +4,834.4 ps, one
                                 ``scan_en``          cycle, from registers
``scan_out`` in shift, hold FF   +107.7 ps (through   +52.9 ps
                                 ``scan_en``)
``scan_out`` in func, setup SS   not timed (constant) +241.6 ps
setup slack, SS, func            +45.2 ps             +45.2 ps
setup slack, SS, shift           3.818 ns             3.797 ns (``scan_en``
                                                      to a register)
hold slack, FF and SS            +5.1 / +21.5 ps      +5.1 / +21.5 ps
port hold at FF, in / out        +13.3 / +46.0 ps     +13.4 / +45.8 ps
standard-cell area               6,194.2 um2          6,200.2 um2
placed cells (besides taps)      38,979               38,997
hold buffers (census)            696                  698
power at the workload            27.60 mW             27.63 mW
SLVT share                       4.9 %                4.9 %
insertion, SS / TT / FF          276 / 211 / 174 ps   276 / 211 / 174 ps
skew, SS / TT / FF               56 / 40 / 30 ps      56 / 40 / 30 ps
IR drop                          0.77 %               0.77 %
strip, worst interface hold FF   13.7 ps              13.8 ps
strip ``scan_out`` hold, FF      37.1 ps (registers)  29.1 ps, both modes
model agreement, worst           2.77 / 5.22 ps       2.77 / 5.22 ps
================================ ==================== ====================

The registers add 6.0 um2 of cells, 16 ``DFFHQx4`` and 2 ``HB4xp67``, and
0.03 mW at the workload, almost all of it their clock.

Checks of the change
--------------------

* Scan shift and capture (``make signoff``'s scan check on the ECO's
  netlist, with the ECO's copy of the simulation): the walking one and
  random patterns through every chain of 467 or 468 elements, then a load,
  one capture cycle with ``scan_en`` low and an unload, checking every
  element's captured value at ``scan_out`` in chain order, the register's 0
  first and the former last flip-flop's value second, and ``scan_out`` in the
  capture cycle and the cycle after it. Cases: a scan definition without
  chain 5's register, and chain 5's register made inverting, each fail.
* Four-state check of the ECO's netlist (``make xcheck-netlist``): the
  bench's reset run, 97,379 cycles, no unknown control output after reset,
  ``scan_out`` included. Case: chain 3's register without a clock fails.
* Equivalence: sign-off's ``equiv`` and ``rtl`` checks of the ECO's netlist
  pass in functional mode with ``scan_en`` held at 0, where ``scan_out`` is
  not compared.
* The floorplan check fails unless every chain ends in a register, and fails
  on release 1.5's layout. The strip and the harness fail on any path from an
  input to ``scan_out`` without a register, each with a case that puts one
  back.

Not checked
-----------

* The ECO's hold target of 15 ps at D is reached on the router's extraction;
  sign-off's reading of the same pins is not read back into the stage.
* The capture check takes its expected values from the flip-flops' own
  states after the capture edge, so it proves the order and polarity of the
  unload, not that the captured values are the design's right ones. It runs
  without delays and with ``rst_n`` low.
* A register whose D bypassed the gate would pass the capture check; the
  scan enable paths check, which needs a path from ``scan_en`` to every
  register, stands for it.
* The flow's own functional constraints still leave ``scan_out`` without a
  setup check, because the flow is not run again; sign-off times it.
