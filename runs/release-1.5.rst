Release 1.5 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
``b986c82`` with an empty build folder, on eight threads. That commit holds
the sign-off record renewed with ``--record`` on the same content. It rebuilt
the block from synthesis to the ECO layout and its GDS, ran the sign-off
command with its release bars, wrote the hand-off views of both modes and ran
every own check on them. It took 39 minutes. Excerpts are in
``signoff/reports/release-1.5.txt``, where the lines of the deliberate cases
are marked.

::

    SIGNOFF PASS kumquat_bsel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed, and every deliberate case of the hold census, the
hold drift, the harness's interface hold, both model agreements, the views
and the strip failed as it must. The figures equal those of the record run.

================================ ==================== ====================
Figure                           Release 1.4          Release 1.5
                                 (``03df5ab``)        (``b986c82``)
================================ ==================== ====================
setup slack, SS, func            +46.5 ps             +45.2 ps
setup slack, SS, shift           4.40 ns, registers   3.82 ns, from
                                 only                 ``scan_en``
hold slack, FF, both modes       +2.0 ps              +5.1 ps
``scan_en`` hold in shift, FF    not timed            +20.8 ps
port hold at FF, in / out        +18.2 / +45.8 ps     +13.3 / +46.0 ps
hold buffers                     930                  696
power at the workload            27.61 mW             27.60 mW
standard-cell area               6,213.7 um2          6,194.2 um2
placed cells (besides taps)      39,213               38,979
SLVT share                       4.9 %                4.9 %
clock insertion, SS / TT / FF    276 / 211 / 174 ps   276 / 211 / 174 ps
clock skew, SS / TT / FF         56 / 40 / 30 ps      56 / 40 / 30 ps
IR drop                          0.77 %               0.77 %
strip, worst interface hold, FF  21.1 ps              13.7 ps
strip modes                      func                 func and shift
harness seams, hold at FF        67.5 ps              62.6 ps
model agreement, worst           func only            2.77 ps func,
                                                      5.22 ps shift
================================ ==================== ====================

The interface hold at FF fell from 21.1 to 13.7 ps at copy 0's chain inputs,
because the ECO no longer starts the inputs 6 ps early once it reads
sign-off's parasitics (``runs/hold-extraction.rst``). It keeps the 6 ps bar
with 7.7 ps to spare.

Other runs: ``make ci`` from ``.ci/run`` on a clean clone with an empty HOME,
given in the README. Not run: the gating proof and the block-level mutant
proofs, whose inputs did not change, power for any workload but the bench's,
and a gate-level simulation with delays of a capture at the shift clock.
