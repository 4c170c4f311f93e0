Hold buffer census of release 1.0
=================================

The routed layout of release 1.0 (commit ``3658093``, DEF sha256
``6aec286d…``) carries 7,159 hold buffers, and the next release must carry at
most 3,000. This run counts them by the endpoints they serve and reads the
hold paths behind each class at FF, to find what sets the delay that they
add. It read a frozen copy of that layout and of its sign-off outputs (the
DEF, the router database, the FF parasitics and the timing facts of both
modes at FF). With ``REL`` naming the folder of that copy, the run was::

    make hold-census hold-paths CENSUS_NAME=release-1.0 CENSUS_DEF=$REL/7_eco.def \
        HOLD_PATHS_DB=$REL/7_eco.odb HOLD_PATHS_SPEF=$REL/parasitics/FF.spef \
        HOLD_PATHS_SIGNOFF="func=$REL/timing/func/FF/sta.tsv shift=$REL/timing/shift/FF/sta.tsv"
    make hold-census-cases hold-paths-cases CENSUS_NAME=release-1.0 CENSUS_DEF=$REL/7_eco.def \
        HOLD_PATHS_DB=$REL/7_eco.odb

The census took 2 s, and the path reading 8 s on four threads. Every table
below is cut down from the files in ``build/census/release-1.0`` and
``build/hold_paths/release-1.0``, which keep all 27 classes and 20 paths a
class.

Census
------

``scripts/hold_census.py`` finds the instances named ``hold`` and a number,
follows each through the hold buffers after it to the first pins that are no
hold buffer input, and classes it by those pins: the SI pin of a scan
flip-flop (scan input), the D pin of a flip-flop (functional D), an SRAM pin
group of one macro kind, an output port, or another cell. Another cell is
named by its kind (inverter, buffer or logic) and by the nearest endpoints
within four cells after it. Every buffer counts once. Endpoints on a
flip-flop, an SRAM or a port come before endpoints on other cells, then the
class with the most endpoints wins, ties in the order SRAM, functional D,
scan input, output port. Only 34 buffers serve more than one class, and all
of them lie ahead of other cells. Thirty reach logic ahead of both a D and an
SI pin, and four reach logic ahead of the address and enable pins of a beam
buffer SRAM.

A buffer lies in the band that holds its centre. The bands are those of
``FLOOR_BUFFER_BOTTOM`` (80 um) and ``FLOOR_BUFFER_TOP`` (255 um) in
``flow/config.mk``, above the core edge, which the DEF's rows put at
y = 1.08 um. The four beam buffer SRAMs span 80.04 to 255.00 um above that
edge, so the bounds match the floorplan, and the script fails if they do not.

===================================================== ======= ===== ===== ======= ======= ===== ======= ====== ======
Class                                                 Buffers BUFx2 BUFx4 HB1xp67 HB2xp67 um2   Ingress Buffer Egress
===================================================== ======= ===== ===== ======= ======= ===== ======= ====== ======
scan input                                            2,428   772   403   859     394     176.2 697     287    1,444
functional D                                          2,245   768   1,177 198     102     195.1 1,665   60     520
SRAM wd_in fakeram_256x128                            1,143   802   303   37      1       91.6  0       0      1,143
SRAM wd_in fakeram7_256x256                           223     142   4     76      1       15.3  0       223    0
SRAM addr_in fakeram7_256x256                         21      10    7     4       0       1.7   0       21     0
other, inverter ahead of SRAM wd_in fakeram_256x128   691     263   411   1       16      62.3  0       0      691
other, buffer ahead of functional D                   185     125   60    0       0       15.2  153     0      32
other, buffer ahead of SRAM wd_in fakeram7_256x256    54      23    8     19      4       3.9   27      27     0
other, inverter ahead of SRAM wd_in fakeram7_256x256  44      24    17    2       1       3.7   0       44     0
other, buffer ahead of SRAM wd_in fakeram_256x128     26      13    13    0       0       2.3   0       0      26
other, buffer ahead of scan input                     20      12    8     0       0       1.7   0       0      20
other, logic ahead of SRAM addr_in fakeram7_256x256   15      8     6     0       1       1.3   0       15     0
other, inverter ahead of functional D                 13      6     7     0       0       1.2   0       10     3
other, inverter ahead of more than 4 cells of logic   11      10    1     0       0       0.8   0       0      11
other, inverter ahead of SRAM addr_in fakeram_256x128 10      9     1     0       0       0.8   0       7      3
12 smaller classes                                    30      17    10    1       2       2.5   1       12     17
total                                                 7,159   3,004 2,436 1,197   522     575.5 2,543   706    3,910
===================================================== ======= ===== ===== ======= ======= ===== ======= ====== ======

The twelve smaller classes are the SRAM ``ce_in`` (4), ``we_in`` (2) and
``addr_in`` (1) pins, the output port ``scan_out[0]`` (1), and eight classes
of buffers, inverters and logic ahead of SRAM address and enable pins, of an
SI pin, or of deeper logic (1 to 6 each).

The hold buffers are 7,159 of the 46,199 placed cells (15.5 %) and 575.5 of
their 6,810.3 um2 (8.5 %). Both totals agree with the sign-off report, which
counts tie cells and leaves out taps, fillers, caps and SRAMs. Of the scan
input buffers, 2,367 follow a flip-flop and 61 follow logic. Every
functional D buffer follows logic, most often an input port buffer, and 582
of the 987 D endpoints with hold buffers are launched at a port (514
``chain_west`` and 65 ``result_west`` registers, the two ``inst_id``
registers and the first reset stage).

The repair stages numbered their buffers in turn. The clock tree database of
the same run holds 4,443 of them (up to ``hold9345``) and ``6_final.def``
6,112 (up to ``hold11053``), and no buffer was removed later, so the names
give the stage that put each one in.

