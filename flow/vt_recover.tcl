# Leakage recovery on the routed layout

# Extract the wires as the ECO left them
eco_extract 7_eco_vt

# Return the total leakage at a corner in mW
proc vt_leakage { corner } {
  set report $::env(REPORTS_DIR)/vt_recover_power_$corner.json
  report_power -corner $corner -format json -digits 6 > $report
  set file [open $report]
  set text [read $file]
  close $file
  if { ![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-+0-9.eE]+)} $text -> watts] } {
    error "vt recovery: no total leakage in $report"
  }
  return [expr {$watts * 1e3}]
}

# Return the worst setup slack at SS and the worst hold slack at FF and SS
proc vt_timing { } {
  list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]
}

# Return the count of slew and load violations
proc vt_limits { } {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Return the worst setup slack through a cell's outputs
proc vt_cell_slack { cell } {
  set slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if { [string is double -strict $pin_slack] } {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  return $slack
}

# Swap one cell to its twin and take it back where its paths fall below the bound, the worst path gets worse,
# hold gets worse or the limits do
proc vt_try { cell master twin bound worst_floor hold_floor limits_ceiling } {
  replace_cell $cell $twin
  set reason ""
  if { [vt_cell_slack $cell] < $bound || [sta::worst_slack -max -corner slow] < $worst_floor } {
    set reason setup
  } elseif { [sta::worst_slack -min -corner fast] < $hold_floor } {
    set reason hold
  } elseif { $limits_ceiling ne "" && [vt_limits] > $limits_ceiling } {
    set reason limits
  }
  if { $reason ne "" } {
    replace_cell $cell $master
  }
  return $reason
}

# List the SLVT cells that have an LVT twin, with the worst setup slack through them
# Clock network cells keep their threshold, because the tree was balanced with them.
set candidates {}
set clock_cells 0
set untouchable 0
set slvt_cells 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if { ![string match *_SL $master] } {
    continue
  }
  set twin [string range $master 0 end-3]_L
  if { [get_lib_cells -quiet $twin] eq "" } {
    continue
  }
  incr slvt_cells
  if { [[sta::sta_to_db_inst $cell] isDoNotTouch] } {
    incr untouchable
    continue
  }
  set slack 1e30
  set on_clock 0
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin is_clock] } {
      set on_clock 1
    }
    set pin_slack [get_property $pin slack_max]
    if { [get_property $pin direction] eq "output" && [string is double -strict $pin_slack] } {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  if { $on_clock } {
    incr clock_cells
    continue
  }
  lappend candidates [list [get_full_name $cell] $slack $cell $master $twin]
}
set candidates [lsort -real -decreasing -index 1 [lsort -index 0 $candidates]]
puts "vt recovery: $slvt_cells SLVT cells with an LVT twin, $clock_cells on the clock network, $untouchable dont_touch, [llength $candidates] to try"

# Record the state before
# A swap must leave every path through the cell above the worst path before
# the step by the most that the router has read setup better than sign-off, so
# that the swaps can't set sign-off's worst path.
lassign [vt_timing] setup_before hold_before hold_slow_before
set bound [expr {$setup_before + $::env(VT_RECOVER_SIGNOFF_LOSS)}]
set limits_before [vt_limits]
set leakage_before [vt_leakage slow]
set leakage_fast_before [vt_leakage fast]
puts [format "vt recovery: before, setup %.2f ps at SS, hold %.2f ps at FF and %.2f ps at SS, %d slew and load violations" \
  $setup_before $hold_before $hold_slow_before $limits_before]
puts [format "vt recovery: paths through a swapped cell keep at least %.2f ps at SS" $bound]

