Power census of release 1.1
===========================

Release 1.1 is signed off at 33.00 mW at the workload. The seven SRAM macros
take 21.76 mW of it, and most of the rest is drawn by flip-flops. This census
shares sign-off's power of every flip-flop, clock gate and clock tree cell out
among the register groups of the layout, and measures how often each group
loads new data in the workload, so that the next release can choose the
groups to clock-gate.

The census read the release 1.1 sign-off run of commit ``c82c174``, whose
report gives ``SIGNOFF PASS`` with ``release`` true. Its ECO layout
(``7_eco.def``, sha256 ``aa31e8c0…``, the hash that the report lists among its
inputs), its instance power table and its figures were read in place. The
RTL, testbench and model are unchanged since that commit. With ``REL`` naming
the build folder of that run, you repeat it with::

    make power-census-dump
    make power-census POWER_CENSUS_NAME=release-1.1 \
        POWER_CENSUS_DEF=$REL/flow/results/asap7/kumquat_bsel/base/7_eco.def \
        POWER_CENSUS_SIGNOFF=$REL/signoff/kumquat_bsel
    make power-census-cases POWER_CENSUS_NAME=release-1.1 \
        POWER_CENSUS_DEF=$REL/flow/results/asap7/kumquat_bsel/base/7_eco.def \
        POWER_CENSUS_SIGNOFF=$REL/signoff/kumquat_bsel

The dump took 2 s to build and run, the census 9 s and the cases 25 s. The
census writes ``census.tsv``, ``leakage.tsv`` and ``census.txt`` to
``build/power_census/release-1.1``.

Method
------

A group is a register of the RTL as the netlist names its flip-flops. The
census takes the instance name, drops the suffix of the cell mapping
(``$_DFF_P_``, ``$_DFFE_PP_``) and every bit and array index, and keeps the
hierarchy, generate blocks included. The six product lanes and the two power
lanes therefore fold into one group per register (for example
``u_correlation.product_lane.u_lane.low_product``, 288 flip-flops from six
lanes of 4 by 12 bits), because their index is dropped with the bit indices.
``census.tsv`` is the place to look when you need the flip-flop count of one
lane, which is the group's count divided by six or by two.

Every flip-flop's clock pin is traced through buffers and inverters to the
``clk`` port or to the GCLK output of a clock gate, whose instance names the
root. A group whose flip-flops have several roots is split by root, and the
loads of each part are then counted from its own bits. No group of this
layout is split.

A group loads in a cycle when, after a rising edge of ``clk``, at least one of
its bits differs from its value before the edge. A gate is open in a cycle
when ENA or SE of its cell is high at the edge. Both are counted over all
98,732 rising edges of the workload run of the testbench on the RTL, from a
dump written by a module of the census bound into the bench
(``scripts/power_census/workload_dump.sv``). The dump holds every signal of
the bench (161 MB), as the Tools document explains.

Sequential power is the sum of the total power of a group's flip-flops in
sign-off's instance table. Clock power is the power of the group's clock gate
and a share of every clock tree cell above it. A cell's power is divided among
the groups by the number of flip-flop clock pins of each that it drives,
through any depth of the tree and through the gates. Each macro clock pin is
counted as one pin, like a flip-flop's, and the macros' shares stand in a row
of their own. The macros' own clock power stays in the macro power, as
sign-off counts it. The census puts every instance into sign-off's four kinds
by the trace (tree cells and gates are clock, flip-flops are sequential,
macros are macro, the rest is combinational) and fails when any kind, the
groups' sums, the total or the internal, switching and leakage parts differ
from the report by more than 1 %.

Groups
------

Groups are sorted by their total power. The 93 groups below 0.01 mW are summed
in one row.

