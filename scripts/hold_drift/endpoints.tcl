# Hold endpoints at sign-off's FF parasitics

set design $::env(HOLD_DRIFT_DB)
set spef $::env(HOLD_DRIFT_SPEF)
set report $::env(HOLD_DRIFT_REPORT)
set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set library_folder $platform/lib/NLDM
set files [list $design]
if { $spef != "extract" } {
  lappend files $spef
}
foreach file $files {
  if { ![file isfile $file] || [file size $file] == 0 } {
    puts "hold endpoints: FAIL cannot read $file"
    exit 1
  }
}

# Read the fast corner's cells and the SRAM views
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $library_folder/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
  }
}
read_liberty $library_folder/fakeram7_256x256.lib
read_liberty $library_folder/fakeram_256x128.lib

# Read the layout, its wires (sign-off's, or extracted as the flow does) and the constraints
# scan_en is left free, as in the flow, so that the scan inputs are timed too.
read_db $design
if { $spef == "extract" } {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef [file rootname $report].spef
  read_spef [file rootname $report].spef
} else {
  read_spef $spef
}
set ::env(SDC_SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
# A grade with constraints of its own names their folder in CONSTRAINTS_DIR.
read_sdc [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "$project/constraints"}]/func.sdc
set_propagated_clock [all_clocks]

# Time shared-net inputs as sign-off does, where the router's hook is given
if { [info exists ::env(ROUTER_TIMING_HOOK)] } {
  source $::env(ROUTER_TIMING_HOOK)
}

# Write the endpoints near a hold miss
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 60 -format end -digits 2 > $report
puts "hold endpoints: written to $report"

# Report the worst hold path from an input port and to an output port
foreach {side objects} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
  set path [lindex [find_timing_paths -path_delay min {*}$objects -group_path_count 1] 0]
  if { $path == "" } {
    puts "hold endpoints: FAIL no hold path at the $side"
    exit 1
  }
  puts [format "hold endpoints: worst hold path at the %s %.2f ps, %s to %s" $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
