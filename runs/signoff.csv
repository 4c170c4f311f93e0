name,figure,value
kumquat_bsel,bench_drain_cycles,4178
kumquat_bsel,bench_lanes,8
kumquat_bsel,bench_report_span_cycles,3882
kumquat_bsel,cell_area_um2,6194.18
kumquat_bsel,core_area_um2,38251.1
kumquat_bsel,die_area_um2,39287.4
kumquat_bsel,drain_rate,1.01094
kumquat_bsel,excepted_endpoints,32
kumquat_bsel,exceptions,3
kumquat_bsel,hold_slack_ns,0.005113
kumquat_bsel,multicycles,3
kumquat_bsel,period_ns,0.9042
kumquat_bsel,power_mw,27.5992
kumquat_bsel,setup_slack_ns,0.045186
kumquat_bsel,synth_cells,34644
kumquat_bsel,timed_endpoints,41518
kumquat_bsel,wire_length_um,360949
kumquat_bsel_1229,bench_drain_cycles,4178
kumquat_bsel_1229,bench_lanes,8
kumquat_bsel_1229,bench_report_span_cycles,3882
kumquat_bsel_1229,cell_area_um2,6250.05
kumquat_bsel_1229,core_area_um2,38251.1
kumquat_bsel_1229,die_area_um2,39287.4
kumquat_bsel_1229,drain_rate,1.01094
kumquat_bsel_1229,excepted_endpoints,0
kumquat_bsel_1229,exceptions,1
kumquat_bsel_1229,hold_slack_ns,0.003869
kumquat_bsel_1229,period_ns,0.8138
kumquat_bsel_1229,power_mw,30.5913
kumquat_bsel_1229,setup_slack_ns,0.04318
kumquat_bsel_1229,synth_cells,35685
kumquat_bsel_1229,timed_endpoints,41550
kumquat_bsel_1229,wire_length_um,362547
kumquat_bsel_eco,bench_drain_cycles,4178
kumquat_bsel_eco,bench_lanes,8
kumquat_bsel_eco,bench_report_span_cycles,3882
kumquat_bsel_eco,cell_area_um2,6200.22
kumquat_bsel_eco,core_area_um2,38251.1
kumquat_bsel_eco,die_area_um2,39287.4
kumquat_bsel_eco,drain_rate,1.01094
kumquat_bsel_eco,excepted_endpoints,0
kumquat_bsel_eco,exceptions,1
kumquat_bsel_eco,hold_slack_ns,0.005113
kumquat_bsel_eco,period_ns,0.9042
kumquat_bsel_eco,power_mw,27.6302
kumquat_bsel_eco,setup_slack_ns,0.045186
kumquat_bsel_eco,synth_cells,34644
kumquat_bsel_eco,timed_endpoints,41550
kumquat_bsel_eco,wire_length_um,361039
