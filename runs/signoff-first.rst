First routed layout and sign-off
================================

This record takes the placed design (about 39,000 cells besides 4,802 taps,
setup met at SS on ideal clocks) through the clock tree, routing, the GDS and
the ECO stage, and then through the whole sign-off. Everything was built with
``make eco`` on eight threads in ``build/flow``. The sign-off runs are kept
in ``build/signoff/first`` (on ``6_final``), ``build/signoff/eco1`` (on
``7_eco``, layout and timing groups only) and ``build/signoff/kumquat_bsel``
(``make signoff``).

Clock tree in the flow
----------------------

The flow now loads the slow and the fast corner (``CORNERS = slow fast``, the
SRAMs' typical views in both), so hold is repaired at FF as well as at SS.
``HOLD_SLACK_MARGIN`` is 10 ps. Port paths must keep 6 ps of hold slack at FF
beyond the 8 ps uncertainty, and routed wires were expected to take a few ps
of the estimate. The tree stage inserted 4,413 hold buffers, against 1,177 in
the trial tree, which repaired SS alone.

``make clock-report`` on the tree, and the same script on the final layout
with the sign-off parasitics, gave:

====== ============== ============ ============== ============ ===========
Corner Insertion, ps  Skew, ps     Insertion, ps  Skew, ps     Port regs
       (tree, est.)   (tree, est.) (final, SPEF)  (final, SPEF) from mean
====== ============== ============ ============== ============ ===========
SS     285.4          27.9         276.0          31.8         6.7 ps
TT     220.6          28.1         214.0          29.5         4.2 ps
FF     185.0          28.8         179.9          29.9         4.5 ps
====== ============== ============ ============== ============ ===========

The limits are 350 ps and 80 ps. The port register spread is from the tree
estimate. Sign-off's own port skew on the final layout is 5.1 ps at SS.

SRAM pin access
---------------

The first global route stopped at pin access: 1,847 SRAM pins had no access
point, because they lay on no track of their layer (the router's message is
in ``tools/logs/route.txt``). The SRAM pins are on M4 at 0.060 um above the
macro origin, and the M4 tracks run at 0.012 + 0.048k um. The lower beam
buffers sat at y = 81.08 um and the correlation row at 285.63 um, so their
pins fell between tracks. Only the upper beam buffers (172.08 um) happened to
be on the grid.
``flow/macros.tcl`` now moves each macro by less than one track pitch so
that its pins meet the tracks: up in the south half of the core, down in the
north half. The lower buffers moved to 81.12 um and the correlation row to
285.60 um. The floorplan check accepts the correlation row up to one track
below the core edge, and its six failing cases still fail.

Global and detailed route
-------------------------

Global routing ended with no overflow after two extra iterations (427, 11 and
1 overflowing tracks, then none). Usage stays below a quarter on every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M3              832659        149452           17.95%             0 /  0 /  0
    M4              614125        146097           23.79%             0 /  0 /  0
    M5              917939        105586           11.50%             0 /  0 /  0

The router names one tightest area, (35.3, 191.5) to (37.6, 193.8) um, full
to what detailed routing can take, and no part of the die beyond it. That
spot is the mouth of the central channel between the upper beam buffers,
where the write fan-out and the read capture meet. The picture of
the globally routed placement (``make grt-picture``) shows cells spread
evenly in the channel and in the ingress band, and no cell in the macro
halos. Repair at global route added 1,669 hold buffers and resized 1,073
cells, and left setup at +14.7 ps.

Detailed routing converged in six iterations (3,345, 731, 378, 205, 105, 0
violations) and found no antenna fault (ASAP7 has no antenna rules). Every row
was filled and the taps were kept. The wire length is 362,169 um, most of it
on M3 to M5.

First sign-off
--------------

``signoff run signoff/kumquat_bsel.toml -j 8 --out build/signoff/first`` on
``6_final.def`` passed 26 checks and failed three (``signoff/reports/first.txt``)::

    ERROR power        0 of 1 items passed, 793 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kumquat_bsel: run once with --record, and commit it

The IR-drop check failed with the power check. The configuration had added
0.5 mW to each 256x256 macro and 0.0 mW to each 256x128 macro, and sign-off
refuses a zero. The run's ``power/instances.tsv`` showed that the Liberty power
at the workload is already 3.111 mW per 256x256 macro and 3.105 mW per 256x128
macro, almost all of it clock power (2.976 mW). Both are above their figures
(3.0 and 1.5 mW) without any addition, so the configuration now adds nothing,
and ``scripts/macro_power.py`` holds each macro to its figure. The record
check needs one whole run with ``--record``, which ``make signoff
SIGNOFF_ARGS=--record`` did.

The worst hold path at FF was +5.3 ps, from a transform register into a beam
buffer's write data pin. The router's own extraction of the same layout (the
same 362,168 um of wire, rebuilt for the ECO) read +6.0 ps.

ECO
---

``flow/eco.tcl`` read the routed database, extracted it, and repaired hold to
the 10 ps margin (setup was met, so no setup repair ran). It inserted 1,047
hold buffers, destroyed the wires of the 3,254 nets whose pins changed or
moved, and routed them again to no violation. It then filled the rows and
connected the supplies again. The ECO stage takes about 40 seconds.

The ECO can read sign-off's parasitics instead (``ECO_SPEF_DIR``, for a run on
``6_final.def``). On a copy of the flow with those of the first sign-off it
read setup at +27.5 ps and hold at +5.9 ps before repair, within 0.6 ps of
sign-off's own figures, and repaired hold with 1,172 buffers and 3,977
rerouted nets, again to no routing violation. The default extracts, because
``make signoff`` has no earlier sign-off run to read.

