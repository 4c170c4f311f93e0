# After the floorplan

# Save the starting point for the utilization check
write_def $::env(RESULTS_DIR)/2_1_floorplan_start.def

# Swap the flops for their scan twins
set scan_swap $::env(PROJECT_ROOT)/flow/scan_swap.tcl
if {[file exists $scan_swap]} {
    source $scan_swap
}
