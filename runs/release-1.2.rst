Release 1.2 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
``c507c6a`` with an empty build folder, on eight threads. It rebuilt the block
from synthesis to the ECO layout and its GDS, ran the sign-off command with
its release bars, wrote the hand-off views and ran every own check on them.
It took 16 minutes. Excerpts are in ``signoff/reports/release-1.2.txt``.

Release 1.2 gates ten more register groups of the RTL (``4a3bdac``, reason and
results in ``runs/clock-gating.rst``), returns SLVT cells to LVT in the ECO
(``runs/vt-recovery.rst``) and holds the outline of release 1.1. The bench,
the model and the lock are those of release 1.1.

Sign-off
--------

::

    SIGNOFF PASS kumquat_bsel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report records that the release bars were applied. The record check
compared the figures with ``runs/signoff.csv``, which ``c507c6a`` renewed with
``--record`` on the same layout, and every figure matched.

Both releases
-------------

================================ ==================== ====================
Figure                           Release 1.1          Release 1.2
                                 (``c82c174``)        (``c507c6a``)
================================ ==================== ====================
power at the workload            33.00 mW             27.65 mW
of it macros                     21.76 mW             21.76 mW
of it sequential                 6.58 mW              2.80 mW
of it clock                      3.18 mW              1.67 mW
of it combinational              1.48 mW              1.42 mW
of it leakage                    0.985 mW             0.968 mW
flip-flops, gated                3,036 of 7,463       6,104 of 7,469
synthesized cells                35,730               34,644
placed cells (besides taps)      42,145               40,647
standard-cell area               6,372.6 um2          6,310.2 um2
hold buffers                     2,777                2,402
setup slack, SS, func / shift    +33.0 ps / 4.42 ns   +24.3 ps / 4.40 ns
hold slack, SS / FF              +30.7 / +8.6 ps      +27.9 / +7.9 ps
port hold at FF, in / out        +48.8 / +39.2 ps     +52.1 / +22.8 ps
clock insertion, SS / TT / FF    269 / 206 / 172 ps   280 / 214 / 177 ps
clock skew, SS / TT / FF         54 / 45 / 40 ps      57 / 40 / 30 ps
SRAM advance at FF               7 to 27 ps           17 to 23 ps
SLVT share                       9.8 %                3.8 %
starting utilization             54.0 %               53.8 %
wire length                      372,587 um           361,496 um
IR drop, VDD / VSS               0.77 / 0.73 %        0.77 / 0.72 %
die area                         39,287.4 um2         39,287.4 um2
models vs flat, worst            2.84 ps              3.74 ps
strip, worst port hold at FF     12.1 ps              18.1 ps
drain, report span               4,178 / 3,882        4,178 / 3,882
================================ ==================== ====================

Power fell by 5.35 mW, almost all of it the clock-pin power of the flip-flops
behind the new gates and the tree below them. The standard-cell area fell by
62.4 um2, because the gates took over load conditions that multiplexers held
before and the layout needed 375 fewer hold buffers, while the gates' subtrees
added clock buffers. Setup fell on the transform's row-to-beam adder, which
the gates do not touch and which also limited release 1.1, and then to the
leakage recovery's 23 ps margin in the router's reading. Output ports lost
16 ps of hold at FF because their budgets count from the mean clock arrival,
which the gates' delay moved later. They keep 22.8 ps against the 6 ps that
the plan requires beyond the uncertainty. The router's ECO reads the same
outputs at +33.3 ps, 10.5 ps better than sign-off, where it read them about
16 ps worse in release 1.1.

Other runs
----------

* ``make ci`` from ``.ci/run`` on a clean clone with an empty HOME, on the
  release commit and on the commits that followed it (see the README).
* Clean clones of release 1.1 (``a1e7cf9``) and release 1.0 (``b31bcdf``)
  passed ``make ci`` again. Their whole sign-offs were not run again.
* The mutant draws of CI and of seeds 7 and 13 on the gated RTL, with the
  survivors listed in ``runs/clock-gating.rst``.
* The power census of the release layout, with each gate's saving
  (``runs/clock-gating.rst``).
* The gating proof against ``8412c9f`` (``make gating-proof``), which fails
  because two of its jobs end undecided (``runs/clock-gating.rst``).

Not run
-------

* The mutant proofs of ``make mutant-proofs``.
* Power for any workload but the bench's.
* DRC beyond sign-off's sample of windows, and LVS with device extraction,
  as in release 1.1.
