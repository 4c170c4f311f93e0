# After global placement

# Stitch the scan chains by location
set scan_stitch $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
if {[file exists $scan_stitch]} {
    source $scan_stitch
}

# Connect the supply pins of cells that the stitching added
global_connect
