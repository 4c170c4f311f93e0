Leakage recovery at the ECO
===========================

Release 1.1 signs off with 33.0 ps of setup slack at SS, and 4,130 of its
42,145 placed cells (9.8 %) are SLVT. Most of those cells sit on paths that
have far more slack than the worst one. ``flow/vt_recover.tcl`` now runs in
the ECO after its routing and fill and before the database is written. It
returns SLVT cells to their LVT twins wherever the routed layout has the
setup slack to give. An ASAP7 cell and its twin share their size, pins and
obstructions in the LEF (all 212 SLVT cells of the kit were compared) and
differ only in the threshold implant. A swap therefore needs no placement or
routing, and the GDS that the Makefile streams from the ECO's DEF picks up
the LVT cell layouts.

How the step works
------------------

The step extracts the routed wires again and reads them at both corners.
It lists every SLVT cell that has an LVT twin in the libraries, leaving out
cells on the clock network and dont_touch cells, and sorts them by the worst
setup slack through their outputs, most slack first. Fill and decap cells are
left as they are, because they have no timing view and sign-off counts no
leakage for them. Each cell is then swapped and timed incrementally. The swap
is taken back if worst setup at SS falls below ``VT_RECOVER_SETUP_MARGIN``
(``flow/config.mk``) or worst hold at FF falls below its value before the
step. Slew and load violations are counted after every 50 kept swaps, because
the count scans the whole design. A batch that raises the count is taken back
and tried again one cell at a time with the count checked after each. The
flow times the ``func`` mode. The ``shift`` mode is timed once at the end, on
the same wires, and the step fails if its setup is below the margin or its
hold is negative. The flow's functional constraints leave the setup of
``scan_out`` to the shift mode, so that false path is taken off for the shift
timing. The functional constraints are then read again, and the
step fails unless they give the same worst setup and hold as before the shift
timing.

The step keeps its extraction as ``7_eco_vt.spef`` among the results and its
power reports as ``vt_recover_power_slow.json`` and
``vt_recover_power_fast.json`` among the reports. If you change the margin in
``flow/config.mk``, make rebuilds the layout from the floorplan, because that
stage hashes the whole file.

Margin
------

The target for the next release is at least 20 ps of setup slack at SS in
sign-off's timing, in both modes. The ECO times the layout with the router's
own extraction and the flow's functional constraints, and those read most
endpoints pessimistic against sign-off, but not all of them. On release 1.1
the router's worst setup slack was 29.09 ps against sign-off's 32.98 ps. The
router's slack at every setup endpoint within 200 ps of a miss at SS was
compared with sign-off's slack of the same endpoint, which sign-off keeps in
its ``timing/func/SS`` folder.

=================================== ============== ==============
Router slack minus sign-off slack   Release 1.1    After recovery
=================================== ============== ==============
endpoints compared                  1,582          1,926
mean                                -5.29 ps       -5.86 ps
90th percentile                     -3.21 ps       -3.50 ps
largest                             +2.23 ps       +2.32 ps
=================================== ============== ==============

The router thus reads up to 2.23 ps more slack than sign-off at some
endpoints (``u_correlation.u_average.step[205]$_DFF_P_/D`` on release 1.1). The
margin is the 20 ps target plus that loss, rounded up to whole picoseconds,
which gives 23 ps. This is the setup counterpart of the hold drift in
``runs/hold-causes.rst``, where hold lost at most 1.19 ps from the ECO to
sign-off. After the recovery the largest loss was 2.32 ps, still inside the
3 ps that the margin keeps above the target.

Run on release 1.1's layout
---------------------------

