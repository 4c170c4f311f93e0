Setup margin at SS
==================

Release 1.3 signs off with +24.3 ps of setup slack at SS in ``func``, against
+33.0 ps in release 1.1. The target of release 1.4 is at least +30 ps. Two
things had taken the margin: the leakage recovery of the ECO, which swapped
cells until the worst path reached its own margin, and the repairs of the
clock tree and global route steps, which aimed setup at 0 ps.

Cause
-----

On release 1.3's layout the router read +23.49 ps at SS before the leakage
recovery and +23.01 ps after it (``runs/vt-recovery.rst``). The layout
without any recovery therefore fell short of the target as well, so taking
the recovery out could not give the margin back.

The worst paths of release 1.3's layout, in the router's reading and in
sign-off's, were the transform's row-to-beam adder and the average-to-search
paths of the correlation, each a few ps above zero. They are deep adder
chains, and the derates take more from such paths than from short ones. The
reading is that they ended near zero not for their structure but because the
repairs of the clock tree and global route stopped at 0 ps of setup margin,
after which the routed wires and sign-off's extraction took a few ps more or
gave a few back. The fix below tests that reading: with a margin at those
repairs, the same adder stays the worst path, 22 ps higher.

Fix
---

* The clock tree and global route steps repair setup with a margin of 12 ps
  at SS (``SETUP_MARGIN_CTS`` and ``SETUP_MARGIN_GLOBAL_ROUTE`` in
  ``flow/config.mk``). The ECO still repairs setup only where it misses.
* The leakage recovery is bounded (``runs/vt-recovery.rst``, section Bounded
  recovery): a cell is swapped only where every path through it keeps the
  worst setup slack from before the step plus 3 ps, and the swap is taken
  back if the worst slack falls.

Figures
-------

Router figures are from the ECO's log, sign-off figures from the sign-off
run that renewed ``runs/signoff.csv`` (``make signoff SIGNOFF_ARGS=--record``
on ``c54fb97``) and from the release run of release 1.4 on ``03df5ab``, which
gave the same figures.

======================================= ============ ============
Figure                                  Release 1.3  Release 1.4
======================================= ============ ============
router, worst setup at SS before the    +23.49 ps    +40.42 ps
leakage recovery
router, after the recovery              +23.01 ps    +40.67 ps
sign-off, worst setup at SS, ``func``   +24.3 ps     +46.5 ps
sign-off, worst setup, ``shift``        4.40 ns      4.40 ns
standard-cell area                      6,310.2 um2  6,213.7 um2
======================================= ============ ============

The worst path at sign-off in release 1.4 runs from
``u_transform.row_real[3][0][3]`` to ``u_transform.beam_imag[4][18]``, the
transform's row-to-beam adder, at +46.5 ps. The 12 ps margin cost no area:
the layout has fewer cells than release 1.3's, because the hold trim
(``runs/hold-trim.rst``) took out 1,472 hold buffers.

Not checked
-----------

* No margin other than 12 ps was run, so the figure that just meets +30 ps
  is not known.
* The worst paths of release 1.3 were read on its layout; their path reports
  are not kept, and ``signoff/reports/release-1.3.txt`` gives only the worst
  slack.
