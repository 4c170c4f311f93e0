Hold buffers taken out at their causes
======================================

Release 1.0 carries 7,159 hold buffers (``runs/hold-census-1.0.rst``). Its
census and path reading named four causes: scan chains stitched before the
clock tree, SRAMs clocked with or after the registers that drive them although
their inputs need 50 ps of hold, a flat 10 ps repair margin at every step, and
BUFx2 and BUFx4 used as delay cells. Each change below was judged at the clock
tree and global route before the next was added. The RTL is that of
``8412c9f`` throughout, and every run rebuilt the flow from the same
synthesized netlist.

Changes, one by one
-------------------

The first four runs are ``make grt THREADS=4`` in separate checkouts. The
first is release 1.0's flow (``e95a012``). The others are ``14d9d69`` with
10 ps margins at every step and no extra on the ports, as release 1.0 had,
given on the make command line. The second also gave ``HOLD_DELAY_CELLS`` the
LVT and SLVT buffers, which the platform's bar leaves the repair as before,
and the second and third took the scan re-stitch's source line out. The
census counts the global route's DEF. Setup and hold are the flow's own
figures at the end of global route (setup at SS, hold the worst of SS and FF,
on the global routes' estimate). Insertion and skew are the clock report's on the clock tree
database, macros counted.

=========================== ====== ===== ===== ===== ====== ====== ============ ============
Run                         Hold   SRAM  Scan  D     Setup  Hold   SS insertion FF insertion
                            bufs                     ps     ps     and skew, ps and skew, ps
=========================== ====== ===== ===== ===== ====== ====== ============ ============
release 1.0 flow            6,112  2,148 1,695 2,256 14.7   10.0   285.4, 27.9  185.0, 28.8
SRAM clocks ahead           4,467  323   1,680 2,463 14.1   10.0   279.6, 70.9  179.4, 48.9
and delay cells alone       3,434  290   1,829 1,315 15.8   10.0   279.6, 70.9  179.4, 48.9
and chains re-stitched      2,023  300   28    1,695 42.7   10.2   280.7, 71.9  180.4, 49.8
=========================== ====== ===== ===== ===== ====== ====== ============ ============

SRAM counts every class that ends at an SRAM pin or at logic ahead of one,
Scan the scan inputs and the logic ahead of them, and D the functional D pins
and the input buffers ahead of them.

SRAM clocks ahead
  Each SRAM's leaf buffer hangs on the tree net that puts it about 35 ps at
  FF ahead of its launching registers. The SRAM classes fall from 2,148 to
  323, the 691 buffers ahead of the correlation SRAMs' inverters among them.
  Skew with the macros counted rises from 28 to 71 ps at SS, within the 80 ps
  limit, and insertion falls by 6 ps. Setup at the SRAM inputs keeps more than
  170 ps at SS. On the final layouts at sign-off's SS parasitics, the worst
  read path from a beam buffer SRAM gained 31.6 ps (388.3 to 419.9 ps) and
  from an averaging SRAM 43.3 ps (522.4 to 565.7 ps), and the worst SRAM
  input path has 198.6 ps, against 166.9 ps in release 1.0, since the other
  changes gave those paths more than the advance took.

Delay cells alone
  The repair uses ``HB1xp67`` to ``HB4xp67`` (LVT) with every buffer barred,
  and repairs hold before setup, because the setup repair mends hold misses
  that it finds with plain buffers. The hold buffers fall by 1,033 and their
  area from 378 to 220 um2. The D class shows most of it, where a BUFx4 used
  to carry about 23 ps at FF in the area in which ``HB4xp67`` carries about
  38 ps.

Chains re-stitched
  The scan inputs fall from 1,829 to 28 buffers, as the record of the
  re-stitch (``runs/scan-restitch.rst``) found on release 1.0's repair. The
  flow's constraints now time ``scan_out`` for hold alone, as they time
  ``scan_en``, because the chain ends can lie anywhere along the tree and
  ``scan_out`` only switches in shift. Setup at global route rises to 42.7 ps
  for the same reason.

Margins by step
---------------

Each repair step writes the endpoints within 60 ps of a hold miss at FF, and
sign-off's parasitics give the same list for the final layout
(``make hold-drift``). Over the endpoints within 15 ps of a miss at the
earlier step, the hold slack lost from one step to the next was, in ps:

========================== ===== ====== ====== ====== ======
From, to                   Ends  Mean   Median 90 %   Worst
========================== ===== ====== ====== ====== ======
clock tree, global route   331   0.95   0.36   3.45   7.58
global route, routed wires 391   -0.42  -0.34  0.20   2.61
ECO, sign-off              276   0.19   0.13   0.44   1.19
========================== ===== ====== ====== ====== ======

These are the figures of the final layout (``make signoff`` on the commit of
this record). The first layout with the three changes and the step margins
gave 2.84, 0.19 and 0.42 ps at the 90th percentile. The global route and the
ECO repair between those steps, and their own gains are left out.

The margin of each step is the 90th percentile of what its endpoints lose up
to the next repair, and for the last ones up to sign-off, rounded: 3 ps after
the clock tree, 1 ps after global route and 1 ps at the ECO. The worst loss
from the ECO to sign-off was 0.84 ps on the first of those layouts and 1.19 ps
on the final one, so the final layout could end an endpoint 0.19 ps short of
its repair target. No endpoint came near it: the worst hold slack at FF is
8.6 ps. Input
paths lose more between the clock tree and global route (6.0 ps on average,
8.7 ps at the 90th percentile, against 0.4 and 1.8 ps for the rest), because
the tree's estimate moves the mean arrival that their budgets count from, and
0.9 to 6 ps more between the ECO and sign-off. They are aimed at 19, 11 and
4 ps. Outputs are aimed 6 ps beyond the other endpoints.

With every step at a flat 10 ps and the three changes above, the routed layout
carried 2,265 hold buffers. With the step margins and the input and output
margins it carried 2,266. The count did not fall, because a delay cell adds 11
to 40 ps at FF, so a lower margin at the clock tree leaves more endpoints for
a second buffer at global route. The margins take out the 10 ps that every
endpoint carried beyond need. The worst hold slack at FF was 13.5 ps in the
router's own extraction with the flat margins and 9.0 ps at sign-off with the
step margins, against 13.1 ps for release 1.0.

Inputs from the earliest clock
------------------------------

The layout with the three changes and the step margins passed sign-off, except
for the record of figures, but the four-copy strip built from the hand-off
views missed hold by 2.33 ps at FF on ``result_in[1]``. The strip times its
inputs from the least clock latency that the timing model gives its clock pin,
and the SRAMs, now the earliest sinks, had moved that latency from 138.4 to
110.3 ps at FF. Two fixes were tried to the ECO:

========================================= ====== ===== ===== =====
Run                                       Hold   SRAM  Scan  D
                                          bufs
========================================= ====== ===== ===== =====
no SRAM clocked before the earliest       2,481  721   28    1,732
register
inputs repaired from the earliest clock   2,777  266   29    2,478
at the ECO
========================================= ====== ===== ===== =====

Keeping every SRAM behind the earliest register left the model's latency as
it was, but took most of the SRAMs' advance away (three of them ended 16 to
21 ps behind their registers), and the SRAM classes rose to 721. Repairing
the inputs from the earliest clock arrival on the routed wires keeps the
SRAMs ahead and costs the 593 input paths about one more delay cell each. The
second was kept, because the SRAMs' advance is what their 50 ps of hold needs,
and the chip sees the block's least latency either way. Counting the inputs
from the earliest arrival at the clock tree and global route too cost 3,070
buffers, because those estimates put the SRAMs 51 to 57 ps ahead of the mean,
against 35.6 ps on the routed wires.

