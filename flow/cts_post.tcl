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
}
if { [llength $leaves] == 0 } {
  error "clock tree: no register leaf under clk"
}

# Give each SRAM a leaf buffer of its own beside its clock pin
# The buffer hangs on the parent of the nearest register leaf, so the macro
# is clocked with the registers around it rather than one long wire later.
# It is the largest tree buffer, because an SRAM clock pin loads about as much
# as a whole leaf of registers.
set macro_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_index 0
foreach inst_name $::cts_macro_clocks {
  set macro [$block findInst $inst_name]
  set pin [$macro findITerm clk]
  lassign [cts_center [$pin getBBox]] pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver center
    set distance [expr {abs([lindex $center 0] - $pin_x) + abs([lindex $center 1] - $pin_y)}]
    if { $best == "" || $distance < [lindex $best 1] } {
      set best [list $driver $distance]
    }
  }
  set leaf_buffer [[lindex $best 0] getInst]
  set parent_net [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block $macro_master clock_macro_buffer_$macro_index]
  set net [odb::dbNet_create $block clock_macro_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Start it just outside the macro edge that holds the pin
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
  puts [format "clock tree: %s clk on %s, beside %s %.1f um away" \
    $inst_name [$buffer getName] [$leaf_buffer getName] [expr {[lindex $best 1] / double([$block getDbUnitsPerMicron])}]]
  incr macro_index
}

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
