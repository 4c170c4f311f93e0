# Strip interface timing of one corner

set corner $::env(STRIP_CORNER)
set mode $::env(STRIP_MODE)
set copies 4
set buses {chain result}

# Read this corner's cells and the block's timing model
source $::env(PROJECT_ROOT)/scripts/harness/libraries.tcl
read_liberty $::env(STRIP_LIB)
read_verilog $::env(STRIP_TOP)
link_design kumquat_strip
puts "strip timing: $::env(STRIP_LIB) at $corner in $mode, [llength [get_cells *]] copies"

# Constrain the strip as the harness is constrained
set ::clock_tree_built 1
foreach sdc $::env(STRIP_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Return the slack and startpoint of the worst path to a pin, or nothing
proc worst { pin delay from } {
  if { [llength $from] == 0 } {
    set ends [find_timing_paths -to $pin -path_delay $delay]
  } else {
    set ends [find_timing_paths -from $from -to $pin -path_delay $delay]
  }
  if { [llength $ends] == 0 } {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]]]
}

# Time one path and write its row
set paths [open $::env(STRIP_PATHS) w]
puts $paths "corner\tgroup\tbus\tfrom\tto\tbit\tsetup_ps\thold_ps\tstartpoint\tendpoint"
set rows 0
proc time_path { group bus from to bit pin expected_start {start_pins {}} } {
  global paths corner rows
  set setup [worst $pin max $start_pins]
  set hold [worst $pin min $start_pins]
  set name [get_full_name $pin]
  if { [llength $setup] == 0 || [llength $hold] == 0 } {
    puts $paths [join [list $corner $group $bus $from $to $bit unconstrained unconstrained "" $name] "\t"]
    puts "strip timing: $group $bus bit $bit to $name is unconstrained"
    incr rows
    return
  }
  set start [lindex $setup 1]
  if { ![string match $expected_start $start] } {
    puts "strip timing: $group $bus bit $bit to $name starts at $start, not at $expected_start"
    set start "unexpected:$start"
  }
  puts $paths [format "%s\t%s\t%s\t%s\t%s\t%d\t%.2f\t%.2f\t%s\t%s" $corner $group $bus $from $to $bit \
    [lindex $setup 0] [lindex $hold 0] $start $name]
  incr rows
}

# Time every seam bit
foreach bus $buses {
  set width [llength [get_ports ${bus}_in*]]
  for {set copy 0} {$copy < $copies - 1} {incr copy} {
    set next [expr {$copy + 1}]
    for {set bit 0} {$bit < $width} {incr bit} {
      time_path seam $bus $copy $next $bit [get_pins "u_copy$next/${bus}_in\[$bit\]"] "u_copy$copy/*"
    }
  }
  puts "strip timing: $bus, [expr {($copies - 1) * $width}] seam bits timed at $corner"

  # Time the strip's own bus ports
  for {set bit 0} {$bit < $width} {incr bit} {
    time_path input $bus port 0 $bit [get_pins "u_copy0/${bus}_in\[$bit\]"] "${bus}_in\\\[$bit\\\]"
    time_path output $bus [expr {$copies - 1}] port $bit [get_ports "${bus}_out\[$bit\]"] "u_copy[expr {$copies - 1}]/*"
  }
}

# Time reset and the scan ports of every copy
# scan_en and scan_out are timed in shift only, because func holds scan_en low.
set scan_width [expr {[llength [get_ports scan_in*]] / $copies}]
for {set copy 0} {$copy < $copies} {incr copy} {
  time_path reset rst_n port $copy 0 [get_pins u_copy$copy/rst_n] rst_n
  for {set bit 0} {$bit < $scan_width} {incr bit} {
    set port_bit [expr {$copy * $scan_width + $bit}]
    time_path scan scan_in port $copy $bit [get_pins "u_copy$copy/scan_in\[$bit\]"] "scan_in\\\[$port_bit\\\]"
  }
  if { $mode ne "shift" } {
    continue
  }
  time_path scan scan_en port $copy 0 [get_pins u_copy$copy/scan_en] scan_en

  # Time scan_out from the copy's clock, and from scan_en through the copy
  # scan_out is gated by scan_en inside the block, so each bit also has a path
  # from the scan_en port. It is kept as a group of its own.
  for {set bit 0} {$bit < $scan_width} {incr bit} {
    set port [get_ports "scan_out\[[expr {$copy * $scan_width + $bit}]\]"]
    time_path scan scan_out $copy port $bit $port "u_copy$copy/*" [get_pins u_copy$copy/clk]
    time_path through scan_out $copy port $bit $port scan_en [get_ports scan_en]
  }
}
close $paths
puts "strip timing: $rows paths written at $corner in $mode"

# Report the worst setup and hold paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap}
report_checks -path_delay min -group_path_count 3 -fields {slew cap}
puts "strip timing: done at $corner in $mode"
