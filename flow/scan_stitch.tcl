# Scan chain stitching

set block [ord::get_db_block]
set chain_count 16

proc scan_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc scan_port_center { port } {
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a port cell beside its pin, inside the core
proc scan_port_buffer { block port name {master_name BUFx2_ASAP7_75t_L} } {
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  lassign [scan_port_center $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Return the flip-flops that a port reaches through buffers and inverters
proc scan_flops_behind { net } {
  set flops {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^SDFH} $master_name] && [[$iterm getMTerm] getName] == "D" } {
        lappend flops $inst
      } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# Collect the placed scan flip-flops
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
    if { ![$inst isPlaced] } {
      error "scan stitch: [$inst getName] is not placed"
    }
    lappend flops $inst
  }
}
if { [llength $flops] < $chain_count } {
  error "scan stitch: [llength $flops] scan flip-flops for $chain_count chains"
}

# Keep the reset and strap registers off the chain ends
# Sign-off takes them for synchroniser stages, and its crossing check fails a
# chain that ends on a synchroniser's first stage.
set protected {}
foreach port_name {rst_n inst_id[0] inst_id[1]} {
  set port [$block findBTerm $port_name]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    continue
  }
  foreach first [scan_flops_behind [$port getNet]] {
    dict set protected [$first getName] 1
    set output [[$first findITerm QN] getNet]
    if { $output != "NULL" } {
      foreach second [scan_flops_behind $output] {
        dict set protected [$second getName] 1
      }
    }
  }
}
puts "scan stitch: [dict size $protected] reset and strap registers kept off the chain ends"

# Order the chains by the x of their pins
set chain_x {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $in_port == "NULL" || $out_port == "NULL" } {
    error "scan stitch: port scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  if { [$in_port getFirstPinPlacementStatus] == "NONE" || [$out_port getFirstPinPlacementStatus] == "NONE" } {
    error "scan stitch: the pins of chain $chain are not placed"
  }
  set in_x [lindex [scan_port_center $in_port] 0]
  set out_x [lindex [scan_port_center $out_port] 0]
  lappend chain_x [list $chain [expr {($in_x + $out_x) / 2}] [expr {$in_x <= $out_x}]]
}
set chain_x [lsort -real -index 1 $chain_x]