===================================================== ========== ============ =====
Class                                                 Clock tree Global route ECO
===================================================== ========== ============ =====
scan input                                            991        682          755
functional D                                          1,619      441          185
SRAM wd_in fakeram_256x128                            954        175          14
SRAM wd_in fakeram7_256x256                           83         66           74
SRAM addr_in fakeram7_256x256                         6          11           4
other, inverter ahead of SRAM wd_in fakeram_256x128   540        151          0
other, buffer ahead of functional D                   180        5            0
other, buffer ahead of SRAM wd_in fakeram7_256x256    0          39           15
other, inverter ahead of SRAM wd_in fakeram7_256x256  9          35           0
other, buffer ahead of SRAM wd_in fakeram_256x128     18         8            0
other, buffer ahead of scan input                     13         7            0
other, logic ahead of SRAM addr_in fakeram7_256x256   8          7            0
other, inverter ahead of functional D                 6          7            0
other, inverter ahead of more than 4 cells of logic   10         1            0
other, inverter ahead of SRAM addr_in fakeram_256x128 0          10           0
12 smaller classes                                    6          24           0
total                                                 4,443      1,669        1,047
===================================================== ========== ============ =====

Hold paths at FF
----------------

``scripts/hold_paths/hold_paths.tcl`` runs in the router with the FF Liberty
of the LVT and SLVT cells, the RVT buffers of the port drivers and the SRAM
views, the sign-off FF parasitics and propagated clocks. It reads
``constraints/shift.sdc`` for the scan input class and ``scan_out[0]``
(which ``func.sdc`` holds constant) and ``constraints/func.sdc`` for every
other class. For every endpoint of a class it takes the worst hold path, and
for a class of other cells the worst path through each buffer. It then
reports, with the clock paths expanded, the 20 endpoints whose path holds the
most hold buffers, ties by the smaller slack.
``scripts/hold_paths/decompose.py`` splits each path into its terms and fails
unless they add up to the reported arrival, required time and slack within
0.01 ps.

The need is the delay that the hold buffers had to add for zero slack, which
is skew, uncertainty, CRPR and hold time less clock-to-output, wire and the
other cells, or zero. The margin is the hold buffer delay beyond it. Skew is
the late capture clock less the early launch clock, for a port the early
arrival at the reference register of the port budgets. The nominal skew is
the same difference taken midway between early and late arrivals, so the
rest of the skew is the 0.95 and 1.05 derates on the clock paths. Both
figures hold with the buffers in place, and removing a buffer would also
lighten the load on its driver, which no figure here takes back.

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The five paths of each ``hold.rpt`` carry no hold buffer, so none of the
chosen endpoints appears there. Timed in the router with the same
libraries, parasitics and constraints, the worst functional path of that
report (``u_correlation.input_samples[27]/SI``) reads 13.06 ps against
sign-off's 13.1 ps, with the same CRPR (−20.9 ps) and hold time (7.9 ps).
For the rest the script compares each chosen path with sign-off's own slack
of that endpoint (``--signoff``). Of the 100 chosen
paths that end at a register, an SRAM or a port, 90 agree within 1 ps::

    u_buffer.g_panel[3].u_memory.u_macro/addr_in[0]: 46.47 ps here, 52.61 ps at sign-off (SRAM addr_in fakeram7_256x256)
    u_buffer.g_panel[3].u_memory.u_macro/ce_in: 41.11 ps here, 43.80 ps at sign-off (SRAM ce_in fakeram7_256x256)
    scan_out[0]: 61.72 ps here, 78.03 ps at sign-off (output port)

Nine SRAM address and enable paths read 2.3 to 6.1 ps less than at sign-off.
Each passes an ``AO32x2`` whose ``A2`` and ``A3`` hang on one net. The
router times inputs that carry one net as switching together, while sign-off
times them one at a time. On ``addr_in[7]`` of panel 3 the router reads the
falling edge through both inputs::

                       37.5612    3.7787  199.6574 v _42553_/A2 (AO32x2_ASAP7_75t_L)
         1    8.5207   25.0881   19.7909  219.4483 v _42553_/Y (AO32x2_ASAP7_75t_L)

and, timing the inputs one at a time, the rising edge through ``A3``::

                       40.4871    3.7570  200.3913 ^ _42553_/A3 (AO32x2_ASAP7_75t_L)
         1    8.5301   30.1084   25.6533  226.0447 ^ _42553_/Y (AO32x2_ASAP7_75t_L)

The same cause sets the router's worst functional hold slack at 12.74 ps
against sign-off's 13.06 ps, on an ``FAx1`` whose ``B`` to ``SN`` arc reads
−5.8 ps there and 10.2 ps at sign-off. With the router's own setting that
times such inputs one at a time, 99 of the 100 paths agree within 1 ps. That
setting is a command of the router's own, so it belongs in ``tools/`` and is
not in the script. The flow's hold repair runs with the same default, so it
sees such paths short by up to 6 ps.

``scan_out[0]`` reads 16.3 ps less because the port budgets that the SDC
sources name another reference register in the router
(``u_merger.queue_entry[1][58]``) than at sign-off
(``u_chain.chain_out[409]``), and the router checks the output against the
late arrival there, with CRPR, where sign-off takes the early one. The input
port paths differ by 0.3 ps from the same cause. Run in OpenROAD on the DEF,
with the clock gate's arc read without its condition as sign-off reads it,
the same script agrees with sign-off within 1 ps on all 100 paths, and its
totals below differ by less than 1 %.

Worst paths by class
~~~~~~~~~~~~~~~~~~~~

All times are in ps. Bufs counts the hold buffers on the path, Cells the
delay of the other cells, Buffers that of the hold buffers, and Leaves names
the clock leaf buffers at launch and capture (``macro`` for the SRAMs' own
clock buffers, ``port`` for a port).

Scan input (shift), eight of 20:

============================= ==== ====== ======= ==== ======= ==== === ==== ===== ======= ==== ===== ==== ====== ======== ==============
Endpoint                      Bufs Launch Capture Skew Nominal CRPR C-Q Wire Cells Buffers Hold Slack Need Margin Sign-off Leaves
============================= ==== ====== ======= ==== ======= ==== === ==== ===== ======= ==== ===== ==== ====== ======== ==============
``u_chain.chain_west[63]/SI`` 5    145.9  169.9   24.0 0.8     0.0  0.5 1.1  11.8  48.6    6.4  23.6  25.0 23.6   23.9     port, leaf_108
``u_chain.chain_west[46]/SI`` 5    145.9  168.6   22.7 -0.4    0.0  0.6 0.6  10.8  51.6    6.5  26.4  25.3 26.4   26.7     port, leaf_107
``u_chain.chain_west[10]/SI`` 5    145.9  167.5   21.6 -1.4    0.0  0.5 0.6  11.0  51.7    6.4  27.7  24.0 27.7   28.1     port, leaf_99
``u_chain.chain_west[49]/SI`` 4    145.9  167.7   21.8 -1.2    0.0  0.5 1.1  12.5  47.4    6.7  25.1  22.3 25.1   25.4     port, leaf_109
``u_chain.chain_out[82]/SI``  4    145.9  167.8   21.9 -1.1    0.0  0.6 1.4  12.8  47.8    6.7  25.9  21.9 25.9   26.2     port, leaf_109
``u_chain.chain_west[38]/SI`` 4    145.9  169.4   23.6 0.4     0.0  0.5 0.8  11.4  51.3    6.3  26.2  25.0 26.2   26.5     port, leaf_108
``u_chain.chain_west[8]/SI``  4    145.9  168.1   22.2 -0.9    0.0  0.5 0.8  11.6  51.3    6.5  27.5  23.8 27.5   27.8     port, leaf_99
``u_chain.chain_west[16]/SI`` 4    145.9  169.2   23.3 0.2     0.0  0.5 1.2  15.3  52.3    6.2  31.7  20.6 31.7   32.0     port, leaf_108
============================= ==== ====== ======= ==== ======= ==== === ==== ===== ======= ==== ===== ==== ====== ======== ==============

Functional D (func), eight of 20:

============================= ==== ====== ======= ==== ======= ==== === ==== ===== ======= ==== ===== ==== ====== ======== ==============
Endpoint                      Bufs Launch Capture Skew Nominal CRPR C-Q Wire Cells Buffers Hold Slack Need Margin Sign-off Leaves
============================= ==== ====== ======= ==== ======= ==== === ==== ===== ======= ==== ===== ==== ====== ======== ==============
``u_chain.chain_west[376]/D`` 5    145.9  168.4   22.5 -0.6    0.0  0.7 0.6  10.7  48.4    6.8  23.0  25.4 23.0   23.3     port, leaf_103
``u_chain.chain_west[391]/D`` 5    145.9  168.4   22.5 -0.6    0.0  1.2 0.6  10.3  48.4    6.8  23.2  25.2 23.2   23.5     port, leaf_103
``u_chain.chain_west[410]/D`` 5    145.9  168.3   22.4 -0.7    0.0  0.9 0.6  11.0  47.9    6.8  23.2  24.7 23.2   23.5     port, leaf_103
``u_chain.chain_west[523]/D`` 5    145.9  169.2   23.4 0.1     0.0  1.1 0.8  11.5  48.1    6.8  23.3  24.8 23.3   23.6     port, leaf_104
``u_chain.chain_west[380]/D`` 5    145.9  168.3   22.5 -0.7    0.0  0.7 0.8  10.7  48.5    6.8  23.4  25.1 23.4   23.7     port, leaf_103
``u_chain.chain_west[397]/D`` 5    145.9  167.9   22.0 -1.1    0.0  0.9 0.6  10.4  48.5    6.7  23.6  24.8 23.6   23.9     port, leaf_103
``u_chain.chain_west[13]/D``  5    145.9  168.0   22.1 -0.9    0.0  0.8 0.6  10.6  48.4    6.5  23.7  24.7 23.7   24.0     port, leaf_99
``u_chain.chain_west[425]/D`` 5    145.9  168.4   22.5 -0.7    0.0  0.9 0.7  11.3  48.2    6.8  23.8  24.4 23.8   24.1     port, leaf_103
============================= ==== ====== ======= ==== ======= ==== === ==== ===== ======= ==== ===== ==== ====== ======== ==============

The class of buffers ahead of functional D has the same top paths. There the
buffers sit between ``chain_in`` and its input buffer, and the rest follow it.

SRAM ``wd_in`` of ``fakeram_256x128`` (func), eight of 20:

========================= ==== ====== ======= ==== ======= ===== ==== ==== ===== ======= ==== ===== ==== ====== ======== =======================
Endpoint                  Bufs Launch Capture Skew Nominal CRPR  C-Q  Wire Cells Buffers Hold Slack Need Margin Sign-off Leaves
========================= ==== ====== ======= ==== ======= ===== ==== ==== ===== ======= ==== ===== ==== ====== ======== =======================
``average[0]/wd_in[36]``  8    149.5  193.4   43.9 18.2    -10.7 29.2 1.8  13.5  82.6    50.0 35.9  46.6 35.9   35.9     leaf_0__08872_, macro_4
``average[0]/wd_in[1]``   8    149.4  193.4   44.0 18.4    -10.7 29.5 2.2  11.5  85.1    50.0 36.9  48.2 36.9   36.9     leaf_5__08872_, macro_4
``average[0]/wd_in[38]``  8    149.6  193.4   43.8 18.0    -10.7 29.6 1.6  14.4  82.5    50.0 37.1  45.4 37.1   37.1     leaf_0__08872_, macro_4
``average[0]/wd_in[111]`` 8    149.8  193.4   43.5 17.8    -10.7 31.1 3.5  11.9  83.1    50.0 38.8  44.3 38.8   38.8     leaf_2__08872_, macro_4
``average[0]/wd_in[35]``  8    149.2  193.4   44.1 18.4    -10.7 30.2 1.9  14.9  83.2    50.0 38.8  44.4 38.8   38.8     leaf_0__08872_, macro_4
``average[0]/wd_in[37]``  8    149.4  193.4   43.9 18.2    -10.7 29.5 2.0  15.2  83.7    50.0 39.2  44.5 39.2   39.2     leaf_0__08872_, macro_4
``average[0]/wd_in[60]``  8    149.5  193.4   43.9 18.2    -10.7 29.1 2.3  13.3  85.8    50.0 39.2  46.5 39.2   39.2     leaf_0__08872_, macro_4
``average[0]/wd_in[97]``  8    149.2  193.4   44.2 18.5    -10.7 31.1 3.6  15.0  83.9    50.0 42.2  41.7 42.2   42.2     leaf_1__08872_, macro_4
========================= ==== ====== ======= ==== ======= ===== ==== ==== ===== ======= ==== ===== ==== ====== ======== =======================

