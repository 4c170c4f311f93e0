# Netlist for the equivalence check

read_db $::env(EQUIVALENCE_DB)
set block [ord::get_db_block]

# Take the scan outputs off
# The reference has no scan chains, so scan_out is compared in neither design.
set removed 0
foreach port [$block getBTerms] {
  if { [string match "scan_out*" [$port getName]] } {
    $port disconnect
    odb::dbBTerm_destroy $port
    incr removed
  }
}
puts "equivalence: $removed scan outputs taken off"

# Leave out the cells without a function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EQUIVALENCE_NETLIST)
puts "equivalence: netlist written to $::env(EQUIVALENCE_NETLIST)"