==================================================  =================================================  ==========  =========  ========  ===============  ==========  ==========
Group                                               Clock root                                         Flip-flops  Loads (%)  Open (%)  Sequential (mW)  Clock (mW)  Total (mW)
==================================================  =================================================  ==========  =========  ========  ===============  ==========  ==========
``u_chain.chain_west``                              ``clk``                                                   528       21.0                      0.885       0.363       1.248
``u_chain.chain_out``                               ``clk``                                                   528       21.0                      0.859       0.368       1.227
``u_correlation.u_average.adjusted``                ``clk``                                                   384        1.0                      0.509       0.248       0.757
``u_correlation.u_average.step``                    ``clk``                                                   384        0.8                      0.504       0.247       0.751
``u_correlation.accumulator``                       ``clk``                                                   336        7.8                      0.458       0.215       0.673
``u_correlation.product_lane.u_lane.low_product``   ``clk``                                                   288        8.3                      0.407       0.178       0.585
``u_correlation.product_lane.u_lane.high_product``  ``clk``                                                   288        8.3                      0.404       0.177       0.581
``u_merger.queue_entry``                            ``clk``                                                   124        0.1                      0.172       0.075       0.247
SRAM clock pins                                     ``clk``                                                7 pins                                 0.000       0.239       0.239
``u_correlation.u_search.score``                    ``clk``                                                   112        8.4                      0.156       0.070       0.226
``u_fill.beat_count``                               ``clk``                                                   112        2.6                      0.153       0.071       0.224
``u_correlation.product_lane.u_lane.first_sum``     ``clk``                                                   102        8.3                      0.148       0.064       0.211
``u_correlation.product_lane.u_lane.second_sum``    ``clk``                                                   102        8.3                      0.146       0.062       0.207
``u_correlation.power_lane.u_lane.low_product``     ``clk``                                                    96        8.3                      0.135       0.060       0.195
``u_correlation.power_lane.u_lane.high_product``    ``clk``                                                    96        8.3                      0.135       0.060       0.194
``u_buffer.samples``                                ``clk``                                                    64        8.3                      0.091       0.049       0.141
``u_correlation.input_samples``                     ``clk``                                                    64        8.3                      0.093       0.040       0.132
``u_merger.result_out``                             ``clk``                                                    65        2.1                      0.092       0.040       0.132
``u_merger.result_west``                            ``clk``                                                    65        2.0                      0.092       0.039       0.131
``u_correlation.power_lane.u_lane.first_sum``       ``clk``                                                    34        8.3                      0.048       0.021       0.070
``u_correlation.power_lane.u_lane.second_sum``      ``clk``                                                    34        8.3                      0.048       0.021       0.069
``u_correlation.u_search.candidate_score``          ``clk``                                                    28        8.4                      0.039       0.017       0.057
``u_correlation.u_search.common``                   ``clk``                                                    27        8.4                      0.039       0.017       0.056
``u_correlation.u_search.lower_score``              ``clk``                                                    28        8.4                      0.039       0.017       0.056
``u_correlation.u_search.upper_score``              ``clk``                                                    28        8.4                      0.039       0.017       0.055
``u_correlation.u_search.pair_odd``                 ``clk``                                                    27        8.4                      0.039       0.017       0.055
``u_correlation.u_search.best_score``               ``clk``                                                    28        0.2                      0.037       0.017       0.055
``u_correlation.u_search.pair_even``                ``clk``                                                    27        8.4                      0.037       0.017       0.054
``u_correlation.u_search.powers``                   ``clk``                                                    26        0.5                      0.035       0.016       0.052
``u_transform.row_real``                            ``u_transform.u_stage1_gate.u_cell``                      288        2.6       2.6            0.040       0.009       0.049
``u_transform.row_imag``                            ``u_transform.u_stage1_gate.u_cell``                      288        2.6       2.6            0.040       0.009       0.049
``u_transform.beam_imag``                           ``u_transform.u_stage2_gate.u_cell``                      320        2.6       2.6            0.023       0.010       0.033
``u_transform.beam_real``                           ``u_transform.u_stage2_gate.u_cell``                      320        2.6       2.6            0.023       0.010       0.033
``u_correlation.u_search.stage_group``              ``clk``                                                    16        8.4                      0.023       0.009       0.033
``u_fill.overrun_bits``                             ``clk``                                                    16        0.0                      0.022       0.010       0.032
``u_drain.waiting_overrun``                         ``clk``                                                    16        0.0                      0.022       0.010       0.032
``u_drain.context_overrun``                         ``clk``                                                    16        0.0                      0.022       0.010       0.032
``u_correlation.drain_overrun``                     ``clk``                                                    16        0.0                      0.022       0.010       0.032
``u_correlation.u_search.stage_beam``               ``clk``                                                    16        2.1                      0.020       0.010       0.030
``u_drain.waiting_complete``                        ``clk``                                                    16        0.0                      0.020       0.010       0.030
``u_correlation.u_average.flags``                   ``clk``                                                    16        0.0                      0.020       0.010       0.030
``u_drain.context_complete``                        ``clk``                                                    16        0.0                      0.020       0.010       0.030
``u_correlation.drain_complete``                    ``clk``                                                    16        0.0                      0.020       0.009       0.030
``u_transform.low_byte``                            ``u_transform.u_stage3_gate.u_cell``                      256        2.6       2.6            0.018       0.009       0.027
``u_transform.write_data``                          ``u_transform.u_stage4_gate.u_cell``                      256        2.6       2.6            0.018       0.009       0.026
``u_drain.read_index``                              ``clk``                                                    12        8.3                      0.017       0.008       0.025
``u_correlation.beam_sum``                          ``u_correlation.u_sum_gate.u_cell``                       336        0.5       0.5            0.011       0.006       0.017
``u_correlation.beam_occasion``                     ``clk``                                                     8        0.0                      0.011       0.005       0.016
``u_correlation.report_occasion``                   ``clk``                                                     8        0.0                      0.011       0.005       0.016
``u_correlation.drain_occasion``                    ``clk``                                                     8        0.0                      0.011       0.005       0.016
``u_drain.context_occasion``                        ``clk``                                                     8        0.0                      0.011       0.005       0.016
``u_drain.waiting_occasion``                        ``clk``                                                     8        0.0                      0.011       0.005       0.016
``u_fill.fill_occasion``                            ``clk``                                                     8        0.0                      0.011       0.005       0.016
``u_fill.next_occasion``                            ``clk``                                                     8        0.0                      0.011       0.005       0.016
``u_correlation.u_average.average``                 ``u_correlation.u_average.u_select_gate.u_cell``          384        0.5       0.5            0.007       0.007       0.014
``u_correlation.u_average.stored``                  ``u_correlation.u_average.u_capture_gate.u_cell``         384        0.3       0.5            0.006       0.007       0.013
``u_correlation.u_search.best_hypothesis``          ``clk``                                                     6        0.2                      0.008       0.004       0.011
``u_config.active_shift``                           ``clk``                                                     4        0.0                      0.006       0.006       0.011
``u_correlation.u_search.choose_imaginary``         ``clk``                                                     5        8.3                      0.007       0.003       0.011
``u_correlation.u_search.invert``                   ``clk``                                                     5        8.3                      0.007       0.003       0.010
93 groups below 0.01 mW                             13 gated                                                  358                                 0.222       0.108       0.330
Total                                                                                                        7463                                 6.583       3.178       9.761
==================================================  =================================================  ==========  =========  ========  ===============  ==========  ==========