The step ran on a copy of the routed ECO database of the release 1.1 run
(commit ``c82c174``, ``7_eco.odb``), with the flow's libraries, constraints
and settings. A small driver set the router up as ``flow/eco.tcl`` has it
where the step is sourced (both corners, the router's timing settings, the
functional constraints read again), ran the step and wrote the database, DEF
and netlist as the ECO does. It used four threads. The step printed::

    vt recovery: 4130 SLVT cells with an LVT twin, 0 on the clock network, 0 dont_touch, 4130 to try
    vt recovery: before, setup 29.09 ps at SS, hold 8.86 ps at FF and 31.11 ps at SS, 0 slew and load violations
    vt recovery: 2799 of 4130 SLVT cells returned to LVT, 1331 SLVT cells left
    vt recovery: 1331 kept SLVT for setup, 0 for hold, 0 for slew or load
    vt recovery: leakage at SS (slow corner, 100 C) 1.4416 mW before, 1.3673 mW after, 0.0743 mW saved
    vt recovery: leakage at FF (fast corner) 0.9394 mW before, 0.9309 mW after
    vt recovery: func setup at SS 29.09 ps before, 23.01 ps after (margin 23.0 ps)
    vt recovery: func hold at FF 8.86 ps before, 8.86 ps after; at SS 31.11 ps before, 31.11 ps after
    vt recovery: 0 slew and load violations before, 0 after
    vt recovery: shift setup at SS 4399.66 ps, hold at FF 8.86 ps

The step took 18 s on four threads. A repeated run gave the same DEF and
netlist, byte for byte, and a fresh run of the router on the written database
read the same 23.01 ps and 8.86 ps as the step's incremental timing.

``make eco THREADS=4`` then ran on a clean clone of ``c82c174`` with the
step's commits applied, and rebuilt the block from synthesis to the ECO's GDS
in 3 min 9 s. Its ECO read 29.09 ps of setup and 8.86 ps of hold before the
step, as release 1.1's ECO did, the step printed the same lines, and the
ECO's ``7_eco.def`` is byte for byte the DEF that sign-off judged below.

The step uses OpenROAD's commands alone. In OpenROAD, on release 1.1's DEF
with OpenROAD's own extraction, it read 32.98 ps before the step and returned
2,926 cells to LVT at the same margin, but it took 40 minutes. Each
incremental worst slack query costs 30 to 50 ms there, against about 2 ms in
the router.

The leakage that the step prints is that of the corners the flow loads, SS
at 100 C and FF. It includes the seven SRAMs' 0.902 mW, which their
typical-only views give at every corner. The standard cells alone leak
0.539 mW at SS before and 0.465 mW after (13.8 % less).

Sign-off on the recovered layout
--------------------------------

Sign-off's timing and power groups ran on the new DEF. The configuration
names ``build/flow/results/asap7/kumquat_bsel/base/7_eco.def``, so a clean
clone of ``c82c174`` was given a build folder of its own that holds the new
DEF and GDS at those paths and the release's synthesized netlist. The
configuration was not changed. From the clone's root, with ``$MAIN`` the
working checkout::

    signoff run signoff/kumquat_bsel.toml --only timing,power -j 4 --out $MAIN/build/vt_recover/signoff

::

    PASS  electrical   13 of 13 items passed, 244 s
    PASS  slack        36 of 36 items passed, 246 s
    PASS  power        3 of 3 items passed, 358 s
    SIGNOFF PARTIAL kumquat_bsel (not signed off): 9 passed; not run: lock, design, bench, ...

The release column is the whole release 1.1 sign-off. Slack is in ps.

=================================== ================ ================
Figure                              Release 1.1      After recovery
=================================== ================ ================
SLVT cells (of 42,145)              4,130 (9.8 %)    1,331 (3.2 %)
setup, func, SS                     +32.98           +25.92
setup, func, TT / FF                +170.2 / +208.3  +145.0 / +193.8
setup, shift, SS (to ``scan_out``)  +4,419.1         +4,419.1
setup, shift, SS (other endpoints)  +4,677.1         +4,641.0
hold, func and shift, FF / SS       +8.60 / +30.68   +8.60 / +30.68
output ports, hold at FF            +39.19           +39.19
slew and capacitance                clean            clean
leakage at TT                       0.9846 mW        0.9645 mW
of it standard cells                0.0823 mW        0.0622 mW
of it SLVT cells                    0.0358 mW        0.0134 mW
power at the workload, TT           32.997 mW        32.958 mW
combinational power                 1.476 mW         1.437 mW
=================================== ================ ================

