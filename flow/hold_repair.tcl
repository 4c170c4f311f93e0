# Hold repair with delay cells

# Time the design as sign-off does, with the router's own settings where a hook gives them
if { [info exists ::env(ROUTER_TIMING_HOOK)] } {
  source $::env(ROUTER_TIMING_HOOK)
}
if { ![info exists ::hold_repair_missed_only] } {
  set ::hold_repair_missed_only {}
}

# Return the register nearest the mean clock arrival at a corner
# Sign-off times one corner a session and counts the port budgets from this
# register at each. With two corners loaded, the budgets' own choice weighs
# both, so the flow names the fast corner's register, where hold binds.
proc port_reference_pin { corner } {
  set found [::clock_arrival::sinks clk]
  if { ![dict exists $found $corner] } {
    error "hold repair: no clock arrivals at the $corner corner, so the clock tree is missing"
  }
  set pins [dict get $found $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked {}
  dict for {pin time} $pins {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name pin
  puts [format "port budgets: from %s, %.2f ps from the mean of %.2f ps at the %s corner" $name $gap $mean $corner]
  return $pin
}

# Read the constraints against the built tree, with the port budgets counted from the fast corner's register
# The router's extraction reads the input pins' nets slower than sign-off's
# extraction, so the router's input budgets start HOLD_INPUT_EXTRACTION_LOSS
# earlier, which keeps its input hold at or below sign-off's.
proc apply_port_budgets { sdc_file } {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_input_delay -clock clk -reference_pin $::sdc_reference_pin -min [expr {-$::env(HOLD_INPUT_EXTRACTION_LOSS)}] \
    [all_inputs -no_clocks]
}

proc read_port_budgets { sdc_file } {
  unset -nocomplain ::sdc_reference_pin
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set ::sdc_reference_pin [port_reference_pin fast]
  apply_port_budgets $sdc_file
}

# Repair hold with delay cells alone, port paths aimed further
# Buffers are barred for the repair, because a delay cell gives about half as
# much delay again for its area. The ports' minimum delays are moved for the
# repair alone and the constraints are read again afterwards. Outputs are aimed
# HOLD_MARGIN_PORTS beyond the others, and inputs at their own margin, both
# from the register that the port budgets count from.
proc repair_hold_with_delay_cells { margin input_margin sdc_file {options {}} } {
  set outside [list -clock clk -reference_pin $::sdc_reference_pin]
  set_input_delay {*}$outside -min [expr {$margin - $input_margin - $::env(HOLD_INPUT_EXTRACTION_LOSS)}] [all_inputs -no_clocks]
  set_output_delay {*}$outside -min [expr {-$::env(HOLD_MARGIN_PORTS)}] [all_outputs]

  set buffers [get_lib_cells {BUF*}]
  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  set_dont_use $buffers
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -verbose {*}$options
  unset_dont_use $buffers
  set_dont_use $::env(DONT_USE_CELLS)

  apply_port_budgets $sdc_file
}

# Write the endpoints near a hold miss at the fast corner
proc write_hold_endpoints { stage } {
  set report $::env(REPORTS_DIR)/hold_$stage.rpt
  report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 60 -format end -digits 2 > $report
  puts "hold endpoints at $stage written to $report"
}

# Write the worst hold slack at the fast corner of every input and output port
proc write_port_hold { stage } {
  set report $::env(REPORTS_DIR)/port_hold_$stage.tsv
  set stream [open $report w]
  puts $stream "port\tdirection\tslack_ps"
  foreach {direction ports side} [list input [all_inputs -no_clocks] -from output [all_outputs] -to] {
    foreach port $ports {
      set path [lindex [find_timing_paths -path_delay min -corner fast $side $port -group_path_count 1] 0]
      set slack [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
      puts $stream "[get_full_name $port]\t$direction\t$slack"
    }
  }
  close $stream
  puts "port hold at $stage written to $report"
}
