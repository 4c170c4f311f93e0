# Hold buffers that the routed layout does not need

# Return the worst hold slack through pins, of all paths, of those from the inputs and of those to the outputs
proc trim_slacks { pins } {
  set all 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if { [string is double -strict $slack] } {
      set all [expr {min($all, $slack)}]
    }
  }
  set result [list $all]
  foreach ends [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
    set worst 1e30
    foreach path [find_timing_paths -path_delay min -through $pins {*}$ends -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    lappend result $worst
  }
  return $result
}

# Return whether slacks meet the margins of all paths, of input paths and of output paths
proc trim_meets { slacks } {
  lassign $slacks all from_inputs to_outputs
  expr {$all >= $::env(HOLD_TRIM_MARGIN) && $from_inputs >= $::env(HOLD_TRIM_MARGIN_INPUTS)
    && $to_outputs >= $::env(HOLD_TRIM_MARGIN_OUTPUTS)}
}

# List the hold buffers that the repairs put in, with the slack through their output
# Port buffers stay, because sign-off wants a buffer at every port that switches.
set delay_masters $::env(HOLD_DELAY_CELLS)
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ni $delay_masters || ![regexp {^hold[0-9]+$} [$inst getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { $input == "NULL" || $output == "NULL" || [llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0 } {
    continue
  }
  set name [$inst getName]
  set slack [get_property [get_pins -of_objects [get_cells $name] -filter "direction == output"] slack_min]
  if { [string is double -strict $slack] } {
    lappend candidates [list $name $slack]
  }
}
set candidates [lsort -real -decreasing -index 1 [lsort -index 0 $candidates]]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set setup_floor [sta::worst_slack -max]
puts [format "hold trim: %d hold buffers to try, setup %.2f ps, hold %.2f ps" [llength $candidates] $setup_floor \
  [sta::worst_slack -min]]

# Take each hold buffer out, most slack first, and put it back where a margin or setup is missed
set removed 0
set kept [dict create margin 0 setup 0]
foreach candidate $candidates {
  set name [lindex $candidate 0]
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set origin [[sta::sta_to_db_inst $cell] getLocation]
  set location [lmap coordinate $origin { expr {double($coordinate) / $units} }]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
    if { $pin != $output } {
      lappend loads $pin
    }
  }
  remove_buffers $cell
  set reason ""
  if { ![trim_meets [trim_slacks $loads]] } {
    set reason margin
  } elseif { [sta::worst_slack -max] < $setup_floor } {
    set reason setup
  }
  if { $reason eq "" } {
    incr removed
  } else {
    dict incr kept $reason
    insert_buffer -buffer_cell [get_lib_cells $master] -load_pins $loads -location $location -buffer_name $name
  }
}
puts "hold trim: $removed hold buffers taken out, [dict get $kept margin] kept for hold, [dict get $kept setup] for setup"
puts [format "hold trim: setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