``signoff run ... --only placement,grid,routing,parasitics,electrical,slack,clocks,power,ir
--out build/signoff/eco1`` on ``7_eco.def`` passed all nine groups.

=========================== ================= ================= ========
Figure                      First (6_final)   After ECO (7_eco) Limit
=========================== ================= ================= ========
setup, SS (func)            +27.5 ps          +27.4 ps          ≥ 0
hold, SS (func)             +25.2 ps          +36.6 ps          ≥ 0
hold, FF (func)             +5.3 ps           +13.1 ps          ≥ 0
output hold, FF (func)      +38.7 ps          +38.0 ps          ≥ 0
port paths, hold at FF      not measured      +13.4 ps (router) ≥ 6 ps
setup, SS (shift)           +4,748 ps         +4,698 ps         ≥ 0
slew, capacitance, fanout   clean             clean             clean
router violations           0                 0                 0
placed cells                45,152            46,199
cell area                   6,759 um²         6,810 um²
static IR drop, VDD / VSS   not run           0.79 % / 0.72 %   3 %
power at TT (workload)      not run           33.27 mW          
=========================== ================= ================= ========

The IR drop is fed at the 240 points per rail where an assumed M8 pair every
15 um crosses the ten M7 straps of each rail (the ``[power]`` table of the
sign-off configuration). The worst point is the clock buffer of the west
correlation macro at the north edge, 17 um above the last VDD feed row.

The placed-design checks on ``7_eco.odb`` passed in both modes with 13.9 %
SLVT (6,422 of 46,199 cells), after the check was changed to leave fill and
decap cells out of the count as it leaves taps out. Counting them gave
11.7 % of 122,465 cells. The scan shift simulation shifted every bit of all
sixteen chains of the ECO netlist, and the four-copy harness met every
interface bit at SS and FF on the sign-off parasitics (worst hold 65.6 ps on
the chain at FF).

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` then ran the whole sign-off on the ECO
layout, and after it the floorplan check on ``7_eco.def``, the placed-design
checks in both modes, the clock report at SS, TT and FF on the sign-off
parasitics, the macro power check, the scan shift simulation and the
four-copy harness. Every one passed (``signoff/reports/final.txt``)::

    SIGNOFF PASS kumquat_bsel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: the sign-off command and every own check passed

The run wrote its main figures to ``runs/signoff.csv``, against which later
runs are held. No sign-off check is pending.

``make signoff`` in a fresh clone of commit ``959fb20``, with an empty build
folder, then rebuilt everything from synthesis to the ECO GDS and gave the
same figures, so the record check passed as well::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kumquat_bsel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: the sign-off command and every own check passed

Failing cases
-------------

``make macro-power-case`` runs ``scripts/macro_power.py`` on
``tests/cases/macro_power/half_clocked_buffer.tsv``, in which one beam buffer
draws half its clock power, and it fails::

    LOW  u_buffer.g_panel[2].u_memory.u_macro (fakeram7_256x256): Liberty 1.623 mW + added 0.000 mW = 1.623 mW, at least 3.0 mW
    macro power: FAIL, 1 macros count less than their figure

Run times
---------

On eight threads, the floorplan through the ECO GDS took 1 min 25 s, and no
stage needed more than 1.4 GB. Detailed routing took 7 s. The whole first
sign-off took 19 min 9 s with at most 8.3 GB in one process, the nine
groups on the ECO layout took 10 min 43 s, and ``make signoff`` took 17 min
29 s, own checks included. From a fresh clone, synthesis, the flow, the
sign-off and the own checks took 21 min 42 s.

Clean checkout of 3f099cd
-------------------------

After the model agreement joined ``make signoff``, the same target ran again
on a clean checkout of commit ``3f099cd`` and rebuilt the layout from
synthesis. It gave the same figures and passed, with the record check as
well (``signoff/reports/final.txt``)::

    SIGNOFF PASS kumquat_bsel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    model comparison: PASS at FF, every bit within 10.0 ps
    signoff: the sign-off command and every own check passed

It took 21 min 57 s on eight threads.

Not checked
-----------

The SRAM views are typical only, so every path through an SRAM, its power and
the IR drop are estimates. The M8 pitch is an assumption until chip
integration confirms it. The DRC deck ran on 84 of the die's 418 windows, as
sign-off samples them, and 32,192 markers of the 13 rules that stock blocks
break too were not judged. No metal density fill was added, because the
kit's deck does not ask for it. The router reports congestion as numbers
only, so no congestion map was drawn.