The gates' open fractions agree exactly with the activity that sign-off used.
The GCLK nets of the four transform gates toggle at 5.817e7 per second there,
which is 2,596 open cycles of 98,732, and the bench wrote 2,596 beats. The
three correlation gates toggle at 1.147e7 per second, which is 512 open cycles.

Split by kind
-------------

Every kind reconciles with sign-off's report to within 0.001 %.

=============== ============== ==============
Kind            Census (mW)    Sign-off (mW)
=============== ============== ==============
Macros          21.760         21.760
Sequential      6.583          6.583
Clock           3.178          3.178
Combinational   1.476          1.476
Total           32.997         32.997
Leakage         0.985          0.985
Internal        28.811         28.811
Switching       3.202          3.202
=============== ============== ==============

Leakage is part of the four kinds, as are the internal and switching power.

Leakage by threshold voltage
----------------------------

========= ======= ============ ============== ====================
Vt        Cells   Leakage (mW) Share of all   Share of the cells'
========= ======= ============ ============== ====================
SLVT      4,130   0.0358       3.6 %          43.4 %
LVT       38,015  0.0466       4.7 %          56.6 %
Macros    7       0.9023       91.6 %
========= ======= ============ ============== ====================

No RVT cell is placed. The cell counts leave out taps, fillers and decaps.
SLVT cells are 9.8 % of the placed cells and draw 43.4 % of the standard
cells' leakage, but that is only 0.036 mW, because the macros draw 92 % of the
leakage.

Where the power sits
--------------------

Every group loads in fewer than half of the cycles. The chain carries a beat
in 10.5 % of the cycles, and its registers load in 21.0 %, when a beat enters
and when it leaves. The fill's subband tally loads in 19.5 %, and every other
group in 8.4 % or less. The 4,427 flip-flops of the 130 ungated groups draw
6.387 mW of sequential power and 2.856 mW of clock power. The 3,036 flip-flops of the 22 gated groups draw
0.196 mW and 0.083 mW, about 0.07 uW of sequential power a flip-flop against
1.44 uW for an ungated one.

Most of the ungated power is drawn by clock pins. The 68 ungated flip-flops
that never load (the overrun bits of fill, drain and correlation, and four
status bits) draw 1.389 uW each on average, and that figure is taken as the
power of a flip-flop whose data does not change. By it, 5.975 mW of the 6.291 mW of the
ungated groups that use only ``SDFHx1`` cells is drawn with unchanged data,
and their clock tree share comes on top of that. The figure is an estimate,
and it exceeds the measured power of a few groups (the averaging registers
draw 1.33 uW a flip-flop), where it is capped at the group's power. Groups
with ``SDFHx2`` or ``SDFHx3`` cells (``u_correlation.input_samples``,
``u_buffer.select_valid``, ``u_fill.tally_open``) get no estimate.

