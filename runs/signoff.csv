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
