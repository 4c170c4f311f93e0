# After global placement

# Place the registers of the ports in PORT_REGISTERS_AT_PINS at their pins
if {[info exists ::env(PORT_REGISTERS_AT_PINS)]} {
    source $::env(PROJECT_ROOT)/flow/port_registers.tcl
}

# Stitch the scan chains by location
set scan_stitch $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
if {[file exists $scan_stitch]} {
    source $scan_stitch
}

# Connect the supply pins of cells that the stitching added
global_connect
