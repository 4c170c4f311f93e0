name,figure,value
kumquat_bsel,bench_drain_cycles,4178
kumquat_bsel,bench_lanes,8
kumquat_bsel,bench_report_span_cycles,3882
kumquat_bsel,cell_area_um2,6213.75
kumquat_bsel,core_area_um2,38251.1
kumquat_bsel,die_area_um2,39287.4
kumquat_bsel,drain_rate,1.01094
kumquat_bsel,excepted_endpoints,0
kumquat_bsel,exceptions,2
kumquat_bsel,hold_slack_ns,0.001997
kumquat_bsel,period_ns,0.9042
kumquat_bsel,power_mw,27.6093
kumquat_bsel,setup_slack_ns,0.04647
kumquat_bsel,synth_cells,34644
kumquat_bsel,timed_endpoints,34032
kumquat_bsel,wire_length_um,361074
