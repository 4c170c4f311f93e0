# After global routing

source $::env(PROJECT_ROOT)/flow/hold_repair.tcl
estimate_parasitics -global_routing
read_port_budgets $::env(REPAIR_SDC_FILE)
estimate_parasitics -global_routing
write_hold_endpoints global_route_start

# Repair slew and capacitance on the global routes
# The stock repair of this step is switched off, so that hold can be repaired
# apart from setup, with delay cells.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair hold with delay cells, then setup, then what setup took from hold
estimate_parasitics -global_routing
repair_hold_with_delay_cells $::env(HOLD_MARGIN_GLOBAL_ROUTE) $::env(HOLD_MARGIN_INPUTS_GLOBAL_ROUTE) $::env(REPAIR_SDC_FILE)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_GLOBAL_ROUTE) -repair_tns 100 -verbose
repair_hold_with_delay_cells $::env(HOLD_MARGIN_GLOBAL_ROUTE) $::env(HOLD_MARGIN_INPUTS_GLOBAL_ROUTE) $::env(REPAIR_SDC_FILE)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Report what the detailed route starts from
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_hold_endpoints global_route

# Write the guides again, and the globally routed placement for its picture
write_guides $::env(RESULTS_DIR)/route.guide
write_def $::env(RESULTS_DIR)/5_1_grt.def
