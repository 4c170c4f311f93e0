# Macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
namespace eval macros {
    variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    variable halo_x $::env(FLOOR_MACRO_HALO_X)
    variable halo_y $::env(FLOOR_MACRO_HALO_Y)
}

# Find the instances of a memory, in the order of their names
proc macros::memories {master count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName] $inst
        }
    }
    if {[dict size $found] != $count} {
        error "expected $count instances of $master, found [dict size $found]"
    }
    set ordered {}
    foreach name [lsort -dictionary [dict keys $found]] {
        lappend ordered [dict get $found $name]
    }
    return $ordered
}

# Move y by less than one track so that the macro's M4 pins lie on the M4 tracks
# The router finds no access to a block pin between tracks. Macros in the
# south half move up and those in the north half move down, so each stays
# inside its band.
proc macros::on_track {inst y} {
    variable dbu
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M4]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set pin_y ""
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {$pin_y eq "" && [[$box getTechLayer] getName] eq "M4"} {
                    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    set low [expr {round($y * $dbu) + $pin_y}]
    set below [expr {$low - (($low - $origin) % $step)}]
    set core [$block getCoreArea]
    if {2 * $low > [$core yMin] + [$core yMax] && $below != $low} {
        set low $below
    } elseif {$below != $low} {
        set low [expr {$below + $step}]
    }
    return [expr {double($low - $pin_y) / $dbu}]
}

# Place a macro with its lower left corner at x y, fix it and give it a halo
proc macros::place {inst x y orientation} {
    variable dbu
    variable halo_x
    variable halo_y
    set y [macros::on_track $inst $y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set margin_x [expr {round($halo_x * $dbu)}]
    set margin_y [expr {round($halo_y * $dbu)}]
    odb::dbBox_create $inst $margin_x $margin_y $margin_x $margin_y
    puts [format "%-45s %-3s %8.3f %8.3f" [$inst getName] $orientation \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Keep cells out of a box given in microns
proc macros::block_cells {x0 y0 x1 y1} {
    variable dbu
    odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Beam buffer: two columns of two against the long edges, pins facing the channel, band from the core's lower edge
set buffers [macros::memories fakeram7_256x256 4]
set master [[lindex $buffers 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set south [expr {$core_y0 + $::env(FLOOR_BUFFER_BOTTOM)}]
set north [expr {$core_y0 + $::env(FLOOR_BUFFER_TOP) - $height}]
set west $core_x0
set east [expr {$core_x1 - $width}]
macros::place [lindex $buffers 0] $west $south MY
macros::place [lindex $buffers 1] $east $south R0
macros::place [lindex $buffers 2] $west $north MY
macros::place [lindex $buffers 3] $east $north R0

# Block the gap between the stacked buffers of each column
macros::block_cells $west [expr {$south + $height}] [expr {$west + $width + $macros::halo_x}] $north
macros::block_cells [expr {$east - $macros::halo_x}] [expr {$south + $height}] $core_x1 $north

# Correlation memory: a row along the north edge, west one mirrored
set parts [macros::memories fakeram_256x128 3]
set master [[lindex $parts 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set top [expr {$core_y1 - $height}]
macros::place [lindex $parts 0] $core_x0 $top MY
macros::place [lindex $parts 1] [expr {$core_x0 + $width + $::env(FLOOR_EGRESS_CHANNEL)}] $top R0
macros::place [lindex $parts 2] [expr {$core_x1 - $width}] $top R0
