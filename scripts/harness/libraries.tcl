# Harness cell libraries

# Read one corner's cell libraries, LVT, SLVT, the RVT port drivers and the SRAMs
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if { [llength $found] == 0 } {
      error "harness: no $group $vt library at $corner"
    }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries [lindex [lsort [glob -nocomplain $library_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]] 0]
lappend libraries $library_dir/fakeram7_256x256.lib $library_dir/fakeram_256x128.lib
foreach library $libraries {
  if { ![file exists $library] } {
    error "harness: missing library $library"
  }
  read_liberty $library
}
puts "harness: [llength $libraries] libraries at $corner"

