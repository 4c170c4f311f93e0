# Scan flop swap

set block [ord::get_db_block]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  error "scan swap: the block has no port scan_en"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Pick the LVT scan masters
set scan_masters {}
foreach drive {1 2 3} {
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
  if { $master == "NULL" } {
    error "scan swap: SDFHx${drive}_ASAP7_75t_L is not in the loaded LEF"
  }
  dict set scan_masters $drive $master
}

# Sort the flip-flops into plain, scan and unknown
set plain_flops {}
set unknown_flops {}
set scan_flop_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive] } {
    lappend plain_flops [list $inst $drive]
  } elseif { [regexp {^SDFH} $master_name] } {
    incr scan_flop_count
  } elseif { [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name] } {
    lappend unknown_flops "[$inst getName] ($master_name)"
  }
}
if { [llength $unknown_flops] > 0 } {
  error "scan swap: no scan twin for [llength $unknown_flops] registers, such as [lrange $unknown_flops 0 4]"
}
puts "scan swap: [llength $plain_flops] flip-flops to swap, $scan_flop_count already scanned"

# Swap each flip-flop for its scan twin
# The new cell takes a temporary name and then the old one, so register names
# stay as synthesis wrote them. SI loops back to the cell's own QN until the
# chains are stitched after global placement, which keeps it out of the placer's way.
foreach entry $plain_flops {
  lassign $entry inst drive
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [dict get $scan_masters $drive] "${name}_scan_swap"]
  foreach pin {CLK D QN} {
    set old_pin [$inst findITerm $pin]
    set net [$old_pin getNet]
    if { $net != "NULL" } {
      $old_pin disconnect
      [$scan_inst findITerm $pin] connect $net
    }
  }
  set output_net [[$scan_inst findITerm QN] getNet]
  if { $output_net == "NULL" } {
    set output_net [odb::dbNet_create $block "${name}_scan_loop"]
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SI] connect $output_net
  [$scan_inst findITerm SE] connect $scan_en_net
  if { [$inst isPlaced] } {
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
}

puts "scan swap: [expr {[llength $plain_flops] + $scan_flop_count}] scan flip-flops, SE on net [$scan_en_net getName]"
