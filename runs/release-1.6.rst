Release 1.6 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
``7073f5b`` with an empty build folder, on eight threads. That commit holds
the sign-off record renewed with ``--record`` on the same code. It rebuilt
the block from synthesis to release 1.5's ECO layout, applied the scan output
ECO, ran the sign-off command with its release bars on both databases, wrote
the hand-off views of both modes from the ECO's database and ran every own
check on the ECO's layout from the ECO's patched copy of the project. It took
81 minutes. Excerpts are in ``signoff/reports/release-1.6.txt``, where
the lines of the deliberate cases are marked.

::

    SIGNOFF PASS kumquat_bsel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kumquat_bsel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed, and every deliberate case failed as it must: those
of the hold census (with the new one over the bar of 2,000), the hold drift,
the harness's interface hold and feed-through, both model agreements, the
views, the strip (with the new arc from ``scan_en``), the scan capture, the
scan enable paths, the scan output slack, the floorplan check's chain ends
and the four-state check of the netlist. The figures equal those of the
record run (``runs/scan-out-eco.rst``).

================================ ==================== ====================
Figure                           Release 1.5          Release 1.6
                                 (``b986c82``)        (``7073f5b``)
================================ ==================== ====================
``scan_out`` in shift            two cycles, from     one cycle, from
                                 ``scan_en``          registers: setup
                                                      +4,834.4 ps SS, hold
                                                      +52.9 ps FF
``scan_out`` in func             constant             +241.6 ps setup SS
setup slack, SS, func            +45.2 ps             +45.2 ps
setup slack, SS, shift           3.82 ns              3.80 ns
hold slack, FF, both modes       +5.1 ps              +5.1 ps
``scan_en`` hold in shift, FF    +20.8 ps             +20.8 ps
port hold at FF, in / out        +13.3 / +46.0 ps     +13.4 / +45.8 ps
hold buffers                     696                  698
power at the workload            27.60 mW             27.63 mW
standard-cell area               6,194.2 um2          6,200.2 um2
placed cells (besides taps)      38,979               38,997
SLVT share                       4.9 %                4.9 %
clock insertion, SS / TT / FF    276 / 211 / 174 ps   276 / 211 / 174 ps
clock skew, SS / TT / FF         56 / 40 / 30 ps      56 / 40 / 30 ps
IR drop                          0.77 %               0.77 %
strip, worst interface hold, FF  13.7 ps              13.8 ps
strip paths a corner             3,033 / 3,165        3,097 / 3,101
(func / shift)
harness seams, hold at FF        62.6 ps              62.6 ps
model agreement, worst           2.77 ps func,        2.77 ps func,
                                 5.22 ps shift        5.22 ps shift
================================ ==================== ====================

Release 1.5's own sign-off passed on its rebuilt database, whose DEF the
ECO's ``[frozen]`` check read as its start.

Other runs: ``make ci`` from ``.ci/run`` on clean clones of ``7073f5b`` and of
release 1.5 with an empty HOME, given in the README. Not run: the gating proof
and the block-level mutant proofs, whose inputs did not change, power for any
workload but the bench's, and a gate-level simulation with delays of a
capture at the shift clock.
