# Core size

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# Sum the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {$cell_area + $macro_area}]
puts [format "Cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Fit the rows into the fixed outline
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set side $::env(CORE_SIDE_SPACE)
set end $::env(CORE_END_SPACE)
set row 0.27
set core_width [expr {$width - 2 * $side}]
set rows [expr {int(($height - 2 * $end) / $row)}]
set core_height [expr {$rows * $row}]
set fill [expr {$used / ($core_width * $core_height)}]
puts [format "Outline %.3f x %.3f um, aspect %.4f against %s" $width $height [expr {$height / $width}] $::env(DIE_ASPECT_RATIO)]
puts [format "Starting utilization %.2f %%, against the %.0f %% that the outline was sized for" \
    [expr {100 * $fill}] [expr {100 * $::env(CORE_TARGET_UTILIZATION)}]]

# Refuse a core too short for the three bands
if {$core_height < $::env(CORE_LEAST_HEIGHT)} {
    error [format "core height %.2f um is below the %s um that the bands need" $core_height $::env(CORE_LEAST_HEIGHT)]
}

# Write the die and core for the flow
set out [open $::env(FLOORPLAN_MK) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $side $end [expr {$side + $core_width}] [expr {$end + $core_height}]]
puts $out [format "export CORE_START_UTILIZATION = %.4f" $fill]
close $out
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f %%" $width $height $core_width $core_height [expr {100 * $fill}]]
