# Scan enable paths of one corner in shift

set corner $::env(SCAN_ENABLE_CORNER)
source $::env(PROJECT_ROOT)/scripts/harness/libraries.tcl
read_db $::env(SCAN_ENABLE_DB)
set ::clock_tree_built 1
# A grade with constraints of its own names their folder in CONSTRAINTS_DIR.
read_sdc [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "$::env(PROJECT_ROOT)/constraints"}]/shift.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SCAN_ENABLE_SPEF)

# Sort the loads of scan_en by the cell they reach
set port [get_ports scan_en]
set groups [dict create flip_flop {} clock_gate {} scan_out {}]
foreach pin [get_fanout -from $port -endpoints_only -flat] {
  set name [get_full_name $pin]
  if { [get_property $pin is_port] } {
    dict lappend groups scan_out $pin
  } elseif { [string match ICG* [get_property [get_property $pin instance] ref_name]] } {
    dict lappend groups clock_gate $pin
  } else {
    dict lappend groups flip_flop $pin
  }
}

# Report the worst setup and hold of each group
set table [open $::env(SCAN_ENABLE_TABLE) w]
puts $table "corner\tgroup\tendpoints\tsetup_ps\tsetup_endpoint\thold_ps\thold_endpoint"
dict for {group pins} $groups {
  if { [llength $pins] == 0 } {
    error "scan enable: no $group endpoint at $corner"
  }
  set setup [lindex [find_timing_paths -from $port -to $pins -path_delay max] 0]
  set hold [lindex [find_timing_paths -from $port -to $pins -path_delay min] 0]
  if { $setup eq "" || $hold eq "" } {
    error "scan enable: no timed path to the $group endpoints at $corner"
  }
  set row [format "%s\t%s\t%d\t%.2f\t%s\t%.2f\t%s" $corner $group [llength $pins] \
    [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
    [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
  puts $table $row
  puts "scan enable: [string map {\t " "} $row]"
}
close $table
report_checks -from $port -path_delay min -fields {slew cap} -digits 2
puts "scan enable: done at $corner"