Inverter ahead of SRAM ``wd_in`` of ``fakeram_256x128`` (func), eight of 20:

======================== ==== ====== ======= ==== ======= ===== ==== ==== ===== ======= ==== ===== ==== ====== =======================
Endpoint                 Bufs Launch Capture Skew Nominal CRPR  C-Q  Wire Cells Buffers Hold Slack Need Margin Leaves
======================== ==== ====== ======= ==== ======= ===== ==== ==== ===== ======= ==== ===== ==== ====== =======================
``average[0]/wd_in[70]`` 8    149.2  193.4   44.1 18.5    -10.7 30.5 3.7  19.4  79.3    50.0 41.5  37.8 41.5   leaf_2__08872_, macro_4
``average[0]/wd_in[69]`` 8    149.3  193.4   44.1 18.4    -10.7 30.9 4.9  18.4  80.9    50.0 43.8  37.1 43.8   leaf_2__08872_, macro_4
``average[0]/wd_in[43]`` 8    149.6  193.4   43.7 18.0    -10.7 31.2 2.6  17.2  84.4    50.0 44.5  39.9 44.5   leaf_2__08872_, macro_4
``average[0]/wd_in[30]`` 8    150.1  193.4   43.2 17.5    -10.7 31.5 1.9  10.3  97.8    50.0 51.2  46.7 51.2   leaf_4__08872_, macro_4
``average[0]/wd_in[62]`` 7    149.6  193.4   43.8 18.0    -10.7 30.8 4.6  18.5  73.7    50.0 36.6  37.1 36.6   leaf_0__08872_, macro_4
``average[0]/wd_in[40]`` 7    149.2  193.4   44.1 18.5    -10.7 31.3 3.0  17.9  77.1    50.0 37.9  39.2 37.9   leaf_0__08872_, macro_4
``average[0]/wd_in[67]`` 7    149.6  193.4   43.8 18.1    -10.7 30.8 4.5  18.7  75.1    50.0 38.1  37.0 38.1   leaf_2__08872_, macro_4
``average[0]/wd_in[33]`` 7    148.9  193.4   44.5 18.9    -10.7 33.9 6.1  19.3  71.4    50.0 39.0  32.4 39.0   leaf_4__08872_, macro_4
======================== ==== ====== ======= ==== ======= ===== ==== ==== ===== ======= ==== ===== ==== ====== =======================

SRAM ``wd_in`` of ``fakeram7_256x256`` (func), eight of 20:

====================== ==== ====== ======= ==== ======= ==== ==== ==== ===== ======= ==== ===== ==== ====== ======== =======================
Endpoint               Bufs Launch Capture Skew Nominal CRPR C-Q  Wire Cells Buffers Hold Slack Need Margin Sign-off Leaves
====================== ==== ====== ======= ==== ======= ==== ==== ==== ===== ======= ==== ===== ==== ====== ======== =======================
``panel[1]/wd_in[5]``  5    140.3  167.2   26.9 5.8     -9.9 29.3 8.8  21.2  66.5    50.0 50.7  15.8 50.7   50.7     leaf_6__08875_, macro_1
``panel[1]/wd_in[9]``  5    140.1  167.2   27.0 6.0     -9.9 30.3 7.9  19.5  70.7    50.0 53.2  17.4 53.2   53.2     leaf_7__08875_, macro_1
``panel[0]/wd_in[5]``  5    140.3  167.5   27.2 6.1     -9.9 29.3 12.8 21.2  66.5    50.0 54.4  12.1 54.4   54.4     leaf_6__08875_, macro_0
``panel[1]/wd_in[0]``  5    140.3  167.2   26.9 5.8     -9.9 29.2 7.3  20.5  78.6    50.0 60.6  18.0 60.6   60.6     leaf_6__08875_, macro_1
``panel[0]/wd_in[0]``  5    140.3  167.5   27.2 6.1     -9.9 29.2 11.5 20.5  78.6    50.0 64.4  14.1 64.4   64.4     leaf_6__08875_, macro_0
``panel[1]/wd_in[12]`` 4    139.8  167.2   27.3 6.4     -9.9 31.6 5.6  24.7  52.9    50.0 39.4  13.5 39.4   39.4     leaf_7__08875_, macro_1
``panel[0]/wd_in[9]``  4    140.1  167.5   27.3 6.3     -9.9 30.3 9.5  19.5  61.3    50.0 45.1  16.2 45.1   45.1     leaf_7__08875_, macro_0
``panel[1]/wd_in[15]`` 4    140.3  167.2   26.9 5.8     -9.9 29.4 8.2  20.1  62.9    50.0 45.7  17.3 45.7   45.6     leaf_6__08875_, macro_1
====================== ==== ====== ======= ==== ======= ==== ==== ==== ===== ======= ==== ===== ==== ====== ======== =======================

The worst path of each smaller class:

