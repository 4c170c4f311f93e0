# Harness scan path timing

set corner $::env(HARNESS_CORNER)
set copies 4

# Read the copies and link the harness
source [file join [file dirname [info script]] copies.tcl]

# Annotate each copy with the block's parasitics, and the joined nets
# Read ahead of the constraints, which take the clock arrival that the port
# budgets count from, and need the wires for it.
if { !$model } {
  read_copy_parasitics $copies
}

# Constrain the harness
if { $::env(HARNESS_CLOCK) == "propagated" } {
  set ::clock_tree_built 1
}
foreach sdc $::env(HARNESS_SDC) {
  read_sdc $sdc
}
if { $::env(HARNESS_CLOCK) == "propagated" } {
  set_propagated_clock [all_clocks]
}

# Read the first and last flip-flop of every chain
# Names are compared without their escapes, which the DEF and the netlist
# reader place differently.
set first {}
set last {}
if { !$model } {
  set stream [open $::env(HARNESS_SCAN_DEF)]
  set chain ""
  set cells {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*\+ START PIN scan_in\[(\d+)\]} $line -> chain] } {
      set cells {}
    } elseif { [regexp {^\s*(\S+) \( IN \w+ \) \( OUT \w+ \)} $line -> cell] } {
      lappend cells [string map {\\ {}} $cell]
    } elseif { [regexp {^\s*\+ STOP PIN scan_out\[(\d+)\]} $line -> stop] } {
      if { $stop != $chain || [llength $cells] == 0 } {
        fail "chain $chain of $::env(HARNESS_SCAN_DEF) ends at scan_out\[$stop\] after [llength $cells] flip-flops"
      }
      dict set first $chain [lindex $cells 0]
      dict set last $chain [lindex $cells end]
    }
  }
  close $stream
  puts "harness timing: [dict size $first] chains in $::env(HARNESS_SCAN_DEF)"
}

# Split a pin's name into its copy and the rest, or copy -1 for a harness port
proc pin_place { pin } {
  if { [regexp {^u_copy(\d+)/(.*)$} [get_full_name $pin] -> copy rest] } {
    return [list $copy [string map {\\ {}} $rest]]
  }
  return [list -1 [get_full_name $pin]]
}

# Return the worst path among the given ones whose far end lies in the copy
# The paths come sorted by slack. The copy's end is the endpoint of a path into
# the copy and the startpoint of a path out of it, so that scan_en's paths
# through the copy to scan_out, and rst_n's, are passed over.
proc worst_in_copy { paths copy end } {
  foreach path $paths {
    if { [lindex [pin_place [$path $end]] 0] == $copy } {
      return $path
    }
  }
  return ""
}

# Time one scan path, setup and hold, and write its row
set bits_file [open $::env(HARNESS_BITS) w]
puts $bits_file "corner\tpath\tcopy\tbit\tsetup_ps\thold_ps\tstartpoint\tendpoint"
set faults 0
set worst {}
proc time_path { kind copy bit arguments end } {
  global bits_file corner model first last faults worst
  foreach delay {max min} check {setup hold} {
    set path [worst_in_copy [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 100 \
      -endpoint_path_count 50 -sort_by_slack] $copy $end]
    if { $path == "" } {
      puts "harness timing: $kind bit $bit of copy $copy has no $check path"
      incr faults
      return
    }
    set slack($check) [get_property $path slack]
    set start($check) [get_full_name [$path startpoint]]
    set stop($check) [get_full_name [$path endpoint]]
  }

  # Check that the chain begins and ends at the flip-flops of the scan DEF
  if { !$model && $kind != "scan_en" } {
    if { $kind == "scan_in" } {
      set cell [file dirname [lindex [pin_place [get_pins $stop(setup)]] 1]]
      set expected [expr {[dict exists $first $bit] ? [dict get $first $bit] : "none"}]
    } else {
      set cell [file dirname [lindex [pin_place [get_pins $start(setup)]] 1]]
      set expected [expr {[dict exists $last $bit] ? [dict get $last $bit] : "none"}]
    }
    if { $cell != $expected } {
      puts "harness timing: $kind bit $bit of copy $copy reaches $cell, not $expected of the scan DEF"
      incr faults
    }
  }
  puts $bits_file [format "%s\t%s\t%d\t%d\t%.2f\t%.2f\t%s\t%s" $corner $kind $copy $bit $slack(setup) $slack(hold) \
    $start(setup) $stop(setup)]
  foreach check {setup hold} {
    if { ![dict exists $worst $kind $copy $check] || $slack($check) < [lindex [dict get $worst $kind $copy $check] 0] } {
      dict set worst $kind $copy $check [list $slack($check) $bit $start($check) $stop($check)]
    }
  }
}

# Time every chain's input and output, and scan_en, in every copy
set width [expr {[llength [get_ports scan_in*]] / $copies}]
for {set copy 0} {$copy < $copies} {incr copy} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set port [expr {$copy * $width + $bit}]
    time_path scan_in $copy $bit [list -from [get_ports "scan_in\[$port\]"]] endpoint
    time_path scan_out $copy $bit [list -to [get_ports "scan_out\[$port\]"]] startpoint
  }
  if { $model } {
    time_path scan_en $copy 0 [list -from [get_ports scan_en] -to [get_pins u_copy$copy/scan_en]] endpoint
  } else {
    set loads [get_pins -quiet -of_objects [get_nets u_copy$copy/scan_en] -filter "direction == input"]
    time_path scan_en $copy 0 [list -from [get_ports scan_en] -through $loads] endpoint
  }
}
close $bits_file

# Summarize the worst of each path and copy
set summary [open $::env(HARNESS_SUMMARY) w]
foreach kind {scan_in scan_out scan_en} {
  for {set copy 0} {$copy < $copies} {incr copy} {
    if { ![dict exists $worst $kind $copy setup] } {
      puts "harness timing: no timed $kind path in copy $copy"
      incr faults
      continue
    }
    lassign [dict get $worst $kind $copy setup] setup setup_bit setup_start setup_stop
    lassign [dict get $worst $kind $copy hold] hold hold_bit hold_start hold_stop
    puts $summary [format "%s\t%d\t%s\t%.2f\t%d\t%.2f\t%d" $kind $copy $corner $setup $setup_bit $hold $hold_bit]
    puts [format "harness timing: %-8s copy %d at %s, worst setup %.2f ps (bit %d), worst hold %.2f ps (bit %d)" \
      $kind $copy $corner $setup $setup_bit $hold $hold_bit]

    # Report the worst paths of the copy
    if { !$model && [info exists ::env(HARNESS_REPORT)] } {
      report_checks -from $setup_start -to $setup_stop -path_delay max -fields {slew cap} >> $::env(HARNESS_REPORT)
      report_checks -from $hold_start -to $hold_stop -path_delay min -fields {slew cap} >> $::env(HARNESS_REPORT)
    }
  }
}
close $summary

if { $faults > 0 } {
  fail "$faults scan paths missing, unconstrained or misrouted at $corner"
}
puts "harness timing: PASS at $corner"
