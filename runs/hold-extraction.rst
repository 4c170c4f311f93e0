Hold loss from the router to sign-off
=====================================

Release 1.4 signs off with +2.0 ps of hold at FF, at
``u_buffer.samples[61]`` to ``u_correlation.input_samples[61]``, where the
ECO's own reading was +5.71 ps. The ECO's hold trim keeps each class at its
5 ps margin in the router's reading, so this class ends about 4 ps lower in
sign-off. Release 1.4 also left open why the reference register's early and
late clock arrivals, E and L, are further apart than the derates give.

Cause of the hold loss
----------------------

The path was timed again on release 1.4's final database in one router
session at FF, once with the router's own extraction of the database and
once with sign-off's FF parasitics, everything else equal.

================================== ============ ============ ======
Step of the path at FF             router's RC  sign-off's   change
================================== ============ ============ ======
launch clock at ``samples[61]``    146.12 ps    147.02 ps    +0.90
data arrival                       185.78 ps    186.17 ps    +0.39
capture clock at ``input_samples`` 172.46 ps    176.66 ps    +4.20
clock reconvergence credit         -6.17 ps     -6.26 ps     -0.09
hold slack                         +5.71 ps     +2.00 ps     -3.71
================================== ============ ============ ======

The two paths share the clock tree up to ``clkbuf_1_0__f_clk`` and then run
through different gated subtrees. The capture side's long wires take the
loss: the wire from ``clkbuf_1_0__f_clk`` to ``clkbuf_leaf_0_clk`` reads
11.48 ps against 13.59 ps, and the wire on to the stream gate 9.75 against
10.46 ps. That net's capacitance is 19.5 fF in the router's extraction and
20.3 fF in sign-off's, with equal resistance.

Both extractions read the same rules file and the same wires. Setting the
platform's via resistance in the router session changed nothing, and the
router's extraction of the DEF equals its extraction of the database. The
sign-off command extracts with OpenROAD's own ``extract_parasitics`` on the
DEF, with the platform's via resistances. A session that does exactly that
(``flow/extract.tcl``) writes a SPEF equal to sign-off's FF parasitics, line
for line apart from the date. The difference therefore lies in the router's
extractor itself: over all nets its total capacitance is about 8 % above
sign-off's (median), but on the long clock nets it reads lower.

Cause of L - E
--------------

The clock path of the reference register at FF (``u_correlation.accumulator[9][20]``)
was followed stage by stage with and without the derates.

========================== =========== =========== =======
Point                      E (ps)      L (ps)      L - E
========================== =========== =========== =======
with the 0.95 and 1.05     144.99      167.91      22.92
derates
without derates            152.62      159.92      7.30
========================== =========== =========== =======

Without derates L - E grows a little on every wire and cell, from 0.40 ps at
the first buffer to 7.30 ps at the register. The cells' Liberty gives each
input pin a ``rise_capacitance_range`` (2.24 to 2.71 fF on ``BUFx12f``), and
the timer loads a net with the low end for the early arrival and the high
end for the late one: the report shows 39.9 fF on ``clkbuf_leaf_0_clk`` for
the early path and 46.9 fF for the late. Sign-off times the same way, so
nothing in the flow is wrong here. The integration notes now give the cause.

Fix
---

* ``flow/extract.tcl`` extracts a routed DEF as sign-off does: the
  platform's LEFs, the cut layers' resistance from the platform's RC
  settings, the platform's rules. The router's extraction was seen to read
  the clock nets lighter than sign-off, so OpenROAD's extractor is used for
  this step.
* The ECO reads these parasitics of ``6_final.def`` for both corners in
  place of its own extraction, so the hold trim and the hold repair judge
  the slack that sign-off will see. The leakage recovery and the ECO's
  closing report still extract with the router, on the rerouted wires.
* The views read the same extraction of the final DEF, so the timing models
  and ``kumquat_bsel.spef`` carry sign-off's parasitics.

Figures
-------

Sign-off of the record run of release 1.5 (``make signoff
SIGNOFF_ARGS=--record`` on the content of ``b986c82``), against release
1.4's release run. The worst hold at FF moved from
``u_correlation.input_samples[61]`` to ``u_transform.write_address[4]``.

=================================== ============= =============
Figure                              release 1.4   release 1.5
=================================== ============= =============
worst hold at FF (func and shift)   +2.0 ps       +5.1 ps
worst hold at SS                    +21.5 ps      +21.5 ps
worst setup at SS (func)            +46.5 ps      +45.2 ps
input port hold at FF, sign-off     +18.2 ps      +13.3 ps
output port hold at FF, sign-off    +45.8 ps      +46.0 ps
hold buffers                        930           696
standard-cell area                  6,213.7 um2   6,194.2 um2
power at the workload               27.61 mW      27.60 mW
hold trim, buffers taken out        952 of 1,788  1,180 of 1,788
=================================== ============= =============

With sign-off's parasitics the trim's 5 ps margin ends at +5.1 ps in sign-off
instead of +2.0. The inputs' 6 ps, which covered the router's slower reading
of the input nets, no longer applies in the ECO, so the ECO starts them at
their sign-off budget, which took out 240 more buffers on a trial of the
same layout (904 to 664 in the ECO's count of its own buffers). The inputs
keep 13.3 ps at FF against their 14 ps trim margin, since the rerouted wires
lose a little. The leakage recovery and the ECO's closing report still read
the router's extraction, with the inputs started 6 ps early again, so the
router reads no port above sign-off (largest excess -1.27 ps at the inputs
and -8.22 ps at the outputs).

The drift from the ECO's closing report to sign-off keeps the extractors'
difference, since that report is the router's (at FF, 90th percentile
1.23 ps, worst 4.37 ps, over 689 endpoints under 15 ps).

The first trial, with the sign-off extraction in the ECO but the inputs
still 6 ps early, signed off at +5.1 ps of hold, 936 hold buffers and
6,214.1 um2, 0.4 um2 over release 1.4. That run is not a release.

Not checked
-----------

* Why the router's extractor reads the same wires differently from
  OpenROAD's was not traced inside the extractors. The flow now uses
  OpenROAD's where the ECO judges hold.
* The leakage recovery still judges setup on the router's extraction.