====================================================== ===== ==== ====== ======= ==== ======= ===== ==== ==== ===== ======= ==== ===== ==== ====== ======== ========================
Class                                                  Paths Bufs Launch Capture Skew Nominal CRPR  C-Q  Wire Cells Buffers Hold Slack Need Margin Sign-off Leaves
====================================================== ===== ==== ====== ======= ==== ======= ===== ==== ==== ===== ======= ==== ===== ==== ====== ======== ========================
SRAM addr_in fakeram7_256x256                          13    3    140.9  175.0   34.1 11.8    -6.9  38.1 8.9  36.4  38.8    50.0 37.0  1.8  37.0   41.7     leaf_70, macro_3
SRAM addr_in fakeram_256x128                           2     3    141.7  191.9   50.2 26.0    -6.9  38.3 36.9 40.2  55.2    50.0 69.3  0.0  55.2   68.6     leaf_78, macro_5
SRAM ce_in fakeram7_256x256                            3     3    141.0  167.5   26.5 5.6     -16.7 35.7 2.1  24.7  44.0    50.0 38.6  5.4  38.6   39.0     leaf_70, macro_0
SRAM we_in fakeram7_256x256                            1     2    142.8  175.0   32.2 10.0    -6.9  38.0 12.4 38.0  36.4    50.0 41.5  0.0  36.4   40.9     leaf_69, macro_3
other, buffer ahead of SRAM addr_in fakeram_256x128    3     2    146.5  191.9   45.4 20.2    -10.7 30.5 35.4 34.2  29.1    50.0 36.6  0.0  29.1   -        leaf_15, macro_5
other, buffer ahead of SRAM ce_in fakeram_256x128      1     4    145.8  191.9   46.1 21.1    -10.7 29.6 34.3 36.9  41.3    50.0 48.7  0.0  41.3   -        leaf_21, macro_5
other, buffer ahead of SRAM wd_in fakeram7_256x256     20    4    140.1  167.5   27.3 6.3     -9.9  30.3 9.5  19.5  61.3    50.0 45.1  16.2 45.1   -        leaf_7__08875_, macro_0
other, buffer ahead of SRAM wd_in fakeram_256x128      7     5    149.4  191.9   42.5 17.0    -10.7 30.5 7.4  28.4  62.0    50.0 38.4  23.5 38.4   -        leaf_7__08872_, macro_5
other, buffer ahead of SRAM we_in fakeram_256x128      1     2    145.8  193.4   47.6 22.4    -10.7 31.2 41.9 30.2  25.8    50.0 34.3  0.0  25.8   -        leaf_21, macro_4
other, buffer ahead of more than 4 cells of logic      1     5    145.9  172.1   26.2 2.6     0.0   0.9  0.8  11.2  57.3    6.4  29.6  27.7 29.6   -        port, leaf_36
other, buffer ahead of scan input                      5     5    149.4  191.9   42.5 17.0    -10.7 28.6 7.3  34.1  56.1    50.0 36.4  19.7 36.4   -        leaf_7__08872_, macro_5
other, inverter ahead of SRAM addr_in fakeram7_256x256 3     3    141.7  167.5   25.8 4.7     -9.9  30.9 1.6  35.9  40.3    50.0 34.8  5.5  34.8   -        leaf_5__08875_, macro_0
other, inverter ahead of SRAM addr_in fakeram_256x128  4     3    141.6  191.9   50.3 26.2    -6.9  31.2 48.4 35.4  34.6    50.0 48.2  0.0  34.6   -        leaf_78, macro_5
other, inverter ahead of SRAM ce_in fakeram7_256x256   1     1    141.1  167.2   26.1 4.9     -9.9  47.2 11.3 37.5  21.9    50.0 43.7  0.0  21.9   -        leaf_6__08875_, macro_1
other, inverter ahead of SRAM wd_in fakeram7_256x256   20    4    139.8  167.2   27.3 6.4     -9.9  31.6 5.6  24.7  52.9    50.0 39.4  13.5 39.4   -        leaf_7__08875_, macro_1
other, inverter ahead of functional D                  6     5    150.4  187.0   36.6 11.4    -10.7 31.1 5.1  11.2  72.7    50.0 36.3  36.4 36.3   -        leaf_9__08872_, macro_6
other, inverter ahead of more than 4 cells of logic    5     8    149.5  193.4   43.9 18.2    -10.7 29.1 2.3  13.3  85.8    50.0 39.2  46.5 39.2   -        leaf_0__08872_, macro_4
other, inverter ahead of scan input                    2     2    151.1  187.0   35.9 10.5    -10.7 28.2 5.2  48.6  37.6    50.0 36.4  1.2  36.4   -        leaf_10__08872_, macro_6
other, logic ahead of SRAM addr_in fakeram7_256x256    11    4    141.1  167.5   26.4 5.5     -16.7 34.3 3.5  30.6  59.1    50.0 59.8  0.0  59.1   -        leaf_70, macro_0
other, logic ahead of SRAM ce_in fakeram7_256x256      1     2    141.0  167.2   26.2 5.3     -16.7 35.7 4.9  32.5  29.6    50.0 35.1  0.0  29.6   -        leaf_70, macro_1
output port                                            1     1    144.9  169.4   24.4 1.4     -6.9  42.0 3.4  21.9  20.0    0.0  61.7  0.0  20.0   78.0     leaf_99, port
====================================================== ===== ==== ====== ======= ==== ======= ===== ==== ==== ===== ======= ==== ===== ==== ====== ======== ========================

Summary by class, median (lowest, highest) in ps:

