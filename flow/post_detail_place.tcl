# After detailed placement

# Write the placed layout for checks outside the flow
write_def $::env(RESULTS_DIR)/3_place.def

# Report setup at the slow corner
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report

# Count the placed cells by threshold voltage, taps apart
set counts [dict create LVT 0 SLVT 0 other 0 taps 0 flops 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match TAPCELL* $name]} {
        dict incr counts taps
    } else {
        if {[string match *_SL $name]} {
            dict incr counts SLVT
        } elseif {[string match *_L $name]} {
            dict incr counts LVT
        } else {
            dict incr counts other
        }
        if {[regexp {^(DFF|SDF)} $name]} {
            dict incr counts flops
        }
    }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
set out [open $::env(REPORTS_DIR)/3_place_cells.rpt w]
dict for {kind count} $counts {
    puts $out "$kind $count"
}
puts $out "cells $cells"
puts $out [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / $cells}]]
close $out
