# Hold repair with delay cells

# Time the design as sign-off does, with the router's own settings where a hook gives them
if { [info exists ::env(ROUTER_TIMING_HOOK)] } {
  source $::env(ROUTER_TIMING_HOOK)
}

# Return a pin's earliest rising clock arrival
proc hold_clock_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if { $path == "NULL" } {
    return ""
  }
  return [$path arrival]
}

# Repair hold with the delay cells alone, port paths aimed further
# Buffers are barred for the repair, because a delay cell gives about half as
# much delay again for its area. The ports' minimum delays are moved for the
# repair alone and the constraints are read again afterwards. Outputs are aimed
# HOLD_MARGIN_PORTS beyond the others, and inputs at their own margin. On the
# routed layout, inputs count from the earliest clock arrival in the block
# rather than from the mean, because the timing model gives that arrival as
# its clock pin's least latency, and the SRAMs, clocked ahead of their
# registers, set it. The estimates before routing put the SRAMs up to 20 ps
# further ahead than the routed wires do, so they count from the mean.
proc repair_hold_with_delay_cells { margin input_margin sdc_file {inputs_from_earliest 0} } {
  set ::clock_tree_built 1
  set outside [at_mean_arrival clk]
  set advance 0.0
  if { $inputs_from_earliest } {
    set position [lsearch -exact $outside -reference_pin]
    if { $position < 0 } {
      error "hold repair: the port budgets have no reference pin, so the clock tree is missing"
    }
    set reference [lindex $outside [expr {$position + 1}]]
    set earliest ""
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set arrival [hold_clock_arrival $pin]
      if { $arrival != "" && ($earliest == "" || $arrival < $earliest) } {
        set earliest $arrival
      }
    }
    set advance [expr {([hold_clock_arrival $reference] - $earliest) * 1e12}]
    puts [format "hold repair: inputs count from the earliest clock arrival, %.1f ps ahead of the mean" $advance]
  }
  set_input_delay {*}$outside -min [expr {$margin - $input_margin - $advance}] [all_inputs -no_clocks]
  set_output_delay {*}$outside -min [expr {-$::env(HOLD_MARGIN_PORTS)}] [all_outputs]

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
