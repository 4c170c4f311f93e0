# Four-copy strip placement

set top kumquat_strip
set copies 4

# Read the technology and the block's abstract
read_lef $::env(STRIP_TECH_LEF)
read_lef $::env(STRIP_LEF)
read_verilog $::env(STRIP_TOP)
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the die from the abstract
set master [[ord::get_db] findMaster kumquat_bsel]
if { $master == "NULL" } {
  error "strip placement: the abstract has no kumquat_bsel"
}
set width [$master getWidth]
set height [$master getHeight]
$block setDieArea [odb::Rect die 0 0 [expr {$copies * $width}] $height]
puts [format "strip placement: die %.3f x %.3f um, block %.3f x %.3f um" \
  [expr {$copies * $width / double($dbu)}] [expr {$height / double($dbu)}] \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

# Place the copies unrotated, west to east
for {set copy 0} {$copy < $copies} {incr copy} {
  set inst [$block findInst u_copy$copy]
  if { $inst == "NULL" } {
    error "strip placement: no instance u_copy$copy"
  }
  $inst setOrient R0
  $inst setLocation [expr {$copy * $width}] 0
  $inst setPlacementStatus FIRM
  puts [format "strip placement: u_copy%d at x = %.3f um" $copy [expr {$copy * $width / double($dbu)}]]
}

# Apply a deliberate fault
if { [info exists ::env(STRIP_EDIT)] && $::env(STRIP_EDIT) != "" } {
  puts "strip placement: edited by $::env(STRIP_EDIT)"
  source $::env(STRIP_EDIT)
}

# Join the copies' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Put each strip port on the copy pins that it reaches
# A port of several copies, such as clk, gets one pin shape on each of them,
# where the chip's own routing will land.
set shapes 0
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
    incr shapes
  }
}
puts "strip placement: [llength [$block getBTerms]] strip ports on $shapes copy pins"

write_def $::env(STRIP_DEF)
puts "strip placement: written to $::env(STRIP_DEF)"
