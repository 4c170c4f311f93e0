Release 1.1 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
``c82c174`` with an empty build folder, on eight threads. It rebuilt the block
from synthesis to the ECO layout and its GDS, ran the sign-off command with
its release bars, wrote the hand-off views and ran every own check on them.
It took 18 minutes. CI (``make ci`` from ``.ci/run``, a fresh
clone and an empty HOME) passed on the same commit in about eight and a half
minutes. Excerpts
are in ``signoff/reports/release-1.1.txt``.

Release 1.1 keeps the RTL, testbench and model of release 1.0 (commit
``b31bcdf``, made from ``3658093``) and changes the layout flow, as
``runs/hold-causes.rst`` records.

Sign-off
--------

::

    SIGNOFF PASS kumquat_bsel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report records that the release bars were applied. The record check
compared the figures with ``runs/signoff.csv``, which ``c0f0c41`` renewed
with ``--record`` on the same layout.

Both releases
-------------

================================ ==================== ====================
Figure                           Release 1.0          Release 1.1
                                 (``3658093``)        (``c82c174``)
================================ ==================== ====================
hold buffers                     7,159                2,777
of them BUFx2 and BUFx4          5,440                30
hold buffer area                 575.5 um2            195.3 um2
placed cells (besides taps)      46,199               42,145
standard-cell area               6,810.3 um2          6,372.6 um2
power at the workload            33.27 mW             33.00 mW
of it combinational              1.72 mW              1.48 mW
setup slack, SS, func            +27.4 ps             +33.0 ps
hold slack, FF                   +13.1 ps             +8.6 ps
hold slack, SS                   +36.6 ps             +30.7 ps
output ports, hold at FF         +38.0 ps             +39.2 ps
clock insertion, SS / TT / FF    276 / 214 / 180 ps   269 / 206 / 172 ps
clock skew, SS / TT / FF         32 / 30 / 30 ps      54 / 45 / 40 ps
SLVT share                       13.9 %               9.8 %
wire length                      362,722 um           372,587 um
IR drop, VDD / VSS               0.79 / 0.72 %        0.77 / 0.73 %
die area                         39,287.4 um2         39,287.4 um2
models vs flat, worst            1.75 ps              2.84 ps
strip, worst port hold at FF     3.81 ps              12.10 ps
================================ ==================== ====================

The hold buffers fell by 4,382 and their area by 380.2 um2, which is most of
the 437.7 um2 of standard-cell area saved. Power fell by 0.27 mW, most of it
the hold buffers' share of combinational power. Skew grew because the SRAMs,
counted in it, are now clocked ahead of their registers. The SLVT share fell
because fewer cells on hold-padded paths needed a faster threshold.

Own checks
----------

Every own check passed. Clock insertion and skew at SS, TT and FF were 268.6
and 53.6 ps, 206.4 and 44.7 ps, and 172.1 and 40.4 ps, with each SRAM 7.3 to
26.9 ps ahead of its launching registers at FF. Scan shift moved a walking
one and 1,000 random bits through all sixteen chains in their re-stitched
order. The census counted 2,777 hold buffers against the bar of 3,000, and
each of its failing cases failed. The hold path reading decomposed 104 paths,
and the hold drift measured the losses by step that set the margins, with its
damaged report failing. The harness met 1,584 chain and 195 result pin pairs,
and the Liberty views agreed with flat timing within 2.84 ps at every corner.
The views' manifest matched the DEF and GDS that sign-off judged, and its
failing case failed.

The strip built from the views alone passed every check, with 9,099 paths
timed at SS, TT and FF and none negative. Its ports now keep 32.0 ps of hold
at FF at the inputs (3.8 ps was the worst port in release 1.0, at
``chain_out``) and 12.1 ps at the outputs. Each strip case failed its check.

Not run
-------

The mutant draws with seeds 7 and 13 and the mutant proofs are not part of
``make signoff``, and the RTL and bench are those of release 1.0, so they
were not run again. DRC ran on the sign-off command's sample of windows and
LVS traced metal without device extraction, as the kit allows. The strip was
not routed.

Release 1.0's commit ``b31bcdf`` was cloned clean and passed CI (``make ci``
from ``.ci/run``, empty HOME) in 698 s, with the testbench and model that
sign-off now holds in its lock. Its whole sign-off was not run again.
