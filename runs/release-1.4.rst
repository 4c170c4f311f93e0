Release 1.4 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
``03df5ab`` with an empty build folder, on eight threads. That commit holds
the sign-off record renewed with ``--record`` on ``c54fb97`` and the two-lane
``make ci``. It rebuilt the block from synthesis to the ECO layout and its
GDS, ran the sign-off command with its release bars, wrote the hand-off views
and ran every own check on them. It took 38 minutes. Excerpts are in
``signoff/reports/release-1.4.txt``.

::

    SIGNOFF PASS kumquat_bsel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed, and every deliberate fault of the hold census, the
hold drift, the views and the strip failed as it must. The figures equal
those of the record run, because the flow is repeatable on a fixed thread
count.

================================ ==================== ====================
Figure                           Release 1.3          Release 1.4
                                 (``a51b1de``)        (``03df5ab``)
================================ ==================== ====================
setup slack, SS, func            +24.3 ps             +46.5 ps
setup slack, SS, shift           4.40 ns              4.40 ns
hold slack, FF                   +7.9 ps              +2.0 ps
port hold at FF, in / out        +52.2 / +40.2 ps     +18.2 / +45.8 ps
hold buffers                     2,402                930
power at the workload            27.65 mW             27.61 mW
standard-cell area               6,310.2 um2          6,213.7 um2
placed cells (besides taps)      40,647               39,213
SLVT share                       3.8 %                4.9 %
clock insertion, SS / TT / FF    280 / 214 / 177 ps   276 / 211 / 174 ps
clock skew, SS / TT / FF         57 / 40 / 30 ps      56 / 40 / 30 ps
IR drop                          0.77 %               0.77 %
strip, worst hold at FF          18.1 ps              21.1 ps
harness seams, hold at FF        100.0 ps             67.5 ps
================================ ==================== ====================

Other runs: ``make ci`` of release 1.3 (``f44e1b5``) from ``.ci/run`` on a
clean clone with an empty HOME passed in 30 minutes, on a machine that ran
nothing else then. Not run: the gating proof and the block-level mutant
proofs, whose inputs did not change, and power for any workload but the
bench's.
