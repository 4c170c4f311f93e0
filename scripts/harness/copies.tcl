# Harness copies and libraries

proc fail { message } {
  puts "harness timing: FAIL, $message"
  exit 1
}

source [file join [file dirname [info script]] libraries.tcl]

# Read the copies as netlists, or as the block's timing model
set model [expr {[info exists ::env(HARNESS_BLOCK_LIB)] && $::env(HARNESS_BLOCK_LIB) != ""}]
if { $model } {
  read_liberty $::env(HARNESS_BLOCK_LIB)
} else {
  read_verilog $::env(HARNESS_BLOCK)
}
read_verilog $::env(HARNESS_TOP)
link_design -hier kumquat_harness
puts "harness timing: linked kumquat_harness with [llength [get_cells -hierarchical *]] instances"

# Annotate each copy with the block's parasitics, then the joined nets
# Read per copy, a net that crosses a copy's edge keeps only its capacitance
# beyond the copy that drives it, so the joined wires replace those nets.
proc read_copy_parasitics { copies } {
  set spefs $::env(HARNESS_SPEFS)
  if { [llength $spefs] != $copies } {
    fail "[llength $spefs] parasitics files for $copies copies"
  }
  for {set copy 0} {$copy < $copies} {incr copy} {
    read_spef -path u_copy$copy [lindex $spefs $copy]
  }
  read_spef $::env(HARNESS_JOINS)
  puts "harness timing: parasitics read for $copies copies"
}
