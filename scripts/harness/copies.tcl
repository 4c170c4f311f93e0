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
