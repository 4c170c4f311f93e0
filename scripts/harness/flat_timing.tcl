# Harness interface timing

set corner $::env(HARNESS_CORNER)
set copies 4
set buses {chain 528 result 65}
set unconstrained 1e29

# Read the copies and link the harness
source [file join [file dirname [info script]] copies.tcl]

# Constrain the harness
# A built clock tree is propagated inside each copy and the port budgets follow
# its mean arrival, as in the block's own constraints.
if { $::env(HARNESS_CLOCK) == "propagated" } {
  set ::clock_tree_built 1
}
foreach sdc $::env(HARNESS_SDC) {
  read_sdc $sdc
}
if { $::env(HARNESS_CLOCK) == "propagated" } {
  set_propagated_clock [all_clocks]
}

# Annotate each copy with the block's parasitics
if { !$model } {
  read_copy_parasitics $copies
}

# Return the input pins that a bit of a copy's bus reaches first
proc bit_loads { model copy port } {
  if { $model } {
    return [get_pins -quiet u_copy$copy/$port]
  }
  set net [get_nets -quiet u_copy$copy/$port]
  if { [llength $net] == 0 } {
    return {}
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin direction] == "input" } {
      lappend loads $pin
    }
  }
  return $loads
}

# Return the copy that holds a pin
proc copy_of { pin } {
  if { [regexp {^u_copy(\d+)/} [get_full_name $pin] -> copy] } {
    return $copy
  }
  return -1
}

# Time every bit that crosses between neighbours
set bits_file [open $::env(HARNESS_BITS) w]
puts $bits_file "corner\tbus\tfrom_copy\tto_copy\tbit\tsetup_ps\thold_ps\tstartpoint\tendpoint"
set summary [open $::env(HARNESS_SUMMARY) w]
set faults 0
foreach {bus width} $buses {
  for {set copy 0} {$copy < $copies - 1} {incr copy} {
    set next [expr {$copy + 1}]
    set worst_setup $unconstrained
    set worst_hold $unconstrained
    set setup_bit -1
    set hold_bit -1
    for {set bit 0} {$bit < $width} {incr bit} {
      set loads [bit_loads $model $next "${bus}_in\[$bit\]"]
      if { [llength $loads] == 0 } {
        puts "harness timing: copy $next ${bus}_in\[$bit\] reaches no cell"
        incr faults
        continue
      }
      set setup $unconstrained
      set hold $unconstrained
      foreach pin $loads {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      }
      set start ""
      set end ""
      if { !$model } {
        set path [lindex [find_timing_paths -through [lindex $loads 0] -path_delay max] 0]
        if { $path != "" } {
          set start [get_full_name [$path startpoint]]
          set end [get_full_name [$path endpoint]]
          if { [copy_of [$path startpoint]] != $copy || [copy_of [$path endpoint]] != $next } {
            puts "harness timing: ${bus} bit $bit runs from $start to $end, not from copy $copy to copy $next"
            incr faults
          }
        }
      }
      if { $setup >= $unconstrained || $hold >= $unconstrained } {
        puts "harness timing: ${bus} bit $bit from copy $copy to copy $next is unconstrained"
        incr faults
        continue
      }
      puts $bits_file [format "%s\t%s\t%d\t%d\t%d\t%.2f\t%.2f\t%s\t%s" $corner $bus $copy $next $bit $setup $hold $start $end]
      if { $setup < $worst_setup } {
        set worst_setup $setup
        set setup_bit $bit
      }
      if { $hold < $worst_hold } {
        set worst_hold $hold
        set hold_bit $bit
      }
    }
    if { $setup_bit < 0 } {
      puts "harness timing: no timed bit of $bus from copy $copy to copy $next"
      incr faults
      continue
    }
    puts $summary [format "%s\t%d\t%d\t%s\t%.2f\t%d\t%.2f\t%d" $bus $copy $next $corner $worst_setup $setup_bit $worst_hold $hold_bit]
    puts [format "harness timing: %-6s copy %d to %d at %s, %d bits, worst setup %.2f ps (bit %d), worst hold %.2f ps (bit %d)" \
      $bus $copy $next $corner $width $worst_setup $setup_bit $worst_hold $hold_bit]

    # Report the worst paths of the pair
    if { !$model && [info exists ::env(HARNESS_REPORT)] } {
      set worst_setup_pin [lindex [bit_loads $model $next "${bus}_in\[$setup_bit\]"] 0]
      set worst_hold_pin [lindex [bit_loads $model $next "${bus}_in\[$hold_bit\]"] 0]
      report_checks -through $worst_setup_pin -path_delay max -fields {slew cap} >> $::env(HARNESS_REPORT)
      report_checks -through $worst_hold_pin -path_delay min -fields {slew cap} >> $::env(HARNESS_REPORT)
    }
  }
}
close $bits_file
close $summary

if { $faults > 0 } {
  fail "$faults interface bits missing, unconstrained or misrouted at $corner"
}
puts "harness timing: PASS at $corner"
