Release 1.0 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
``3658093`` with an empty build folder, on eight threads. It rebuilt the block
from synthesis to the ECO layout and its GDS, ran the sign-off command with
its release bars, wrote the hand-off views and ran every own check on them.
It took 19 minutes. CI (``make ci`` from ``.ci/run``, a fresh clone and an
empty HOME) passed on the same commit in 608 s. Excerpts are in
``signoff/reports/release-1.0.txt``.

Sign-off
--------

::

    SIGNOFF PASS kumquat_bsel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report records that the release bars were applied. The goals now hold
the frozen outline from the specification's limits::

    bench_drain_cycles   pass  4178 (at most 39481)
    drain_rate           pass  1.0109 (at most 1.0125)
    die_area_um2         pass  39287 (at most 39300)
    ir_drop_pct          pass  0.79486 (at most 1)

The bench check ran the twelve runs, among them the new ``edges`` run. The
RTL and the layout scripts are those of ``3f099cd`` (only the views script
changed), and every figure of ``runs/signoff.csv`` came out the same, so the
record check passed without a new record.

================================ ================== ===================
Figure                           3f099cd            3658093 (release)
================================ ================== ===================
setup slack, SS                  +27.4 ps           +27.4 ps
hold slack, FF                   +13.1 ps           +13.1 ps
die area                         39,287.4 um2       39,287.4 um2
placed cells (besides taps)      46,199             46,199
IR drop, VDD                     0.79 %             0.79 %
bench runs                       11                 12
================================ ================== ===================

Own checks
----------

Every own check passed. Clock insertion and skew at SS, TT and FF were 276.0
and 31.8 ps, 214.0 and 29.5 ps, and 179.9 and 29.9 ps. Scan shift moved a
walking one and 1,000 random bits through all sixteen chains. The harness
abutment met 1,584 chain and 195 result pin pairs, and flat timing of four
copies was worst at 141.27 ps of hold at SS and 66.08 ps at FF across the
seams. The Liberty views agreed with flat timing within 1.75 ps at every
corner. The views' manifest matched the DEF and GDS that sign-off judged, and
its failing case (a report naming another DEF) failed.

The strip built from the views alone passed every check: placement, 1,584 +
195 seam pairs, seam clearance, the pin order against the abstract, the GDS
outline, pins, labels and edges, and timing of 3,033 paths a corner. Worst
slack in ps, the same on the three seams:

================= ================ ================ ================
Paths             SS setup, hold   TT setup, hold   FF setup, hold
================= ================ ================ ================
chain seams       469.88, 145.28   596.28, 94.63    667.72, 67.10
result seams      497.89, 167.39   614.27, 110.54   677.47, 79.48
chain_out ports   342.28, 34.23    409.14, 15.67    445.36, 3.81
all strip ports   104.14, 34.23    184.81, 15.67    225.47, 3.81
================= ================ ================ ================

Each strip case (a moved output pin, a strap at the seam, a copy one site
off, a wider outline) failed its check.

Not run
-------

The mutant draws with seeds 7 and 13 and the mutant proofs are not part of
``make signoff``. They ran on the same RTL and bench, with the results in
*Kumquat-BSEL testbench*, "Mutants". DRC ran on the sign-off command's sample
of windows and LVS traced metal without device extraction, as the kit
allows. The strip was not routed.
