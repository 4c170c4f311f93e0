Clock trunk trial on the signed-off block
=========================================

This run builds the trunk of the plan ("Clock tree") on the placement of the
signed-off layout and takes it through routing, the ECO and the layout and
timing groups of sign-off. The trunk was not adopted. The clock tree of
``flow/cts*.tcl`` stays as signed off. The trial hooks are not committed, and
a copy of them is kept in ``build/flow_trunk/trial``.

The trial ran in ``build/flow_trunk`` (a rule of double width and spacing) and
``build/flow_trunk_wide`` (a rule of 0.16 um on M6 and M7), on six threads::

    make eco THREADS=6 FLOW_DIR=$PWD/build/flow_trunk SYNTH_DIR=$PWD/build/flow_trunk/synth \
        SYNTH_NETLIST_FILES=$PWD/build/flow_trunk/synth/kumquat_bsel.v

``SYNTH_DIR`` and ``SYNTH_NETLIST_FILES`` must be given with ``FLOW_DIR``,
because both name ``build/synth`` otherwise. ``flow/config.mk`` still reads
the die and core from ``build/flow/floorplan.mk``, which the run only reads.
The synthesized netlist came out bit for bit as in ``build/synth`` (sha256
``74b6f00f…``), its ``floorplan.mk`` equal to that of ``build/flow``, and
``3_place.def`` equal to the signed-off placement, so every difference below
comes from the clock tree stage on.

Trunk
-----

The trunk is built by the clock tree hook before the tree builder runs. All
cells are LVT ``BUFx24`` placed in the channel at the core's middle (x about
53 um), and they are kept under ``set_dont_touch``.

=============== ============ =============================================
Cell            y (um)       Drives
=============== ============ =============================================
root            3.2          the hub, 160 um north
hub             159.8        the three band taps and the seven clock gates
ingress tap     38.6         1,069 registers
buffer tap      216.0        1,551 registers
egress tap      281.3        1,807 registers
=============== ============ =============================================

The bands are found from the macros. The buffer band spans the beam buffer
macros, and the egress band lies above it. Each tap sits at the mean height
of its registers, except the egress tap, which is held below the correlation
macros because the middle one covers the channel. The hub lies halfway
between the outer taps, so its two arms are equally long. The SRAM clock pins
are still taken off before the tree and hung on a ``BUFx16f`` beside the
nearest register leaf after it, as the signed-off hooks do.

The trunk nets (``clk``, root to hub, hub to taps) get a non-default rule and
a pre-global-route hook holds them to M6 and M7 (``tools/README.rst``). With
the rule of 0.16 um width and 0.072 um spacing, 449 of the trunk's 452 um of
wire lie on M6 and M7 under the rule (427 um of it on M7), and less than 1 um
next to pins was drawn at minimum width.

Tree builder
------------

Four ways of building the local trees were tried on the same trunk. The
figures are ``make clock-report`` at SS on the tree stage's estimate.

======================================== ========= ====== ========== ===========
Local trees                              Insertion Skew   Port regs  Hold
                                         ps        ps     from mean  buffers
======================================== ========= ====== ========== ===========
Signed-off tree (no trunk)               285.4     27.9   6.7        4,413
Tap and gate nets listed, gates on a tap 329.5     94.5   48.1       7,486
Tree from clk, gates on a tap            299.2     84.6   40.3       6,205
Tree from clk, gates on the band taps    308.2     76.8   38.0       5,634
Tree from clk, gates on the hub (kept)   248.6     35.0   8.1        4,704
======================================== ========= ====== ========== ===========

Listed nets get trees of their own that are not balanced against each other,
so the egress tree (five levels) ended 60 ps after the ingress tree (three
levels) and the clock report failed::

    clock report: insertion 329.5 ps (limit 350), skew 94.5 ps (limit 80)
    clock report: FAIL at SS: skew over 80.0 ps

Built from ``clk``, the tree builder kept the trunk and balanced the trees
below the taps. A gate passes the clock about as late as a tap buffer, so the
gates were hung on the hub. Hanging the correlation SRAMs one level higher,
since they lie about 53 um from the nearest leaf, raised the skew to 36.1 ps
and was dropped. At TT and FF the kept tree read 195.3 / 30.8 ps and
165.3 / 28.3 ps (insertion / skew), against 220.6 / 28.1 and 185.0 / 28.8 ps
for the signed-off tree.

