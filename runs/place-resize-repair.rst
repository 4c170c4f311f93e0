Setup repair after placement repair
===================================

The stock flow repairs slew and capacitance after global placement but leaves
setup alone until the clock tree is built. Slack at placement then followed the
draw of synthesis: on the same RTL, synthesis with a setup uncertainty of 87,
117 and 147 ps gave a WNS at placement anywhere from +48 ps to -94 ps.

Cause
-----

The miss of -94 ps lay on the averaging step of the correlation array. Its full
adders were placed far from their readers and drove their wires with a weak cell,
so the slews grew to over 200 ps and nothing resized them::

    Startpoint: u_correlation.beam_sum[211]$_DFF_P_
    Endpoint: u_correlation.u_average.step[265]$_DFF_P_
     3    6.14  216.58  187.30  706.86 v _51912_/SN (FAx1_ASAP7_75t_L)
     2    5.29   58.31   94.61  801.46 v _51943_/Y (AO32x1_ASAP7_75t_L)
                                -93.61   slack (VIOLATED)

Fix
---

``flow/post_resize.tcl`` runs a setup repair on the placement's estimated wires
right after the stock repair, ahead of legalization. On the run that missed, it
resized about 10,000 cells, most of them down or to a slower threshold, added
265 buffers and closed every path. Where nothing missed it changes nothing. The
synthesis uncertainty stays at 87 ps, which gave the smallest area.

=================== ======= =========== ============== ======= ========= =======
Run                 RTL     Synthesis   Setup repair   WNS ps  TNS ps    SLVT
                            uncertainty after resize
=================== ======= =========== ============== ======= ========= =======
place-u147-norepair 8412c9f 147 ps      no             -93.6   -485.9    21.2 %
place-u147-repair   8412c9f 147 ps      yes            +58.9   0         7.0 %
place-u87-norepair  8412c9f 87 ps       no             +47.5   0         20.8 %
place-u87-repair    8412c9f 87 ps       yes            +48.1   0         20.6 %
=================== ======= =========== ============== ======= ========= =======

The reference run is ``place-u87-repair``: 35,730 synthesized cells (7,463
flip-flops, 12.7 % SLVT), a starting utilization of 54.0 % in a
105.948 x 370.818 um die, and 38,951 placed cells besides 4,802 taps, of which
20.6 % are SLVT.

Early sign-off
--------------

``make early`` ran the sign-off command's early checks on the reference run's
placed DEF, with the project's sign-off configuration::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    figures: timed_endpoints=34004 exceptions=2 excepted_endpoints=0

Not checked
-----------

Each setting was run once, so the spread between draws is not measured. Hold
is not timed before the clock tree, and routing was not run.