Result
------

``make signoff`` on the final layout gave SIGNOFF FAIL with one failed
check, the record, because the main figures moved (cell area, wire length),
and every own check passed. The record was then renewed with ``--record``.
The release run is in ``runs/release-1.1.rst``.

Census of the final layout against release 1.0 (``make hold-census``):

====================================== ============ ============
Class                                  Release 1.0  Release 1.1
====================================== ============ ============
scan input, and logic ahead of it      2,450        29
functional D, and logic ahead of it    2,443        2,478
SRAM pins, and logic ahead of them     2,253        266
output port, SE pins and other         13           4
total                                  7,159        2,777
of them BUFx2 and BUFx4                5,440        30
area                                   575.5 um2    195.3 um2
====================================== ============ ============

Thirty BUFx2 and BUFx4 remain. The setup repair put them in when it mended
hold misses of its own making with the buffers that were free, and 14 of them
drive the inverters ahead of the correlation SRAMs.

Of the 2,478 in the D class, 1,915 sit on the 593 input paths (1,673 at
``chain_west``, 242 at ``result_west``), which the ECO repairs from the
earliest clock, and 403 at ``u_average.average``. The path reading of release
1.0 found the input paths' need set by the 0.95 and 1.05 derates on about
150 ps of insertion at the capturing register, which the port budget does not
share, and release 1.1 adds the SRAMs' lead on the earliest clock. Neither is
a matter of leaf grouping or of where the capturing flop stands, so no change
to the tree or the placement was made for them. The input paths end with 55
to 60 ps of hold at FF in the block's own view, 15 to 20 ps more than the ECO
aims at (39.6 ps), because the clock tree and global route steps pad them
first with margins measured from the mean. The path reading of the
final layout (``make hold-paths``, 104 paths) puts 0.4 ps of need at zero
slack on the 367 D endpoints launched by a register, against 437 buffers on
them, so those buffers are what the clock tree and global route estimates
asked for and the routed wires do not. The 40 ps of need on the 244 SRAM
endpoints is the derate on the insertion (24 ps of the skew on a path whose
nominal skew favours hold by 19 ps) with the SRAMs' 50 ps hold time.

Not run
-------

The runs one by one were judged at global route only, and on four threads,
not the eight of ``make signoff``. The path reading (``make hold-paths``)
was run on the final layout as part of ``make signoff``, not on each run.
