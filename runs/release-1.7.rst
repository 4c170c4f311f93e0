Release 1.7 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
``0d0c5a0`` with an empty build folder, on eight threads, beside the project's
locked limits. That commit holds the grade's sign-off record renewed with
``--record`` on the same code. It rebuilt the released grade from synthesis
to release 1.5's ECO layout, applied the scan output ECO, ran the sign-off
command with its release bars on both, wrote the released grade's views and
ran its own checks as release 1.6 did; then it built the 1,228.8 MHz grade
from synthesis to its final layout in ``build/1229``, ran the sign-off
command with the release bars on it, and ran every own check on it. It took
103 minutes. Excerpts are in ``signoff/reports/release-1.7.txt``, where the lines
of the deliberate cases are marked.

::

    SIGNOFF PASS kumquat_bsel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kumquat_bsel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kumquat_bsel_1229: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of the released grade passed, and every deliberate case
failed as it must. On the grade every own check passed but the hold drift,
whose case therefore did not run there::

    outputs   609   31.55   48.53   3.45 chain_out[160]
    hold drift: FAIL the router reads 11 ports more than 1 ps above sign-off, worst chain_out[160] by 3.45 ps

So ``make signoff`` ended with exit status 2. The grade's figures equal
those of its record run (``runs/grade-1229-closing.rst``, run 3).

Released grade's views
----------------------

The released grade's views manifest of this run against release 1.6's
differs in four lines. The header names the commit (``0d0c5a0`` against
``7073f5b``). The GDS sum differs, in the header and in its own row, because
the stream writes the time of writing into the library and structure
records: the two files have the same size and differ in 900 bytes, all in
those time stamps. The SPEF sum differs because of its ``*DATE`` line alone.
Every other view, the database sum and the judged DEF's sum are release
1.6's.

Figures of the grade
--------------------

Setup at SS +43.2 ps (``func``), 3.15 ns (``shift``); hold +3.9 ps at FF
and +23.0 ps at SS in both modes; power 30.59 mW; 6,250.1 um2 of cells in
40,184 placed cells; 923 hold buffers; SLVT 4.3 %; insertion 260 / 201 /
167 ps and skew 58 / 46 / 41 ps; IR drop 0.86 %; strip 9,291 and 9,303 paths
with no negative slack; model agreement within 2.21 ps (``func``) and 4.51 ps
(``shift``); 1,225 pins of both abstracts equal and both pin order views
release 1.6's.

Other runs: ``make ci`` from ``.ci/run`` on a clean clone of ``0d0c5a0`` with
an empty HOME passed in 15 min 19 s, while this run shared the machine. Not
run: the gating proof and the mutant proofs, whose inputs did not change, the
bench's mutant seeds, power for any workload but the bench's, and a
gate-level simulation with delays of a capture at the shift clock.
