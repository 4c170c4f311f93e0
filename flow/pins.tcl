# Pin placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Track grid, least width and strap bands of each pin layer
namespace eval pins {
    variable die_width [expr {double([[[ord::get_db_block] getDieArea] xMax]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    variable offset {}
    variable pitch {}
    variable width {}
    variable depth 0.5
    variable straps [dict create M4 {} M5 {} M6 {}]
}
foreach {name axis} {M4 Y M5 X M6 Y} {
    set layer [[ord::get_db_tech] findLayer $name]
    set lines [[$block findTrackGrid $layer] getGrid$axis]
    dict set pins::offset $name [expr {double([lindex $lines 0]) / $dbu}]
    dict set pins::pitch $name [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]
    dict set pins::width $name [expr {double([$layer getWidth]) / $dbu}]
}
set keep_out 0.1
foreach {layer base} [list M5 $core_x0 M6 $core_y0] {
    set band [expr {2 * $::env(PDN_${layer}_WIDTH) + $::env(PDN_${layer}_SPACING)}]
    for {set start [expr {$base + $::env(PDN_${layer}_OFFSET)}]} {$start < 1000} {set start [expr {$start + $::env(PDN_${layer}_PITCH)}]} {
        dict lappend pins::straps $layer [list [expr {$start - $keep_out}] [expr {$start + $band + $keep_out}]]
    }
}

# List the free tracks of a layer between two positions
proc pins::free_tracks {layer low high} {
    variable offset
    variable pitch
    variable width
    variable straps
    set step [dict get $pitch $layer]
    set half [expr {[dict get $width $layer] / 2}]
    set found {}
    for {set index [expr {int(ceil(($low - [dict get $offset $layer]) / $step))}]} {1} {incr index} {
        set center [expr {[dict get $offset $layer] + $index * $step}]
        if {$center > $high} {
            break
        }
        set clear 1
        foreach band [dict get $straps $layer] {
            if {$center + $half > [lindex $band 0] && $center - $half < [lindex $band 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend found $center
        }
    }
    return $found
}

# Find the first free track at or above a position
proc pins::free_track {layer position} {
    return [lindex [free_tracks $layer $position [expr {$position + 10}]] 0]
}

# Place an input on the west edge and its output on the east edge alike
proc pins::place_pair {input output layer y} {
    variable depth
    variable width
    variable die_width
    set size [list $depth [dict get $width $layer]]
    place_pin -pin_name $input -layer $layer -location [list [expr {$depth / 2}] $y] -pin_size $size
    place_pin -pin_name $output -layer $layer -location [list [expr {$die_width - $depth / 2}] $y] -pin_size $size
}

# Spread a bus evenly over the free tracks of a band, M4 and M6 alternating
proc pins::place_bus {input output count low high} {
    foreach layer {M4 M6} first {0 1} {
        set tracks [free_tracks $layer $low $high]
        set bits [expr {($count - $first + 1) / 2}]
        if {[llength $tracks] < $bits} {
            error "$input needs $bits tracks on $layer between $low and $high um, and has [llength $tracks]"
        }
        for {set slot 0} {$slot < $bits} {incr slot} {
            set y [lindex $tracks [expr {int(($slot + 0.5) * [llength $tracks] / $bits)}]]
            set bit [expr {2 * $slot + $first}]
            place_pair "$input\[$bit\]" "$output\[$bit\]" $layer $y
        }
    }
}

# Chain pins in the ingress band, bands counted from the core's lower edge
pins::place_bus chain_in chain_out 528 [expr {$core_y0 + $::env(FLOOR_CHAIN_PIN_LOW)}] [expr {$core_y0 + $::env(FLOOR_CHAIN_PIN_HIGH)}]

# Result pins below the correlation memories
set result_low [expr {$core_y0 + $::env(FLOOR_BUFFER_TOP) + $::env(FLOOR_RESULT_PIN_GAP)}]
set result_high [expr {$core_y1 - $::env(FLOOR_EGRESS_MACRO_HEIGHT) - $::env(FLOOR_RESULT_PIN_GAP)}]
pins::place_bus result_in result_out 65 $result_low $result_high

# South pins, clk in the middle
proc pins::place_south {name x} {
    variable depth
    variable width
    set x [free_track M5 $x]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$depth / 2}]] -pin_size [list [dict get $width M5] $depth]
    return $x
}
set middle [expr {$pins::die_width / 2}]
set clock_x [pins::place_south clk $middle]
set pitch $::env(FLOOR_SOUTH_PIN_PITCH)
set west_names [list inst_id\[1\] inst_id\[0\] rst_n]
for {set bit 15} {$bit >= 0} {incr bit -1} {
    lappend west_names "scan_in\[$bit\]"
}
set east_names [list scan_en]
for {set bit 0} {$bit < 16} {incr bit} {
    lappend east_names "scan_out\[$bit\]"
}
set x [expr {$clock_x - $::env(FLOOR_CLOCK_PIN_GAP)}]
foreach name $west_names {
    set x [pins::place_south $name [expr {$x - $pitch}]]
}
set x [expr {$clock_x + $::env(FLOOR_CLOCK_PIN_GAP)}]
foreach name $east_names {
    set x [pins::place_south $name [expr {$x + $pitch}]]
}

# Refuse any port left unplaced
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}
