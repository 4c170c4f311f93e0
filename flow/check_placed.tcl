# Placed design checks

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}

# Read the libraries and the placed database
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Apply a deliberate fault, for the tests of this check
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "Applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

# Count the patterns of the constraints that match nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command real_$command
    proc $command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {![llength [real_COMMAND -quiet {*}$options $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return [real_COMMAND {*}$args]
    }]
}
puts "Reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename real_$command $command
}
foreach item $unmatched {
    fail "constraint matches nothing: $item"
}
puts "Constraints: [llength $unmatched] patterns match nothing"

# Refuse unconstrained endpoints
with_output_to_variable setup_report {
    set setup_clean [check_setup -verbose -unconstrained_endpoints]
}
set open_ends [regexp -all -line {^  \S} $setup_report]
if {!$setup_clean} {
    fail "$open_ends unconstrained endpoints, such as [lindex [split [string trim $setup_report] \n] 1]"
}
puts "Endpoints: $open_ends unconstrained"

# Hold every macro inside the core, fixed, with a halo and apart from the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getHalo] eq "NULL"} {
        fail "macro $name has no halo"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "Macros: [llength $macros] checked"

# Refuse illegal cell placement
with_output_to_variable placement_report {
    set placement_error [catch {check_placement} placement_message]
}
if {$placement_error} {
    fail "cell placement is not legal: $placement_message"
}

# Hold every supply pin on a net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
puts "Supply pins: $open_supplies unconnected"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid of $net is not in one piece: $message"
    }
}

# Hold SLVT to its share of the cells, and flip-flops and clock gates to LVT
set cells 0
set slvt 0
set fast_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $name]} {
            lappend fast_registers [$inst getName]
        }
    }
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > $::env(CHECK_SLVT_PCT)} {
    fail [format "SLVT is %.1f %% of the cells, over %s %%" $share $::env(CHECK_SLVT_PCT)]
}
if {[llength $fast_registers]} {
    fail "[llength $fast_registers] flip-flops or clock gates are SLVT, such as [lindex $fast_registers 0]"
}
puts [format "Threshold voltage: %d of %d cells SLVT (%.1f %%)" $slvt $cells $share]

if {$failures} {
    puts "Placed design checks: $failures failed"
    exit 1
}
puts "Placed design checks: all passed"