====================================================== ===== ================= ================= ================== ================= ================= ================= =============== ================= =================
Class                                                  Paths Skew              Nominal skew      CRPR               Clock-to-output   Wire              Other cells       Hold time       Need              Margin
====================================================== ===== ================= ================= ================== ================= ================= ================= =============== ================= =================
SRAM addr_in fakeram7_256x256                          13    31.6 (25.8, 34.0) 9.3 (4.7, 11.8)   -6.9 (-16.7, -6.9) 36.9 (29.7, 38.9) 10.0 (3.1, 12.8)  38.8 (27.8, 52.9) 50.0            0.0 (0.0, 3.6)    32.8 (21.6, 49.7)
SRAM addr_in fakeram_256x128                           2     50.9 (50.2, 51.6) 26.7 (26.0, 27.3) -6.9               38.3              38.1 (36.9, 39.4) 40.2              50.0            0.0               55.2
SRAM ce_in fakeram7_256x256                            3     32.2 (26.5, 34.0) 10.2 (5.6, 11.8)  -6.9 (-16.7, -6.9) 35.7              15.3 (2.1, 16.2)  28.7 (24.7, 29.4) 50.0            4.5 (3.0, 5.3)    38.6 (38.2, 41.1)
SRAM wd_in fakeram7_256x256                            20    27.2 (26.0, 34.8) 6.1 (4.9, 12.3)   -9.9 (-9.9, -6.9)  29.5 (27.6, 31.7) 10.1 (5.6, 56.2)  21.5 (19.4, 26.5) 50.0            14.6 (0.0, 19.0)  47.5 (29.6, 87.2)
SRAM wd_in fakeram_256x128                             20    43.9 (41.6, 44.3) 18.2 (15.9, 18.7) -10.7              29.9 (28.8, 45.5) 2.5 (1.6, 4.9)    13.7 (8.4, 22.0)  50.0            44.2 (34.0, 48.2) 38.2 (32.1, 51.2)
SRAM we_in fakeram7_256x256                            1     32.2              10.0              -6.9               38.0              12.3              38.0              50.0            0.0               36.4
functional D                                           20    22.4 (21.9, 23.4) -0.8 (-1.2, 0.2)  0.0                0.9 (0.6, 1.3)    0.7 (0.6, 1.1)    11.1 (10.3, 12.0) 6.8 (6.5, 6.8)  24.5 (23.2, 25.4) 24.0 (23.0, 24.5)
output port                                            1     24.4              1.4               -6.9               42.0              3.4               21.9              0.0             0.0               20.0
scan input                                             20    22.6 (20.9, 31.1) -0.6 (-2.0, 6.8)  0.0 (-10.7, 0.0)   0.5 (0.5, 29.1)   1.1 (0.2, 3.3)    12.6 (0.0, 16.1)  6.4 (6.0, 7.0)  20.6 (4.8, 25.3)  26.1 (17.2, 34.9)
other, buffer ahead of SRAM addr_in fakeram_256x128    3     51.3 (45.4, 51.8) 26.9 (20.2, 27.5) -6.9 (-10.7, -6.9) 32.9 (30.5, 38.3) 54.8 (35.4, 64.2) 34.4 (34.2, 37.5) 50.0            0.0               33.9 (29.1, 34.0)
other, buffer ahead of SRAM ce_in fakeram_256x128      1     46.1              21.1              -10.7              29.6              34.3              36.9              50.0            0.0               41.3
other, buffer ahead of SRAM wd_in fakeram7_256x256     20    26.9 (24.7, 35.2) 5.8 (3.2, 12.9)   -9.9 (-9.9, -6.9)  29.6 (29.0, 31.2) 35.8 (6.5, 45.5)  20.2 (15.6, 34.8) 50.0            0.0 (0.0, 19.0)   28.1 (12.0, 46.3)
other, buffer ahead of SRAM wd_in fakeram_256x128      7     42.0 (35.9, 42.5) 16.4 (10.5, 17.0) -10.7              30.6 (30.4, 36.5) 7.4 (3.2, 23.6)   30.1 (25.3, 43.7) 50.0            18.2 (0.0, 23.5)  40.1 (34.8, 51.3)
other, buffer ahead of SRAM we_in fakeram_256x128      1     47.6              22.4              -10.7              31.2              41.9              30.2              50.0            0.0               25.8
other, buffer ahead of functional D                    20    22.5 (22.0, 42.6) -0.7 (-1.1, 17.1) 0.0 (-10.7, 0.0)   0.9 (0.6, 32.1)   0.7 (0.6, 18.3)   11.2 (10.3, 19.4) 6.5 (6.3, 50.0) 24.5 (20.1, 25.4) 24.4 (23.0, 45.6)
other, buffer ahead of more than 4 cells of logic      1     26.2              2.6               0.0                0.9               0.8               11.2              6.4             27.6              29.6
other, buffer ahead of scan input                      5     42.0 (36.2, 42.5) 16.5 (10.8, 17.0) -10.7              28.6 (28.4, 28.7) 7.3 (4.5, 18.9)   41.7 (34.1, 47.0) 50.0            7.1 (0.4, 19.7)   38.5 (32.1, 39.0)
other, inverter ahead of SRAM addr_in fakeram7_256x256 3     25.8 (25.5, 26.5) 4.7 (4.4, 5.5)    -9.9               30.9 (29.7, 31.4) 4.5 (1.6, 11.8)   46.2 (35.9, 51.3) 50.0            0.0 (0.0, 5.5)    17.2 (15.6, 34.8)
other, inverter ahead of SRAM addr_in fakeram_256x128  4     48.1 (45.2, 52.2) 23.8 (20.6, 27.9) -6.9 (-10.7, -6.9) 35.5 (28.2, 41.6) 45.9 (39.7, 48.4) 35.9 (31.6, 40.5) 50.0            0.0               28.8 (22.7, 34.6)
other, inverter ahead of SRAM ce_in fakeram7_256x256   1     26.1              4.9               -9.9               47.2              11.3              37.5              50.0            0.0               21.9
other, inverter ahead of SRAM wd_in fakeram7_256x256   20    26.7 (25.9, 35.2) 5.6 (4.7, 12.8)   -9.9 (-9.9, -6.9)  31.5 (26.9, 39.1) 12.1 (5.6, 56.2)  26.9 (20.7, 34.8) 50.0            0.7 (0.0, 15.0)   31.0 (20.7, 49.5)
other, inverter ahead of SRAM wd_in fakeram_256x128    20    43.8 (36.4, 44.5) 18.0 (11.1, 18.9) -10.7              31.3 (30.5, 44.0) 4.5 (1.6, 6.2)    18.6 (10.3, 22.9) 50.0            36.0 (25.4, 46.7) 40.6 (29.6, 55.2)
other, inverter ahead of functional D                  6     32.2 (26.2, 36.6) 10.1 (5.3, 11.4)  -8.8 (-16.7, -6.9) 35.1 (31.1, 38.9) 9.9 (4.7, 16.8)   31.7 (11.2, 43.6) 50.0            0.0 (0.0, 36.4)   36.0 (28.7, 37.2)
other, inverter ahead of more than 4 cells of logic    5     43.8 (42.2, 44.0) 18.1 (16.7, 18.4) -10.7              29.4 (28.8, 30.9) 2.3 (1.8, 11.3)   16.1 (13.3, 36.9) 50.0            44.1 (16.1, 46.5) 39.2 (35.3, 43.8)
other, inverter ahead of scan input                    2     36.0 (35.9, 36.0) 10.6 (10.5, 10.7) -10.7              28.1 (28.0, 28.2) 6.5 (5.2, 7.9)    55.5 (48.6, 62.4) 50.0            0.6 (0.0, 1.2)    26.6 (16.7, 36.4)
other, logic ahead of SRAM addr_in fakeram7_256x256    11    26.2 (24.7, 33.5) 5.3 (3.8, 11.2)   -9.9 (-16.7, -6.9) 34.6 (31.0, 38.9) 5.2 (3.5, 16.8)   36.3 (29.2, 53.0) 50.0            0.0 (0.0, 3.1)    35.3 (17.6, 60.1)
other, logic ahead of SRAM ce_in fakeram7_256x256      1     26.2              5.3               -16.7              35.7              4.9               32.5              50.0            0.0               29.6
====================================================== ===== ================= ================= ================== ================= ================= ================= =============== ================= =================

