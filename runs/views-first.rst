Hand-off views and model agreement
==================================

``make views`` wrote the hand-off views of the signed-off ECO layout
(``7_eco``) into ``build/views`` in 16 s: Liberty at SS, TT and FF, each from
a run of the router with only that corner loaded and the constraints read with
``SDC_TIMING_VIEW`` set, so that the clock port has no driving cell. It also
wrote the LEF abstract (105.948 x 370.818 um, 1,225 pins), the netlist without
fill and taps, one SPEF (ASAP7 has one set of RC rules), the SDC of both
modes as the router resolved them and the pin order (1,223 signal pins with
edge, layer and offset), and copied the GDS.

``make model-agreement`` then timed the four-copy harness flat, with the
views' own netlist and SPEF, and again with the SS and FF views in place of
the copies. Abutment and flat timing passed. The views agree within 10 ps on
every bit but four at SS and two at FF, all on setup, where the views are
more pessimistic than flat timing::

    model comparison: SS chain  copy 0 to 1 setup largest difference -10.85 ps (bit 513)
    model comparison: SS result copy 0 to 1 setup largest difference -10.80 ps (bit 26)
    model comparison: SS chain  copy 0 to 1 hold  largest difference +5.96 ps (bit 513)
    model comparison: FAIL at SS, 12 bits beyond 10.0 ps or unpaired
    model comparison: FF result copy 0 to 1 setup largest difference -10.29 ps (bit 26)
    model comparison: FAIL at FF, 6 bits beyond 10.0 ps or unpaired

Each bit counts once for each of the three copy pairs. The miss is listed in
``signoff/pending`` as ``model_agreement``.

Cause
-----

Three variants were timed, each at SS and FF.

=========================================== ============= ============ ================
Views                                       Setup, worst  Hold, worst  Bits over 10 ps
                                            difference    difference   (SS / FF)
=========================================== ============= ============ ================
Derated, flat on sign-off's SPEF            −17.8 ps      +12.7 ps     246 / 21
Without derates, flat on the views' SPEF    +17.4 ps      +25.0 ps     3,522 / 627
Derated, flat on the views' SPEF (kept)     −10.9 ps      +6.1 ps      12 / 6
=========================================== ============= ============ ================

The first row shows that the model and the flat run must use one extraction:
sign-off's parasitics and the router's differ by enough to move the
interface bits by several ps. The second shows that views without derates are
optimistic on both checks, because the harness derates the views' delay arcs
but not their setup and hold arcs, so the capture clock inside a copy loses
its 5 % altogether. With the derates kept, the capture side is right and the
launch side is derated twice, which makes the clock-to-output arcs about 5 %
slow. The bits that miss are those with the longest clock-to-output paths.

A fix must let the top derate the views' clock-to-output arcs once, for
example by giving the views' own cell a derate of 1.0 in the harness
constraints, or by writing the delay arcs and the check arcs from separate
runs. Neither was tried.

Not checked
-----------

The TT view was written but is not compared, since the harness times SS and
FF. The views rest on the SRAMs' typical models, so paths through an SRAM are
estimates. The LEF abstract was not placed in a top.

Later finding
-------------

The diagnosis above was wrong. The views apply the 5 % once, and the misses
came from the flat harness, which lost the wire resistance of every net that
crosses a copy's edge. ``runs/models-agreement.rst`` gives the cause and the
fix, after which every bit agrees within 1.75 ps.
