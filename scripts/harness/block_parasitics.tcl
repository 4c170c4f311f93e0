# Block netlist and estimated parasitics

set corner SS
source [file join [file dirname [info script]] libraries.tcl]

# Read the placed database
read_db $::env(HARNESS_LAYOUT)
puts "harness: read $::env(HARNESS_LAYOUT)"

# Estimate the wires from the placement, with the platform's layer values
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(HARNESS_SPEF)
puts "harness: estimated parasitics written to $::env(HARNESS_SPEF)"

# Write the netlist without taps, fillers and caps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HARNESS_NETLIST)
puts "harness: netlist written to $::env(HARNESS_NETLIST)"
