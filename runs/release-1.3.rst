Release 1.3 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
``a51b1de`` with an empty build folder, on eight threads. It rebuilt the block
from synthesis to the ECO layout and its GDS, ran the sign-off command with
its release bars, wrote the hand-off views and ran every own check on them.
It took 20 minutes. Excerpts are in ``signoff/reports/release-1.3.txt``.

Release 1.3 changes the testbench, the reference model and the specification,
not the RTL, the constraints or the flow. The RTL is release 1.2's
(``4a3bdac``), so the layout and every figure of the block are the same as in
release 1.2, power at the workload included. The bench now follows a reviewed
test plan (*Kumquat-BSEL testbench*, section Test plan): 28 functional cover
points in 246 bins, every one reached, with resets of one and four cycles in
every phase of the pipeline, scan shift and its exit, the drain hand-over at
every offset from four cycles before to four after a waiting occasion's
drain start, and the cycles where the interface's rules change outcome. Its
runs take 959,242 cycles, where release 1.2's took 519,193.

Sign-off
--------

::

    SIGNOFF PASS kumquat_bsel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report records that the release bars were applied. The record check
compared the figures with ``runs/signoff.csv``, which ``--record`` renewed for
the bench's figures on ``a51b1de`` without a change, and every figure matched.
The gate-level check ran every bench run, the scan exits among them, on the
synthesized and the final netlist from three random starts and from all ones.

Both releases
-------------

================================ ==================== ====================
Figure                           Release 1.2          Release 1.3
                                 (``c507c6a``)        (``a51b1de``)
================================ ==================== ====================
power at the workload            27.65 mW             27.65 mW
synthesized cells                34,644               34,644
placed cells (besides taps)      40,647               40,647
standard-cell area               6,310.2 um2          6,310.2 um2
hold buffers                     2,402                2,402
setup slack, SS, func            +24.3 ps             +24.3 ps
hold slack, FF                   +7.9 ps              +7.9 ps
clock insertion, SS / TT / FF    280 / 214 / 177 ps   280 / 214 / 177 ps
clock skew, SS / TT / FF         57 / 40 / 30 ps      57 / 40 / 30 ps
wire length                      361,496 um           361,496 um
IR drop                          0.77 %               0.77 %
die area                         39,287.4 um2         39,287.4 um2
drain, report span               4,178 / 3,882        4,178 / 3,882
sign-off's bench simulation      2.1 s                2.8 s
================================ ==================== ====================

No figure of the layout moved, because synthesis, placement and routing are
repeatable on a fixed thread count and their inputs did not change. The
bench's figures are the same because the workload run kept its traffic in
every cycle.

The bench
---------

================================ ==================== ====================
Figure                           Release 1.2          Release 1.3
================================ ==================== ====================
bench runs                       12                   12, each with new
                                                      phases after its old
                                                      traffic
cycles, all runs                 519,193              959,242
functional cover points          none counted         246 of 246 bins hit
line and branch coverage         100 % / 100 %        100 % / 100 %
mutants, CI draw                 29/30, 19/20         29/30, 19/20
mutants, seeds 7 / 13            28/30, 20/20 /       28/30, 20/20 /
                                 30/30, 20/20         29/30, 20/20
mutants, seeds 23 / 41           not run              30/30, 20/20 /
                                                      29/30, 19/20
own checks of the bench          hand-written mutant  mutant cases, part
                                 cases                proofs, cover points
                                                      and their case, 17
                                                      bench cases
================================ ==================== ====================

No new phase found a miss in the RTL. The model changed three times, each to
follow the interface's text: a subband is complete at 64 writes or more and the buffer keeps its words
across occasions (section Occasions and the fill), a reset discards writes in
flight (section Reset), and a scan exit is a reset that starts in cycle *s*
(section Scan).

Other runs
----------

* ``make ci`` from ``.ci/run`` on a clean clone with an empty HOME, on the
  release commit and on the commits that followed it (see the README).
* Clean clones of releases 1.2 (``5bad7bb``), 1.1 (``a1e7cf9``) and 1.0
  (``b31bcdf``) passed ``make ci`` again. Their whole sign-offs were not run
  again.
* The five mutant draws (``runs/mutant-survivors.rst``) and ``make
  mutant-equivalence``.
* ``make lockstep`` on ``08967aa``: the gated RTL against release 1.1's in
  every cycle of the twelve runs after the first reset, with no difference at
  the ports, the stream tags or the search data (``runs/lockstep.rst``).
* ``make cover-points`` on ``08967aa``: 246 of 246 bins.

Not run
-------

* The gating proof (``make gating-proof``), whose RTL inputs did not change.
  It stays open with 368 registers undecided.
* The block-level mutant proofs of ``make mutant-proofs``.
* Power for any workload but the bench's, and the power census.
* DRC beyond sign-off's sample of windows, and LVS with device extraction,
  as in release 1.2.
