# Input registers at their pins

# Move the registers that the listed input ports reach through buffers alone to
# the row nearest the port's pin, so that the port's budget is spent on one short
# net. Global placement pulls a one-register synchronizer toward its fanout, which
# left rst_n with 100 um of wire before its first cell.
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
set moved 0
foreach pattern $::env(PORT_REGISTERS_AT_PINS) {
  set ports {}
  foreach port [$block getBTerms] {
    if { [string match $pattern [$port getName]] } {
      lappend ports $port
    }
  }
  if { [llength $ports] == 0 } {
    error "port registers: no port matches $pattern"
  }
  foreach port $ports {
    set box [$port getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Collect the registers behind buffers
    set registers {}
    set nets [list [$port getNet]]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if { [regexp {^(SDFH|DFF)} $master_name] && [[$iterm getMTerm] getName] == "D" } {
          lappend registers $inst
        } elseif { [regexp {^(BUF|HB)} $master_name] } {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if { [llength $registers] != 1 } {
      error "port registers: [$port getName] reaches [llength $registers] registers, not one"
    }

    # Place the register inside the core at the pin
    set register [lindex $registers 0]
    set master [$register getMaster]
    set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$register getLocation] old_x old_y
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    incr moved
    puts [format "port registers: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, at the pin of %s" [$register getName] \
      [expr {$old_x / $units}] [expr {$old_y / $units}] [expr {$x / $units}] [expr {$y / $units}] [$port getName]]
  }
}
puts "port registers: $moved registers placed at their pins"
