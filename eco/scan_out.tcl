# Scan output registers on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/7_eco.odb

# Time the shift mode against the built tree, with the port budgets of the flow's ECO
# Hold at scan_en and at the new registers' D pins binds in shift. The inputs
# start early by the router's extraction loss, as in the flow's ECO.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/hold_repair.tcl
read_port_budgets $::env(ECO_SHIFT_SDC)
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_count 16
set register_master [[ord::get_db] findMaster DFFHQx4_ASAP7_75t_L]
set hold_master [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]

proc eco_center { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance { first second } {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# List the pins of every signal net, with each pin's cell, master and place
proc eco_net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Report slack at the new registers and the scan outputs, and return each chain's D hold, D setup,
# scan_out setup and scan_out hold
proc eco_report { label } {
  global block chain_count
  set worst {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin [get_pins scan_out_register_$chain/D]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set port [get_ports "scan_out\[$chain\]"]
    puts [format "scan out eco: %s, chain %2d, D setup %8.1f hold %6.1f ps, scan_out setup %8.1f hold %6.1f ps" \
      $label $chain [expr {$setup}] [expr {$hold}] [get_property $port slack_max] [get_property $port slack_min]]
    dict set worst $chain [list $hold $setup [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $worst
}

# Find the chain ends and the port buffers in front of the scan outputs
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    error "scan out eco: scan_out\[$chain\] is missing or unconnected"
  }
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
    error "scan out eco: scan_out\[$chain\] has no port buffer"
  }
  if { [$block findInst scan_out_register_$chain] != "NULL" } {
    error "scan out eco: scan_out_register_$chain is already in the database"
  }
  dict set ends $chain [list $driver [[$driver findITerm A] getNet]]
}

# Find the register leaves of the ungated tree
# The new registers hang on the nearest leaf that clk reaches through buffers
# alone, so none lands behind a clock gate.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while { [llength $nets] > 0 } {
  set nets [lassign $nets net]
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [regexp {^(BUF|HB)} $master_name] } {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    } elseif { [regexp {^(SDF|DFF)} $master_name] } {
      incr registers
    }
  }
  if { $registers > 0 && $driver != "" } {
    lappend leaves [list $net [eco_center [$driver getBBox]]]
  }
}
puts "scan out eco: [llength $leaves] register leaves on the ungated tree"

# Take the fill out of a window around the scan output pins
# The register goes beside its port buffer. The window leaves the legalizer
# room without moving a cell, and the rows are filled again afterwards.
set window_x [expr {$::env(ECO_WINDOW_UM) * $units}]
set window_y [expr {$::env(ECO_WINDOW_UM) * $units}]
set x_low 1e12
set x_high -1e12
set y_low 1e12
set y_high -1e12
dict for {chain entry} $ends {
  lassign [eco_center [[lindex $entry 0] getBBox]] x y
  if { $y > 2 * $window_y } {
    error "scan out eco: the port buffer of scan_out\[$chain\] is not at the south edge"
  }
  set x_low [expr {min($x_low, $x - $window_x)}]
  set x_high [expr {max($x_high, $x + $window_x)}]
  set y_low [expr {min($y_low, $y - $window_y)}]
  set y_high [expr {max($y_high, $y + $window_y)}]
}
proc eco_window_decap { } {
  global block x_low x_high y_low y_high units
  set area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [regexp {^DECAP} [[$inst getMaster] getName]] && [$box xMax] > $x_low && [$box xMin] < $x_high
         && [$box yMax] > $y_low && [$box yMin] < $y_high } {
      set area [expr {$area + [$box getDX] * [$box getDY] / double($units) / $units}]
    }
  }
  return $area
}

set decap_before [eco_window_decap]
set removed_fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^(FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high } {
    lappend removed_fill [$inst getName]
    odb::dbInst_destroy $inst
  }
}
puts "scan out eco: [llength $removed_fill] fill cells taken out below y [expr {$y_high / double($units)}] um,\
 x [expr {$x_low / double($units)}] to [expr {$x_high / double($units)}] um"

# Lock every placed cell, so that only the new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Count the slew and capacitance misses before the change, which it must not add to
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]

set before [eco_net_pins $block]
global_route -start_incremental

# Add a register in front of each port buffer
# The scan_en gate's wire now ends at the register's D pin, and the register
# drives the port buffer, so no path reaches scan_out from an input without a
# register between. In functional mode the gate holds D low, so scan_out stays low.
set registers {}
dict for {chain entry} $ends {
  lassign $entry buffer gated_net
  set register [odb::dbInst_create $block $register_master scan_out_register_$chain]
  [$buffer findITerm A] disconnect
  [$register findITerm D] connect $gated_net
  set registered_net [odb::dbNet_create $block scan_out_registered_$chain]
  [$register findITerm Q] connect $registered_net
  [$buffer findITerm A] connect $registered_net

  # Hang it on the nearest leaf
  set box [$buffer getBBox]
  set here [eco_center $box]
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    lassign $leaf net center
    set distance [eco_distance $here $center]
    if { $distance < $best } {
      set best $distance
      set nearest $net
    }
  }
  [$register findITerm CLK] connect $nearest
  $register setLocation [$box xMin] [$box yMin]
  $register setPlacementStatus PLACED
  dict set registers $chain $register
  puts [format "scan out eco: chain %2d, scan_out_register_%d on leaf %s, %.1f um from its buffer" \
    $chain $chain [$nearest getName] [expr {$best / double($units)}]]
}

