# Hold repair with delay cells

# Repair hold with the delay cells alone, port paths aimed further
# Buffers are barred for the repair, because a delay cell gives about half as
# much delay again for its area. The ports' minimum delays are moved for the
# repair alone and the constraints are read again afterwards, so port paths
# end with HOLD_MARGIN_PORTS more slack than the others.
proc repair_hold_with_delay_cells { margin sdc_file } {
  set ::clock_tree_built 1
  set outside [at_mean_arrival clk]
  set port_margin [expr {-$::env(HOLD_MARGIN_PORTS)}]
  set_input_delay {*}$outside -min $port_margin [all_inputs -no_clocks]
  set_output_delay {*}$outside -min $port_margin [all_outputs]

  set buffers [get_lib_cells {BUF*}]
  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  set_dont_use $buffers
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -verbose
  unset_dont_use $buffers
  set_dont_use $::env(DONT_USE_CELLS)

  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# Write the endpoints near a hold miss at the fast corner
proc write_hold_endpoints { stage } {
  set report $::env(REPORTS_DIR)/hold_$stage.rpt
  report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 60 -format end -digits 2 > $report
  puts "hold endpoints at $stage written to $report"
}
