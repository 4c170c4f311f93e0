First placement of the RTL
==========================

The first RTL that elaborated whole was synthesized with the specification's
27 ps setup uncertainty and placed through detailed placement. Setup at SS, with
ideal clocks, the 5 % derates and the 10 % SRAM derate, missed by 75 ps.

=========================================== ======= ======= ================
Run                                         WNS ps  TNS ns  Synthesized cells
=========================================== ======= ======= ================
``place-first-rtl``                         -75.5   -23.2   36,475
``place-synth-margin``                      -30.2   -0.19   36,925
=========================================== ======= ======= ================

Cause
-----

Two groups of endpoints missed by about the same amount.

The ``SE`` pins of about 7,400 scan flops were timed from ``scan_en`` with the
497 ps functional input budget. The flow's constraints leave ``scan_en`` free so
that the shift paths get hold repair, and so its setup was held to the
functional period, which no mode asks for::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_transform.row_imag[0][0][1]$_DFF_P_
                        497.00  497.00 ^ input external delay
                                898.85   data arrival time
                        -51.63  825.57   library setup time
                                -73.28   slack (VIOLATED)

The other group ended in the codebook search score and the averaging
difference, on chains of 15 to 20 full adder cells. Synthesis had built them for
7 ps of estimated slack, without the scan flops, whose clock-to-output and setup
cost each path about 20 ps, and without the wires of placement::

    Startpoint: u_correlation.u_search.pair_odd[0]$_DFF_P_
    Endpoint: u_correlation.u_search.score[1][26]$_DFF_P_
      88.41   88.41 v u_correlation.u_search.pair_odd[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ... 18 full adder stages of 34 to 48 ps ...
                                -75.52   slack (VIOLATED)

Fix
---

The flow's branch of ``func.sdc`` now times ``scan_en`` for hold only, with a
written reason. Sign-off reads the file without that branch and holds
``scan_en`` by case analysis, so the exception never reaches a sign-off mode.

Synthesis now runs with a setup uncertainty of 87 ps (``SYNTH_SETUP_UNCERTAINTY``
in ``tools/tools.mk``). The adder trees came out wider, for 450 more cells and
77 um² more area.

Both changes went in together, and the RTL moved between the two runs as well,
so the table does not part their effects. The remaining miss of 30 ps lay on the
averaging adders and closed with the next RTL (``place-gated-rtl.rst``).

Not checked
-----------

Hold is not timed before the clock tree. Global routing and DRC were not run.