No chosen path has one clock leaf at both ends, and neither has any of the
3,791 endpoints with hold buffers on their worst path. Every buffered path
starts at a port, ends at an SRAM on its own clock buffer, or crosses from
one leaf to another.

What sets the need
~~~~~~~~~~~~~~~~~~

Scan input. Of 1,947 endpoints, 1,931 are launched by a flip-flop, with a
median nominal skew of 0.2 ps. Their clock-to-output of about 28 ps covers
the uncertainty (8 ps) and the hold time (6 ps), so that without their
buffers these paths would keep a median slack of 9 ps. The 16 chain heads on
``scan_in`` are launched at the reference register's early arrival and
captured late, so their 22 ps of skew is the derate on the whole insertion,
which no CRPR gives back at a port. These top the table, with a need of
about 25 ps. Across the class 98 % of the buffer delay is margin.

Functional D. The 582 west chain registers behind ``chain_in`` and
``result_in`` set the need, for the same reason as the chain heads: 22 ps of
skew that is all derate (nominal −0.8 ps), 8 ps of uncertainty and 6.8 ps of
hold time, against less than 1 ps of port driver and wire and an input buffer
of 11 ps. Each needs about 24 ps, and five buffers give it about 48 ps. Of
the 405 D endpoints launched by a flip-flop, 398 would keep 10 ps of slack
without their buffers.

SRAM ``wd_in`` of the correlation memories. The SRAM's hold time of 50 ps
sets most of the need. The launching registers sit behind the clock gate of
``u_correlation.u_average``, and the SRAMs' own clock buffers come 17 to 22
ps after the mean register (midway latencies of 174.0 to 179.9 ps against
157.6 ps). With the derates the skew is 44 ps, of which CRPR gives back
10.7 ps, while clock-to-output, wire and the write data logic come to about
46 ps. The need is 34 to 48 ps, eight buffers give 71 to 98 ps, and about
38 ps of each path is margin. The inverters ahead of the same pins (691
buffers) read alike. This is the one class where most of the buffers are
needed.

SRAM ``wd_in`` of the beam buffer. The 50 ps hold time again sets the need,
but the beam buffer SRAMs are clocked within 6 ps of the mean, the nominal
skew is 6 ps and the transform's write path has 20 ps of logic, so the need
is 0 to 19 ps and 92 % of the buffer delay is margin. The buffers and
inverters ahead of these pins read the same.

SRAM address and enable pins. The 50 ps hold time is met by the address and
enable logic itself (28 to 53 ps of other cells), so these paths need 0 to
5 ps, and their buffers are margin.

Output port. ``scan_out[0]`` has 42 ps of clock-to-output and 22 ps of logic
against 24 ps of skew, so its one buffer is margin.

Margin
~~~~~~

The flow repaired hold with a flat 10 ps margin over the 8 ps uncertainty at
the clock tree, global route and ECO stages. The table turns the need of
every endpoint with hold buffers on its worst path into buffers, at zero
slack and at the flow's 10 ps, each by the mean delay of that path's buffers,
rounded up. A buffer on the worst paths of several endpoints counts on each,
so 7,828 buffers stand on paths against 7,159 placed, and the buffer columns
are upper bounds. Margin is the share of the buffer delay beyond zero slack,
and beyond 10 ps the share beyond the flow's target.