# Legalize the new cells, route the touched nets and fill the rows again
proc eco_route { before } {
  global block locked
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_out.rpt
  set touched 0
  dict for {name entries} [eco_net_pins $block] {
    if { [dict exists $before $name] && [dict get $before $name] eq $entries } {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "scan out eco: $touched nets to route again"
  detailed_route -output_drc $::env(REPORTS_DIR)/8_scan_out_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  if { [detailed_route_num_drvs] > 0 } {
    error "scan out eco: [detailed_route_num_drvs] routing violations left"
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/8_scan_out_router.spef
  read_spef $::env(RESULTS_DIR)/8_scan_out_router.spef
}

eco_route $before
set hold [eco_report routed]

# Repair hold at the new registers with delay cells in front of D
# The router reads the clock wires lighter than sign-off, so each register is
# repaired up to a target above zero. The delay cells are numbered on from the
# flow's hold buffers, whose names the hold census reads.
set target $::env(ECO_HOLD_TARGET_PS)
set delay_cells 0
set hold_index 0
foreach inst [$block getInsts] {
  if { [regexp {^hold(\d+)$} [$inst getName] -> number] && $number > $hold_index } {
    set hold_index $number
  }
}
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  set needed {}
  dict for {chain slacks} $hold {
    set slack [lindex $slacks 0]
    if { $slack < $target } {
      lappend short $chain
      dict set needed $chain [expr {int(ceil(($target - $slack) / $::env(ECO_HOLD_STEP_PS)))}]
    }
  }
  if { [llength $short] == 0 } {
    break
  }
  foreach chain $short {
    report_checks -path_delay min -corner fast -to scan_out_register_$chain/D -format full -digits 1
  }
  foreach inst $locked {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  set before [eco_net_pins $block]
  global_route -start_incremental
  foreach chain $short {
    set register [dict get $registers $chain]
    set input [$register findITerm D]
    for {set step 1} {$step <= [dict get $needed $chain]} {incr step} {
      set net [$input getNet]
      incr hold_index
      set cell [odb::dbInst_create $block $hold_master hold$hold_index]
      set delayed [odb::dbNet_create $block scan_out_delayed_$hold_index]
      $input disconnect
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $delayed
      $input connect $delayed
      set box [$register getBBox]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      incr delay_cells
    }
    puts "scan out eco: round $round, chain $chain, [dict get $needed $chain] delay cells in front of D, the last hold$hold_index"
  }
  global_connect
  eco_route $before
  set hold [eco_report "hold round $round"]
}
puts "scan out eco: $delay_cells delay cells"

# Fill the rows again and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/scan_out_antennas.log
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Fail on a negative slack at a new register or a scan output, or on a new slew or capacitance miss
dict for {chain slacks} $hold {
  foreach slack $slacks check {{D hold} {D setup} {scan_out setup} {scan_out hold}} {
    if { $slack < 0 } {
      error "scan out eco: chain $chain, $check slack $slack ps"
    }
  }
  if { [lindex $slacks 0] < $target } {
    puts "scan out eco: chain $chain keeps [lindex $slacks 0] ps of hold at D, under the target after three rounds"
  }
}
set slew_after [sta::max_slew_violation_count]
set capacitance_after [sta::max_capacitance_violation_count]
puts "scan out eco: slew misses $slew_before before, $slew_after after; capacitance misses $capacitance_before before, $capacitance_after after"
if { $slew_after > $slew_before || $capacitance_after > $capacitance_before } {
  error "scan out eco: the change added slew or capacitance misses"
}
puts [format "scan out eco: decap in the window %.2f um2 before, %.2f um2 after" $decap_before [eco_window_decap]]

# Write the hold at FF of the ports and of the ends near a miss, which the hold drift compares with sign-off
# The ports are read in the flow's functional constraints, as the flow's ECO reads them.
read_port_budgets $::env(REPAIR_SDC_FILE)
write_port_hold scan_out
write_hold_endpoints scan_out

# Extend each chain by its register in the scan definition
set source [open $::env(RESULTS_DIR)/scan_chains.def]
set stream [open $::env(RESULTS_DIR)/8_scan_out_scan_chains.def w]
set chain -1
foreach line [split [string trimright [read $source] \n] \n] {
  if { [regexp {^- chain(\d+)} $line -> number] } {
    set chain $number
  }
  if { [regexp {^\s*\+ STOP PIN scan_out\[(\d+)\]} $line -> number] } {
    if { $number != $chain } {
      error "scan out eco: chain$chain stops at scan_out\[$number\]"
    }
    puts $stream "    scan_out_register_$chain ( IN D ) ( OUT Q )"
  }
  puts $stream $line
}
close $source
close $stream
puts "scan out eco: chains written to $::env(RESULTS_DIR)/8_scan_out_scan_chains.def"

# Write the database, the DEF and the netlist
write_db $::env(RESULTS_DIR)/8_scan_out.odb
write_def $::env(RESULTS_DIR)/8_scan_out.def
write_verilog $::env(RESULTS_DIR)/8_scan_out.v -remove_cells [find_physical_only_masters]
puts "scan out eco: [dict size $registers] registers, $delay_cells delay cells, [llength $removed_fill] fill cells taken out"