Leakage at TT, sign-off's power corner, falls by 0.0201 mW (2.0 % of the
block's leakage, 24.4 % of the standard cells'). Most of the block's leakage
is the SRAMs', which the step cannot touch, and those figures rest on their
typical-only views, so they are estimates. The worst setup path at SS moved
from ``u_chain.chain_west[176]`` into ``u_transform.row_imag[1][3][16]`` to
``u_correlation.u_average.stored[0]`` into
``u_correlation.u_average.adjusted[23]``. Hold did not move at any corner.

The clock gates' enable checks are library setup checks and are timed with
every other endpoint, so the setup figures include them. Their worst slack at
SS in the router's timing fell from 300.0 to 275.0 ps
(``u_transform.u_stage1_gate``). Sign-off lists no separate gating item for
this design in either run.

Failing cases
-------------

Two runs of the same driver must fail, and did. With
``VT_RECOVER_SETUP_MARGIN=5000`` on the make command line the step swapped
nothing, since setup was already below the margin, and then stopped at the
shift mode with this error::

    vt recovery: the shift mode misses its margin

With the setting taken out of the configuration, the step stopped with a Tcl
error on the missing variable before it swapped anything.

A third run added a 200 ps slew limit to the constraints ahead of the step,
which 677 pins already missed. Nine batches raised the count and were tried
again one cell at a time, and 11 cells kept SLVT for slew. The count stayed
at 677.

Not checked
-----------

* The margin holds for the router's extraction. A flow that times the ECO
  with another extraction must measure its loss against sign-off again.
* Sign-off ran only its timing and power groups. Placement, routing, DRC,
  LVS, IR drop, the record and the function checks were not run on the new
  layout, nor were the project's own checks (hold census, clock report, scan
  shift, views, model agreement and strip).
* The next whole sign-off will fail its record check until
  ``runs/signoff.csv`` is renewed with ``--record``, because setup slack moves
  by more than 2 %.
* The check that the functional constraints time as before after the shift
  mode was not seen to fail.
* The margin rests on one layout's endpoint comparison. A layout whose
  router-to-sign-off loss exceeds 3 ps at an endpoint near the margin can end
  below 20 ps at sign-off.

Bounded recovery
----------------

On release 1.3 the step lowered the router's worst setup at SS from 23.49 to
23.01 ps, and sign-off's to +24.3 ps, for about 0.02 mW of leakage at TT,
because it swapped cells until the worst path reached its margin. Release
1.4 bounds it. The step reads the worst setup slack at SS before it swaps
anything, and a cell is swapped only where the worst path through it keeps
that slack plus ``VT_RECOVER_SIGNOFF_LOSS`` (3 ps, the 2.32 ps that the router
was seen to read better than sign-off at an endpoint, rounded up). A swap is
taken back if the worst slack of the design then falls below its value before
the step, or hold at FF below its value before the step. The setup margin of
23 ps is gone. The paths that the bound keeps from swapping are those within
3 ps of the worst, so the step can't set sign-off's worst path.

The ECO of the release 1.4 layout printed (release run on ``03df5ab``, the
same on ``c54fb97``)::

    vt recovery: paths through a swapped cell keep at least 43.42 ps at SS
    vt recovery: 3198 of 5115 SLVT cells returned to LVT, 1917 SLVT cells left
    vt recovery: leakage at SS (slow corner, 100 C) 1.4659 mW before, 1.3871 mW after, 0.0788 mW saved
    vt recovery: leakage at FF (fast corner) 0.9420 mW before, 0.9330 mW after
    vt recovery: func setup at SS 40.42 ps before, 40.67 ps after (bound 43.42 ps)
    vt recovery: func hold at FF 5.60 ps before, 5.60 ps after; at SS 24.96 ps before, 24.96 ps after

The bounded step keeps 0.0788 mW of leakage at SS and 0.009 mW at FF, and
leaves 1,917 SLVT cells (4.9 % of the placed cells). Worst setup rose by
0.25 ps during the step, which was not traced. Sign-off's worst
setup at SS in ``func`` is +46.5 ps on this layout (``runs/setup-margin.rst``),
and its leakage at TT 0.971 mW.

Not checked: the bound rests on the same endpoint comparison as the margin
before it, and was not measured again on the release 1.4 layout.