====================================================== ========= ========== ============ ======= ============== ========= ====== ============
Class                                                  Endpoints From ports Nominal skew Buffers For zero slack For 10 ps Margin Beyond 10 ps
====================================================== ========= ========== ============ ======= ============== ========= ====== ============
SRAM addr_in fakeram7_256x256                          13        0          9.3          25      3              8         98.1%  86.2%
SRAM addr_in fakeram_256x128                           2         0          26.7         6       0              0         100.0% 100.0%
SRAM ce_in fakeram7_256x256                            3         0          10.2         7       3              4         90.1%  67.2%
SRAM wd_in fakeram7_256x256                            255       0          5.8          456     107            216       92.2%  78.8%
SRAM wd_in fakeram_256x128                             240       0          16.1         1,243   664            856       56.5%  41.6%
SRAM we_in fakeram7_256x256                            1         0          10.0         2       0              1         100.0% 86.4%
functional D                                           987       582        -0.7         2,390   1,179          1,593     64.4%  45.2%
functional D, from ports                               582       582        -1.3         1,976   1,179          1,586     57.8%  35.2%
functional D, from registers                           405       0          1.3          414     0              7         100.0% 99.7%
output port                                            1         0          -            1       0              0         100.0% 100.0%
scan input                                             1,947     16         0.2          2,428   184            1,145     98.2%  81.8%
scan input, from ports                                 16        16         -0.8         60      35             50        54.1%  32.8%
scan input, from registers                             1,931     0          0.2          2,368   149            1,095     99.2%  82.8%
other, buffer ahead of SRAM addr_in fakeram_256x128    3         0          26.9         6       0              1         100.0% 97.4%
other, buffer ahead of SRAM ce_in fakeram_256x128      1         0          21.1         4       0              1         100.0% 93.8%
other, buffer ahead of SRAM wd_in fakeram7_256x256     42        0          4.5          65      9              18        91.9%  81.6%
other, buffer ahead of SRAM wd_in fakeram_256x128      7         0          16.4         30      9              16        74.2%  57.1%
other, buffer ahead of SRAM we_in fakeram_256x128      1         0          22.4         2       0              1         100.0% 94.2%
other, buffer ahead of functional D                    60        59         -0.8         244     137            187       56.2%  34.7%
other, buffer ahead of functional D, from ports        59        59         -0.8         239     135            184       55.9%  34.3%
other, buffer ahead of functional D, from registers    1         0          17.1         5       2              3         69.4%  54.2%
other, buffer ahead of more than 4 cells of logic      1         1          2.6          5       3              4         51.7%  34.2%
other, buffer ahead of scan input                      5         0          16.5         20      6              10        82.9%  60.5%
other, inverter ahead of SRAM addr_in fakeram7_256x256 3         0          4.7          5       1              2         92.5%  78.8%
other, inverter ahead of SRAM addr_in fakeram_256x128  4         0          23.8         10      0              0         100.0% 100.0%
other, inverter ahead of SRAM ce_in fakeram7_256x256   1         0          4.9          1       0              0         100.0% 100.0%
other, inverter ahead of SRAM wd_in fakeram7_256x256   29        0          6.4          58      12             22        91.6%  76.5%
other, inverter ahead of SRAM wd_in fakeram_256x128    160       0          16.3         740     370            491       60.4%  44.7%
other, inverter ahead of functional D                  6         0          10.1         18      4              8         84.0%  72.2%
other, inverter ahead of more than 4 cells of logic    5         0          18.1         32      18             23        53.6%  40.0%
other, inverter ahead of scan input                    2         0          10.6         3       1              1         97.7%  79.3%
other, logic ahead of SRAM addr_in fakeram7_256x256    11        0          5.3          25      1              8         99.3%  87.9%
other, logic ahead of SRAM ce_in fakeram7_256x256      1         0          5.3          2       0              1         100.0% 85.0%
total                                                  3,791     658        0.6          7,828   2,711          4,617     77.4%  60.8%
====================================================== ========= ========== ============ ======= ============== ========= ====== ============

Of the 7,828 buffer places on worst paths at FF, about 2,700 are needed for
zero slack. The flow's 10 ps asks for about 1,900 more, and about 3,200 lie
beyond it. Scan input holds 1,283 of the last, the D paths launched by a
flip-flop 407 (their 414 buffers are needed by nothing), the beam buffer
``wd_in`` 240, the correlation ``wd_in`` 387 with 249 more in the inverter
class, and the D port paths 390. The slack without the buffers (slack less
buffer delay) is 10 ps or more on 860 scan input endpoints, which got buffers
at every stage (991 at the clock tree, 682 at global route, 755 at the ECO).
What made the repair buffer them was not traced here. Whole buffers
overshoot the need, the earlier stages timed estimated wires, and the router
reads some paths short as shown above, but none of these was measured on the
stage databases. The same reading at SS (``HOLD_PATHS_CORNER=SS`` with the
SS parasitics) needs far less, 860 buffers for zero slack and 1,227 for
10 ps, so FF sets the need.

For the next release the figures point at three things. The derate on the
clock insertion of the 593 chain and result input paths, which no CRPR
returns, sets the D class's need. The correlation SRAMs' late clock buffers,
against their 50 ps hold time, set the need of the ``wd_in`` classes. About
two thirds of the buffer places are margin beyond zero slack, and about two
fifths lie beyond the repair's own 10 ps.

What was and was not run
------------------------

Both census targets and both path targets ran as above, and every case
failed as it must::

    Case tests/cases/census/dangling_output.def.sed
      FAIL hold buffer hold10139 drives no net
    Case tests/cases/census/unloaded_output.def.sed
      FAIL hold buffer hold10139 drives net10000, which reaches no pin
    Case tests/cases/census/no_buffer_view.lef.sed
      FAIL hold buffer hold4577 is a BUFx4_ASAP7_75t_L, which no LEF gives
    Case a limit below the count
      FAIL 7159 hold buffers, more than 0
    Case missing parasitics
      hold paths: FAIL cannot read .../cases/missing.spef
    Case tests/cases/census/misspelt_step.rpt.sed
      FAIL .../misspelt_step/functional_D_func.rpt:64: cannot parse '6.8393  183.2495   library hold tme'

The cases without COMPONENTS, without NETS, with an empty report and with a
component line outside any statement failed too. With
``CENSUS_MAX_BUFFERS=3000`` the census of release 1.0 fails on its 7,159
buffers, which is the next release's bar.

The OpenROAD and SS readings were run by hand, and the stage counts came
from the two earlier databases of the same copy. No flow stage, sign-off or
TT reading was run. The need and margin are read on the final layout with
every buffer in place, and the buffer counts are upper bounds, as said above.
No row was added to ``runs.csv``, because its columns (stage, WNS, TNS,
overflow, DRC) describe a layout, and this run made none.