Routed results
--------------

Both layouts were taken through global route, detailed route, the final
stage and the ECO, and then through sign-off's layout and timing groups::

    signoff run build/flow_trunk_wide/signoff/kumquat_bsel.toml \
        --only placement,routing,parasitics,slack,clocks,electrical -j 6 --out build/signoff/trunk_wide

The first trial was run the same way into ``build/signoff/trunk``. The
configuration is a copy of ``signoff/kumquat_bsel.toml`` in each build
folder, with ``[files]`` pointing at the trial and the locked limits included
by path. Each run gave six groups passed (SIGNOFF PARTIAL). The clock report
figures come from ``make signoff-clock`` on the trial folder with that run's
parasitics. The signed-off column is the whole sign-off of ``build/flow``.

=============================== ============== ============== ============== ========
Figure                          Signed off     Trunk, rule    Trunk, rule    Limit
                                               0.064 um       0.16 um
=============================== ============== ============== ============== ========
insertion SS / TT / FF, ps      276.0 /        285.1 /        267.9 /        350
                                214.0 /        231.6 /        216.1 /
                                179.9          201.1          186.8
skew SS / TT / FF, ps           31.8 /         46.4 /         44.0 /         80
                                29.5 /         40.9 /         38.8 /
                                29.9           37.8           35.8
sign-off clock skew             21.0 ps        38.7 ps        36.3 ps
sign-off port skew              5.1 ps         7.4 ps         8.0 ps         30 ps
clock slew at registers         24.6 ps        29.1 ps        29.3 ps
setup, SS (func)                +27.4 ps       +45.2 ps       +26.3 ps       ≥ 0
hold, SS (func)                 +36.6 ps       +35.6 ps       +36.0 ps       ≥ 0
hold, FF (func)                 +13.1 ps       +13.0 ps       +7.8 ps        ≥ 0
router violations               0              0              0              0
wire length                     362,722 um     371,563 um     363,972 um
placed cells                    46,199         47,587         46,332
cell area                       6,810 um²      6,810 um²      6,718 um²
trunk wire under its rule       none           0 of 451 um    449 of 452 um
=============================== ============== ============== ============== ========

Global routing ended without overflow in both trials. Sign-off adds this note
to its routing group::

    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Why it was not adopted
----------------------

The trunk with the 0.16 um rule meets every limit, but it is not as good as
the signed-off tree. Skew is 12 ps worse at SS, 9 ps at TT and 6 ps at FF by
the clock report, and sign-off's own skew rises from 21.0 to 36.3 ps. Port
skew rises from 5.1 to 8.0 ps, and hold at FF falls from +13.1 to +7.8 ps,
which is under the 10 ps that the flow's repair keeps in hand. Insertion is
8 ps better at SS and 2 to 7 ps worse at TT and FF, so the 37 ps that the
tree stage's estimate promised did not survive extraction.

On the sign-off parasitics at SS the gated registers arrive first (from
223.9 ps), the registers on the band taps from 233 ps, and the correlation
SRAMs last (258.8 to 267.9 ps). The registers end at 260.4 ps. The signed-off
tree spreads its registers over 20 ps, where the trunk tree needs 36.

A rule of double width and spacing cannot be drawn on M6 and M7. Their width
table in the technology LEF holds 0.032, 0.16, 0.288, 0.416 and 0.544 um, so
the router drew the 0.064 um trunk at minimum width without the rule's
spacing (``tools/logs/clock_trunk.txt``). That layout ran on M6 and M7 as
well, but it kept no rule and was worse still. A trunk per the plan would
need its rule restated as 0.16 um.

Not checked
-----------

The whole sign-off was not run on either trial, so DRC, LVS, power, IR drop,
equivalence, the scan shift and the four-copy harness are untested on them.
The split of the insertion delay into root, trunk and local trees was not
measured. Only one trunk geometry was built. The hub height, the tap sizes,
a second trunk repeater and the place of the clock gates were not swept.
