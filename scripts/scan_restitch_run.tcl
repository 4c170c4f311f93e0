# Scan re-stitch on a saved database

# Read the libraries, the database and the flow's constraints
foreach lib $::env(RESTITCH_LIBS) {
  read_liberty $lib
}
read_db $::env(RESTITCH_DB)
read_sdc $::env(RESTITCH_SDC)
source $::env(RESTITCH_RC)
puts "scan restitch run: read $::env(RESTITCH_DB)"

# Apply a deliberate fault, for the tests of the re-stitch
if { [info exists ::env(RESTITCH_EDIT)] && $::env(RESTITCH_EDIT) ne "" } {
  puts "scan restitch run: applying $::env(RESTITCH_EDIT)"
  source $::env(RESTITCH_EDIT)
}

# Re-stitch, writing the scan definition to RESULTS_DIR
file mkdir $::env(RESULTS_DIR)
source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl
puts "scan restitch run: done"
