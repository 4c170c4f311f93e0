1,228.8 MHz grade: the ECO on sign-off's extraction
===================================================

``make signoff`` on a clean checkout of commit ``4c47abe`` with an empty
build folder, on eight threads, gave SIGNOFF PASS on ``kumquat_bsel``,
``kumquat_bsel_eco`` and ``kumquat_bsel_1229`` (59 minutes) and exited with
status 2. Every own check passed but the grade's hold drift, with release
1.7's figures, and the grade's ``hold-drift-case``, which needs the check's
output and so was not made::

    ports         count   router  sign-off  largest excess at
    inputs          612     6.17     13.71           -0.28 chain_in[36]
    outputs         609    31.55     48.53            3.45 chain_out[160]
    hold drift: FAIL the router reads 11 ports more than 1 ps above sign-off, worst chain_out[160] by 3.45 ps

The other lines of that output that read FAIL came from the deliberate
cases, which must fail, and looked the same as a real failure. Each line
that a case prints now starts with ``[case]``.

Cause
-----

The ECO repairs hold on sign-off's extraction, written by
``flow/extract.tcl`` from the routed DEF, but its leakage recovery and its
closing reports, the port reading among them, extracted the wires with the
router's own extractor. The two read the same rules differently. Over the
grade's 46,920 nets the router's total capacitance per net is 16.5 % above
sign-off's at the median, 3.6 % at the 5th percentile and 50 % at the 95th.
The net from ``output699`` to the ``chain_out[160]`` pin reads 3.51 fF
against 2.93 fF.

Timed by the router on the same database with either parasitics, the data
part of the ``chain_out[160]`` path reads 3.9 ps slower on the router's
extraction, in ps:

================================================ ======== ========
Stage                                            router   sign-off
================================================ ======== ========
clock at ``u_chain.chain_out[160]``              139.59   142.20
clock to QN (6.75 and 6.06 fF)                   45.14    43.54
inverter ``_41393_``                             5.75     5.46
delay cell ``output699`` (7.51 and 6.93 fF)      31.00    29.11
clock pin to the port                            85.68    81.80
================================================ ======== ========

The port budgets count from ``u_chain.chain_out[186]``, the register nearest
the mean arrival at FF in both readings. It shares the leaf buffer
``clkbuf_leaf_74_clk`` with ``chain_out[160]``, so the common clock path is
credited and the heavier data wires show as 3.45 ps more hold. In the
released grade the budgets count from ``u_correlation.beam_sum[100]`` in the
egress band. There the heavier clock path moves the required time later, and
the router reads the outputs 7.3 to 20.2 ps and the inputs 1.0 to 11.4 ps
below sign-off, which the check allows.

Change
------

``ECO_SIGNOFF_EXTRACTION = 1`` in the grade's flow settings. After routing,
the ECO writes a DEF of the database and extracts it with
``flow/extract.tcl`` for the leakage recovery and again for the closing
reports, and it keeps the inputs at their sign-off budget there. The released
grade leaves the setting unset and runs the same commands as before. Its
``7_eco.def`` has the same SHA-256 (``cbe25349``) as in the run on
``4c47abe``.

Result
------

``make signoff`` on a clean checkout of commit ``bc558bc`` with an empty
build folder, on eight threads, gave SIGNOFF PASS on all three layouts, and
every own check passed (59 minutes, exit status 0)::

    ports         count   router  sign-off  largest excess at
    inputs          612    13.67     13.71            0.03 chain_in[243]
    outputs         609    32.75     48.53            0.01 chain_out[186]
    PASS the router reads every port at most 1 ps above sign-off
    signoff: the sign-off command on the three layouts and every own check passed

The ECO's hold endpoints now read as sign-off's. From the ECO to sign-off
the drift table shows 642 endpoints with every loss at 0.00 ps, where it
showed 707 with a median loss of 0.06 ps and a worst of 5.86 ps before::

    from                 to                     ends   left    mean  median    90 %    99 %   worst
    eco                  signoff                 707      0   -2.77    0.06    2.63    4.23    5.86   (4c47abe)
    eco                  signoff                 642      0    0.00    0.00    0.00    0.00    0.00   (bc558bc)

The recovery on sign-off's extraction chose differently for 482 cells, 263
of them now SLVT and 219 now LVT. The final DEF is otherwise the same as
before, placement, wires and hold buffers included, and setup at SS rose by
2.9 ps. Every figure of the grade's sign-off and own checks
that the table leaves out is unchanged, the layout picture included:

============================== ================= =================
Figure                         ``4c47abe``       ``bc558bc``
============================== ================= =================
setup at SS (``func``)         +43.18 ps         +46.06 ps
hold at FF                     +3.87 ps          +3.87 ps
SLVT cells                     1,730             1,774
placed cells                   40,184            40,184
hold buffers                   923               923
power at the workload          30.591 mW         30.592 mW
leakage                        0.9690 mW         0.9695 mW
port hold at FF, in / out      13.71 / 48.53 ps  13.71 / 48.53 ps
router above sign-off, worst   3.45 ps           0.03 ps
============================== ================= =================

The sign-off command with the release bars then ran on the grade alone, in
the same build folder (``make GRADE=1229 signoff-run
SIGNOFF_ARGS=--release``, 18 minutes)::

    SIGNOFF PASS kumquat_bsel_1229: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run: a whole ``make signoff SIGNOFF_ARGS=--release`` on ``bc558bc``, so
the released grade's two layouts were judged here without the release bars.
Their databases and DEFs are release 1.6's. The released grade's recovery and
closing reports still read the router's extraction, where its ports read
below sign-off.