# Swap the cells one at a time, most slack first, and check the limits after every 50 swaps
# The limit counts scan the whole design, so a batch that raises them is taken
# back and tried again one cell at a time with the limits checked after each.
set swapped 0
set tried 0
set refused [dict create setup 0 hold 0 limits 0]
set batch {}
set remaining [llength $candidates]
foreach candidate $candidates {
  lassign $candidate name slack cell master twin
  incr tried
  incr remaining -1
  if { $slack < $bound } {
    dict incr refused setup
  } else {
    set reason [vt_try $cell $master $twin $bound $setup_before $hold_before ""]
    if { $reason eq "" } {
      lappend batch $candidate
    } else {
      dict incr refused $reason
    }
  }
  if { [llength $batch] == 50 || ($remaining == 0 && [llength $batch] > 0) } {
    if { [vt_limits] > $limits_before } {
      puts "vt recovery: a batch of [llength $batch] swaps raised the limit violations, so it is tried again one by one"
      foreach entry [lreverse $batch] {
        lassign $entry name slack cell master twin
        replace_cell $cell $master
      }
      foreach entry $batch {
        lassign $entry name slack cell master twin
        set reason [vt_try $cell $master $twin $bound $setup_before $hold_before $limits_before]
        if { $reason eq "" } {
          incr swapped
        } else {
          dict incr refused $reason
        }
      }
    } else {
      incr swapped [llength $batch]
    }
    set batch {}
  }
  if { $tried % 500 == 0 } {
    puts [format "vt recovery: %d tried, %d swapped, setup %.2f ps" $tried [expr {$swapped + [llength $batch]}] \
      [sta::worst_slack -max -corner slow]]
  }
}

# Report the result in the flow's mode
lassign [vt_timing] setup_after hold_after hold_slow_after
set limits_after [vt_limits]
set leakage_after [vt_leakage slow]
set leakage_fast_after [vt_leakage fast]
puts "vt recovery: $swapped of $slvt_cells SLVT cells returned to LVT, [expr {$slvt_cells - $swapped}] SLVT cells left"
puts "vt recovery: [dict get $refused setup] kept SLVT for setup, [dict get $refused hold] for hold, [dict get $refused limits] for slew or load"
puts [format "vt recovery: leakage at SS (slow corner, 100 C) %.4f mW before, %.4f mW after, %.4f mW saved" \
  $leakage_before $leakage_after [expr {$leakage_before - $leakage_after}]]
puts [format "vt recovery: leakage at FF (fast corner) %.4f mW before, %.4f mW after" $leakage_fast_before $leakage_fast_after]
puts [format "vt recovery: func setup at SS %.2f ps before, %.2f ps after (bound %.2f ps)" $setup_before $setup_after $bound]
puts [format "vt recovery: func hold at FF %.2f ps before, %.2f ps after; at SS %.2f ps before, %.2f ps after" \
  $hold_before $hold_after $hold_slow_before $hold_slow_after]
puts "vt recovery: $limits_before slew and load violations before, $limits_after after"

# Time the shift mode once on the same wires
# The flow's functional constraints leave the setup of scan_out to this mode,
# so its false path is taken off before the shift constraints are timed.
# A grade with constraints of its own names their folder in CONSTRAINTS_DIR.
read_sdc [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "$::env(PROJECT_ROOT)/constraints"}]/shift.sdc
unset_path_exceptions -setup -to [get_ports scan_out*]
set_propagated_clock [all_clocks]
set shift_setup [sta::worst_slack -max -corner slow]
set shift_hold [sta::worst_slack -min -corner fast]
puts [format "vt recovery: shift setup at SS %.2f ps, hold at FF %.2f ps" $shift_setup $shift_hold]
if { $shift_setup < $setup_before || $shift_hold < 0 } {
  error "vt recovery: the shift mode falls below the functional worst path, or misses hold"
}

# Restore the functional constraints and check that they time as before
unset_case_analysis [get_ports scan_en]
apply_port_budgets $::env(REPAIR_SDC_FILE)
lassign [vt_timing] setup_restored hold_restored
if { abs($setup_restored - $setup_after) > 0.01 || abs($hold_restored - $hold_after) > 0.01 } {
  error [format "vt recovery: func reads setup %.2f ps and hold %.2f ps after the shift timing, against %.2f and %.2f ps" \
    $setup_restored $hold_restored $setup_after $hold_after]
}
