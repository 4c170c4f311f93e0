# Clock tree completion

set block [ord::get_db_block]

proc cts_center { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the register leaves of the ungated tree
# A leaf counts only if it is reached from clk through buffers and an even
# number of inverters, so no macro lands behind a clock gate.
set clock_net [[$block findBTerm clk] getNet]
set leaves {}
set tree_nets {}
set nets [list [list $clock_net 0]]
while { [llength $nets] > 0 } {
  set nets [lassign $nets entry]
  lassign $entry net inversions
  set register_count 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master_name] } {
      lappend nets [list [[$inst findITerm Y] getNet] $inversions]
    } elseif { [regexp {^(INV|CKINV)} $master_name] } {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    } elseif { [regexp {^(SDF|DFF)} $master_name] } {
      incr register_count
    }
  }
  if { $register_count > 0 && $inversions % 2 == 0 && $driver != "" } {
    lappend leaves [list $driver [cts_center [[$driver getInst] getBBox]]]
  }
  if { $inversions % 2 == 0 } {
    lappend tree_nets $net
  }
}
if { [llength $leaves] == 0 } {
  error "clock tree: no register leaf under clk"
}

# Index the register clock pins
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] $pin
}

# Return a pin's earliest rising clock arrival in ps, which the fast corner gives
proc cts_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if { $path == "NULL" } {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Return the registers that launch into a macro's inputs, through logic
proc cts_launch_registers { macro } {
  set registers {}
  set visited {}
  set pending {}
  foreach iterm [$macro getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getName] != "clk" } {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  while { [llength $pending] > 0 } {
    set pending [lassign $pending entry]
    lassign $entry net depth
    if { [dict exists $visited [$net getName]] || $depth > 8 } {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master_name] } {
        dict set registers [string map {\\ {}} [$inst getName]] $inst
      } elseif { ![[$inst getMaster] isBlock] } {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            lappend pending [list [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [dict values $registers]
}

# Return the distance from a point to the nearest cell on a net
proc cts_net_distance { net x y } {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [cts_center [[$iterm getInst] getBBox]] center_x center_y
    set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
    if { $best == "" || $distance < $best } {
      set best $distance
    }
  }
  return $best
}

# Place a cell beside the cell of a net that stands nearest a point
proc cts_place_near { inst net block x y } {
  set best ""
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] == $inst } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lassign [cts_center $box] center_x center_y
    set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
    if { $best == "" || $distance < [lindex $best 1] } {
      set best [list $box $distance]
    }
  }
  if { $best == "" } {
    set box [[lindex [$net getBTerms] 0] getBBox]
  } else {
    set box [lindex $best 0]
  }
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max([$box xMax], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Hang a tap on a tree net and return the net, the tap's cell, the advance and its miss of the aim
proc cts_try_tap { tap master candidate launch_pins macro_clock_pin block pin_x pin_y } {
  if { [$tap getMaster] != $master } {
    $tap swapMaster $master
  }
  set input [$tap findITerm A]
  if { [$input getNet] != "NULL" } {
    $input disconnect
  }
  $input connect $candidate
  cts_place_near $tap $candidate $block $pin_x $pin_y
  estimate_parasitics -placement
  set launch_arrivals {}
  foreach launch_pin $launch_pins {
    set arrival [cts_arrival $launch_pin]
    if { $arrival != "" } {
      lappend launch_arrivals $arrival
    }
  }
  set launch_mean [expr {[tcl::mathop::+ {*}$launch_arrivals] / [llength $launch_arrivals]}]
  set macro_arrival [cts_arrival $macro_clock_pin]
  set advance [expr {$launch_mean - $macro_arrival}]
  set miss [expr {abs($advance - $::env(CTS_MACRO_CLOCK_ADVANCE))}]
  return [list $candidate $master $advance $miss]
}

# Give each SRAM a leaf buffer of its own, hung where it clocks the macro ahead of its launching registers
# The SRAM inputs ask 50 ps of hold. Clocking a macro earlier than the registers
# that drive it pays that hold with clock tree instead of hold buffers, and costs
# only the input paths' setup slack, which exceeds 170 ps at SS. The advance is
# set at the fast corner, where hold binds, on the placement's estimate, and the
# clock report checks it.
set macro_advance $::env(CTS_MACRO_CLOCK_ADVANCE)

set units [$block getDbUnitsPerMicron]
set macro_reach [expr {120 * $units}]
set macro_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_index 0
foreach inst_name $::cts_macro_clocks {
  set macro [$block findInst $inst_name]
  set pin [$macro findITerm clk]
  lassign [cts_center [$pin getBBox]] pin_x pin_y
  set macro_clock_pin [dict get $register_clock_pins "[string map {\\ {}} $inst_name]/clk"]

  # Find the registers that launch into the macro
  set launch_pins {}
  foreach register [cts_launch_registers $macro] {
    set clock_pin_name "[string map {\\ {}} [$register getName]]/CLK"
    if { [dict exists $register_clock_pins $clock_pin_name] } {
      lappend launch_pins [dict get $register_clock_pins $clock_pin_name]
    }
  }
  if { [llength $launch_pins] == 0 } {
    error "clock tree: no register launches into $inst_name"
  }

  # Take the tree nets that pass near the pin
  set candidates {}
  foreach tree_net $tree_nets {
    set distance [cts_net_distance $tree_net $pin_x $pin_y]
    if { $distance <= $macro_reach } {
      lappend candidates [list $tree_net $distance]
    }
  }
  set candidates [lmap entry [lsort -integer -index 1 $candidates] { lindex $entry 0 }]
  if { [llength $candidates] == 0 } {
    error "clock tree: no tree net passes within [expr {$macro_reach / $units}] um of $inst_name clk"
  }

  # Create the buffer beside the clock pin and the buffer that taps the tree
  set buffer [odb::dbInst_create $block $macro_master clock_macro_buffer_$macro_index]
  set net [odb::dbNet_create $block clock_macro_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$macro getBBox]
  if { $pin_x - [$box xMin] < [$box xMax] - $pin_x } {
    set x [expr {[$box xMin] - [$macro_master getWidth]}]
  } else {
    set x [$box xMax]
  }
  set core [$block getCoreArea]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$macro_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tap [odb::dbInst_create $block $tap_master clock_macro_tap_$macro_index]
  set tap_net [odb::dbNet_create $block clock_macro_feed_$macro_index]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net

  # Try each net and keep the one nearest the advance
  # The tap stands beside the cell of the tapped net that is nearest the macro,
  # so that the tree above sees one more input and almost no wire. It drives the
  # long wire to the buffer at the pin, which alone drives the pin's load. The
  # nets nearest the aim are tried again with smaller and larger taps, which
  # move the arrival by a few ps.
  set trials {}
  foreach candidate $candidates {
    lappend trials [cts_try_tap $tap $tap_master $candidate $launch_pins $macro_clock_pin $block $pin_x $pin_y]
  }
  set trials [lsort -real -index 3 $trials]
  foreach trial [lrange $trials 0 2] {
    foreach master_name {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
      lappend trials [cts_try_tap $tap [[ord::get_db] findMaster $master_name] [lindex $trial 0] \
        $launch_pins $macro_clock_pin $block $pin_x $pin_y]
    }
  }
  lassign [lindex [lsort -real -index 3 $trials] 0] chosen master advance
  cts_try_tap $tap $master $chosen $launch_pins $macro_clock_pin $block $pin_x $pin_y
  puts [format "clock tree: %s clk on %s and %s (%s) from %s, %.1f ps ahead of %d launching registers (aim %.1f ps)" \
    $inst_name [$buffer getName] [$tap getName] [$master getName] [$chosen getName] $advance [llength $launch_pins] \
    $macro_advance]
  incr macro_index
}
global_connect
estimate_parasitics -placement

# Re-stitch the scan chains along the tree
source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl

# Time the ports against the built tree
source $::env(PROJECT_ROOT)/flow/hold_repair.tcl
estimate_parasitics -placement
read_port_budgets $::env(REPAIR_SDC_FILE)
estimate_parasitics -placement

# Repair hold with delay cells, then setup, then what setup took from hold
# Setup repair mends the hold misses that it finds with plain buffers, so the
# delay cells go in first.
repair_hold_with_delay_cells $::env(HOLD_MARGIN_CTS) $::env(HOLD_MARGIN_INPUTS_CTS) $::env(REPAIR_SDC_FILE)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_CTS) -repair_tns 100 -verbose
repair_hold_with_delay_cells $::env(HOLD_MARGIN_CTS) $::env(HOLD_MARGIN_INPUTS_CTS) $::env(REPAIR_SDC_FILE)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_hold_endpoints cts
