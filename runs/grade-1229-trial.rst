Trial of the 1,228.8 MHz grade at placement
===========================================

This run synthesizes the frozen RTL (``4a3bdac``) at 813.8 ps and places it
in the released grade's outline, floorplan, pins and macros, to see which
paths the shorter period finds before any closing step is chosen. Commands:
``make GRADE=1229 synth place check-placed``, then
``scripts/placed_paths.tcl`` on the placed database with the grade's
functional constraints (``scan_en`` held low, as sign-off holds it), and on
release 1.6's placed database (``3_place.odb`` of its release run, whose
content ``make`` rebuilds unchanged) with the released functional
constraints at 904.2 ps, both on the wires that the placement gives; then
``scripts/placed_paths_classes.py`` over the 300 worst endpoints.

What was in: the scan flip-flops (SDFH, swapped in after the floorplan and
stitched after global placement, with the scan_out registers), the 17 clock
gates of the RTL, the 5 % derates and the 10 % SRAM derates, 27 ps setup
uncertainty, the port budgets of 316 and 497 ps, and the flow's own placement
repair. What was not: the clock tree (ideal clocks), hold, routed wires and
sign-off's extraction.

Results
-------

============================== ======================== ========================
Figure                         1,228.8 MHz grade        released grade (904.2 ps)
============================== ======================== ========================
synthesized cells              35,692 (7,469 registers) 34,651
synthesis estimate             met with 1 ps to spare   met with 2 ps to spare
SLVT after synthesis           15.0 %                   12.2 %
placed cells (taps apart)      38,906                   -
SLVT after placement           9.2 % (3,574)            -
starting utilization           54.00 %                  53.76 %
worst setup at SS, ideal clock +17.5 ps                 +12.1 ps
300th worst endpoint           +74.9 ps                 +102.2 ps
============================== ======================== ========================

Worst paths by class
--------------------

A class is the unit that launches a path and the unit that captures it. Each
row gives the class's worst path among the 300 worst endpoints: its cells
after the launching register, the SLVT cells among them and the wire's share of
the data path's delay, and the slack of the same start and end on the released
grade's placed layout at 904.2 ps with its SLVT cells.

============================================ ===== ======= ===== ==== ===== ========= ========
Class (launch -> capture)                    paths worst   cells SLVT wire  released  released
                                                   (ps)                     (ps)      SLVT
============================================ ===== ======= ===== ==== ===== ========= ========
chain repeaters -> panel transform           85    +17.5   21    10   0.3 % +82.2     16
panel transform -> panel transform           89    +24.2   19    12   0.3 % +110.9    18
codebook search -> codebook search           32    +25.4   16    6    3.1 % +50.5     12
product lanes -> product lanes               27    +25.8   21    7    0.3 % +102.2    8
power lanes -> power lanes                   8     +32.3   21    6    0.2 % +104.5    9
averaging -> codebook search                 9     +32.7   18    9    1.8 % +107.8    9
averaging -> averaging                       29    +45.0   19    10   0.3 % +88.0     25
correlation inputs -> product lanes          15    +48.8   13    3    3.0 % +188.9    7
correlation -> averaging                     6     +61.5   18    13   0.3 % +131.1    15
============================================ ===== ======= ===== ==== ===== ========= ========

The worst paths are adder chains: the panel transform's row and beam sums
(``row_real``, ``beam_imag``) run through 12 to 14 full-adder carry stages,
and the correlation lanes' products through as many. Wire is under 4 % of
every worst path's delay, so the floorplan does not limit them; logic depth
and cell speed do. The same paths on the released layout hold 8 to 25 SLVT
cells against 3 to 13 here at placement, because the released layout's
repairs had more to do at the floorplan's first estimate; the grade's
synthesis at 813.8 ps put more SLVT into the netlist (15.0 % against 12.2 %)
and the placement repair then took some out again. No path into or out of an
SRAM is among the 300 worst.

Reading
-------

At placement the grade misses nothing, with 17.5 ps at the worst endpoint and
no class below 17 ps. The released grade's placement was 12.1 ps from its
period and finished 45.2 ps clear at sign-off, so the grade was carried
through the released flow unchanged, with the same repair margins (12 ps of
setup at the clock tree and global route steps) and the same bounded leakage
recovery, and judged there (``runs/grade-1229-closing.rst``). No RTL change
was needed for any of these classes.

The tables are ``build/1229/trial/placed_paths.tsv``,
``released_same_paths.tsv`` and ``released_placed_paths.tsv``, written by
the commands above; they are not committed.