# Cut the flip-flops into strips of equal count from west to east
set by_x {}
foreach inst $flops {
  lassign [scan_inst_center $inst] x y
  lappend by_x [list $inst $x $y]
}
set by_x [lsort -integer -index 1 $by_x]
set total [llength $by_x]
set chains {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set first [expr {$strip * $total / $chain_count}]
  set last [expr {($strip + 1) * $total / $chain_count - 1}]
  set members [lrange $by_x $first $last]
  lassign [lindex $chain_x $strip] chain pin_x in_west

  # Run up the half nearer scan_in and down the other half
  set half [expr {[llength $members] / 2}]
  set west_half [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set east_half [lsort -integer -decreasing -index 2 [lrange $members $half end]]
  if { $in_west } {
    set ordered [concat $west_half $east_half]
  } else {
    set ordered [concat [lreverse $east_half] [lreverse $west_half]]
  }
  set order {}
  foreach member $ordered {
    lappend order [lindex $member 0]
  }

  # Swap a protected register at either end with the nearest free one
  foreach {end step} {0 1 end -1} {
    set index [expr {$end == "end" ? [llength $order] - 1 : 0}]
    set other $index
    while { [dict exists $protected [[lindex $order $other] getName]] } {
      incr other $step
    }
    if { $other != $index } {
      set swap [lindex $order $index]
      lset order $index [lindex $order $other]
      lset order $other $swap
    }
  }
  dict set chains $chain $order
}

# Registers in front of the scan_out port buffers, where SCAN_OUT_REGISTER is 1
# The released grade leaves them out; its scan outputs gained them by an ECO.
set scan_out_register [expr {[info exists ::env(SCAN_OUT_REGISTER)] && $::env(SCAN_OUT_REGISTER)}]
set scan_out_register_master DFFHQx4_ASAP7_75t_L
set clock_net [[$block findBTerm clk] getNet]
if { $scan_out_register && $clock_net == "NULL" } {
  error "scan stitch: clk is unconnected, so the scan_out registers have no clock"
}

# Stitch each chain from scan_in to scan_out
set length_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [dict get $chains $chain]

  # Find the net that scan_in drives, past its port buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set source_net [$in_port getNet]
  if { $source_net == "NULL" } {
    set source_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $source_net
  }
  set buffered 0
  foreach iterm [$source_net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [$iterm isInputSignal] && [regexp {^BUF} $master_name] } {
      set source_net [[[$iterm getInst] findITerm Y] getNet]
      set buffered 1
      break
    }
  }

  # Give an unread scan_in its own port buffer
  if { !$buffered } {
    set buffer [scan_port_buffer $block $in_port scan_in_buffer_$chain]
    [$buffer findITerm A] connect $source_net
    set source_net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $source_net
  }

  # Link each SI to the QN before it
  set previous [scan_port_center $in_port]
  set wire_length 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source_net
    set source_net [[$inst findITerm QN] getNet]
    set here [scan_inst_center $inst]
    set wire_length [expr {$wire_length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }

  # Hand the last QN to scan_out in place of its tie cell
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set sink $out_port
  set net [$out_port getNet]
  while { $net != "NULL" } {
    set driver [scan_net_driver $net]
    if { $driver == "" } {
      break
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if { [regexp {^BUF} $master_name] } {
      set sink [$driver_inst findITerm A]
      set net [$sink getNet]
    } elseif { [regexp {^TIE} $master_name] } {
      break
    } else {
      error "scan stitch: scan_out\[$chain\] is driven by [$driver_inst getName] ($master_name)"
    }
  }
  if { $net != "NULL" } {
    $sink disconnect
    if { [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0 } {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }

  # Give a tied scan_out its own port buffer
  if { $sink == $out_port } {
    set buffer [scan_port_buffer $block $out_port scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_buffered_$chain]
    $out_port connect $port_net
    [$buffer findITerm Y] connect $port_net
    set sink [$buffer findITerm A]
  }

  # Gate the chain's end with scan_en so that scan_out stays low in functional mode
  set gate [scan_port_buffer $block $out_port scan_out_gate_$chain AND2x2_ASAP7_75t_L]
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $gated_net
  if { $scan_out_register } {
    # Drive the port buffer from a register behind the gate, clocked by clk
    # scan_out is then timed in one shift cycle from a register, and stays low in
    # functional mode, where the gate gives 0 and the register holds it.
    set register [scan_port_buffer $block $out_port scan_out_register_$chain $scan_out_register_master]
    [$register findITerm D] connect $gated_net
    [$register findITerm CLK] connect $clock_net
    set registered_net [odb::dbNet_create $block scan_out_registered_$chain]
    [$register findITerm Q] connect $registered_net
    $sink connect $registered_net
  } else {
    $sink connect $gated_net
  }
  set here [scan_port_center $out_port]
  set wire_length [expr {$wire_length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]

  set microns [expr {$wire_length / double([$block getDbUnitsPerMicron])}]
  set length_total [expr {$length_total + $microns}]
  puts [format "scan stitch: chain %2d, %5d flip-flops, %6.0f um" $chain [llength $order] $microns]
}
puts [format "scan stitch: %d flip-flops in %d chains, %.0f um of chain wire" $total $chain_count $length_total]
if { $scan_out_register } {
  puts "scan stitch: $chain_count scan_out registers ($scan_out_register_master) behind the scan_en gates"
}

# Write the chains as a scan definition
set scan_def_file [file join $::env(RESULTS_DIR) scan_chains.def]
set stream [open $scan_def_file w]
puts $stream "VERSION 5.8 ;"
puts $stream "DESIGN [$block getName] ;"
puts $stream "SCANCHAINS $chain_count ;"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $stream "- chain$chain"
  puts $stream "  + START PIN scan_in\[$chain\]"
  puts $stream "  + ORDERED"
  foreach inst [dict get $chains $chain] {
    puts $stream "    [$inst getName] ( IN SI ) ( OUT QN )"
  }
  if { $scan_out_register } {
    puts $stream "    scan_out_register_$chain ( IN D ) ( OUT Q )"
  }
  puts $stream "  + STOP PIN scan_out\[$chain\] ;"
}
puts $stream "END SCANCHAINS"
puts $stream "END DESIGN"
close $stream
puts "scan stitch: chain order written to $scan_def_file"

# Keep a copy for the placed database, because the clock tree stage re-stitches the chains
set place_def_file [file join $::env(RESULTS_DIR) 3_place_scan_chains.def]
file copy -force $scan_def_file $place_def_file
puts "scan stitch: placement order kept in $place_def_file"
