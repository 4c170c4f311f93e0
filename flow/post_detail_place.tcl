# After detailed placement

# Write the placed layout for checks outside the flow
write_def $::env(RESULTS_DIR)/3_place.def

# Report setup at the slow corner
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report
