# Netlist from a layout

set layout $::env(LAYOUT)
set netlist $::env(NETLIST)

# Read the database, or the DEF over the technology and cell views
if { [file extension $layout] == ".odb" } {
  read_db $layout
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
}
puts "netlist: read $layout"

# Leave out taps, fillers and caps, which have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "netlist: written to $netlist"