The chain and result repeaters must forward every bit in every cycle. The
other 125 ungated groups all load in fewer than 10 % of the cycles, and they
hold 3,237 flip-flops with 4.453 mW of sequential and 2.042 mW of clock power.
That 6.50 mW is the power that clock gates can act on. The largest parts are
the lane products (768 flip-flops, 1.56 mW, 8.3 %), the averaging step and
adjusted registers (768, 1.51 mW, 0.8 % and 1.0 %), the accumulator (336,
0.67 mW, 7.8 %) and the report queue (124, 0.25 mW, 0.1 %).

Against the earlier estimate
----------------------------

================================= ============ ======================================
Estimate                          Census       Finding
================================= ============ ======================================
Chain and result repeaters,       1,186        The count is confirmed. They are
1,186 flip-flops loading every                 clocked every cycle but load in 21.0 %
cycle                                          (chain) and 2.0 % (result) of the
                                               cycles, for 2.74 mW.
Averaging step and adjusted, 784  768          384 each, loading in 0.8 % and 1.0 %
                                               of the cycles, for 1.51 mW.
Search pair terms, scores and     192          Confirmed. They load in 8.4 %
powers, about 190                              (powers 0.5 %), for 0.39 mW.
Lanes' sums, first_sum,           415          Fewer. First and second sums 136
input_samples, samples and                     each, input and buffer samples 64
report, about 450                              each, report fields 15. They load in
                                               8.3 % (report fields below 0.1 %),
                                               for 0.86 mW.
Drain, fill and occasion control, 283          More, with the fill's beat counters
about 200, mostly idle                         (112). Without them 171. All load in
                                               8.3 % or less except the subband
                                               tally (19.5 %), for 0.56 mW.
A drain runs about 4,178 of every 8.3 %        Confirmed. A drain reads for 4,096
39,481 cycles                                  cycles, and the lanes load in 8,192
                                               cycles of the run. The run holds two
                                               drains in two and a half symbols, so
                                               the share is 8.3 % and not 10.6 %.
A copy's own beat once in 36      once in 38   The transform gates open in 2,596
cycles                                         cycles, one per beat. Beats come
                                               every 36 cycles during a fill and the
                                               symbol's gap makes 38 on average.
================================= ============ ======================================

The estimate left out the lane products (768 flip-flops, 1.56 mW), the
accumulator (336, 0.67 mW), the report queue (124, 0.25 mW) and the SRAM
clock pins' tree share (0.24 mW). The transform is not in the estimate
either, but 1,932 of its 1,936 flip-flops are gated already, and they draw
0.24 mW.

Cases
-----

``make power-census-cases`` ran the census on edited copies of the inputs
from ``tests/cases/power_census`` and on a missing dump. Every case failed, as
it must::

    FAIL clock pin clkbuf_0__08872_/A is on no net, so the clock root of u_correlation.u_average.average[0]$_DFF_P_ cannot be traced
    FAIL .../emptied_report.json/report.json is no JSON: Expecting value: line 1 column 1 (char 0)
    FAIL the power table lacks 1 of the layout's flip-flops, clock gates and macros, such as instance_id[0]$_DFF_P_
    FAIL register group u_correlation.u_average.step has no signal in the dump .../renamed_register.vcd
    FAIL clock pin u_correlation.u_average.average[17]$_DFF_P_/CLK is on no net, so the clock root of u_correlation.u_average.average[17]$_DFF_P_ cannot be traced
    FAIL .../unparsed_power.tsv/power/instances.tsv:2: unparsed power: FILLER_0_1006	DECAPx10_ASAP7_75t_L	0.0	0.0	0.0	none
    FAIL clock power: census 3.1784 mW, sign-off 13.1784 mW, -75.882 %
    FAIL cannot read the dump .../missing.vcd

A harmless edit added as a further case made the target fail with ``passed,
which it must not``, and was taken out again.

``make power-census-split-case`` moves the clock pin of one flip-flop of
``u_transform.row_real`` from the first transform gate onto the leaf of
``u_chain.chain_west[0]``. The group must then stand in two rows::

    Case tests/cases/power_census/split/moved_flop.def.sed
      u_transform.u_stage1_gate.u_cell: 287 flip-flops, loads 2.629 %
      clk: 1 flip-flops, loads 1.352 %

The moved bit (bit 1 of ``row_real[0][3]``) changes after 1,335 of the
98,732 edges, which a separate reading of the dump confirmed. With no edit
(``POWER_CENSUS_SPLIT_CASE=/dev/null``) the target fails::

    FAIL u_transform.row_real has 1 clock roots, not 2

Not checked
-----------

The loads come from the RTL run of the workload, not from the netlist run
that sign-off's power used. Both run the same 98,732 cycles, and the gates
agree in their number of open cycles, but the loads of ungated groups were
not compared with sign-off's activity. The split of a group by root has run
only on the edited layout of the split case. The power of unchanged data is
an estimate from 68 flip-flops of one cell, as stated above.
