# Scan chains along the clock tree

set block [ord::get_db_block]
set chain_count 16
set units [$block getDbUnitsPerMicron]

proc scan_restitch_center { object } {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_restitch_distance { first second } {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Return the SI pins and chain end pins that a net reaches through buffers and inverters
proc scan_restitch_reach { net ends } {
  set found {}
  set nets [list $net]
  set seen [dict create [$net getId] 1]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if { [regexp {^SDFH} $master_name] && $pin_name == "SI" } {
        lappend found $inst
      } elseif { [dict exists $ends [$inst getName]] && $pin_name == "A" } {
        lappend found $inst
      } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" && ![dict exists $seen [$output getId]] } {
          dict set seen [$output getId] 1
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Follow every chain from scan_in to its scan_out gate
proc scan_restitch_trace { block chain_count gates chain_ends } {
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set gate [dict get $gates $chain]
    set order {}
    set seen {}
    while { 1 } {
      set found [scan_restitch_reach $net $chain_ends]
      if { [llength $found] != 1 } {
        error "scan restitch: chain $chain reaches [llength $found] scan pins after [llength $order] flip-flops"
      }
      set inst [lindex $found 0]
      if { $inst == $gate } {
        break
      }
      if { [dict exists $chain_ends [$inst getName]] } {
        error "scan restitch: chain $chain ends at [$inst getName] instead of [$gate getName]"
      }
      if { [dict exists $seen [$inst getName]] } {
        error "scan restitch: chain $chain runs through [$inst getName] twice"
      }
      dict set seen [$inst getName] 1
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
      if { $net == "NULL" } {
        error "scan restitch: [$inst getName] on chain $chain has no QN net"
      }
    }
    dict set chains $chain $order
  }
  return $chains
}

# Return the flip-flops whose D a net reaches through buffers and inverters
proc scan_restitch_flops_behind { net } {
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
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return $flops
}

# Order points into a short open path from the first index to the last
# A nearest neighbour path is improved by reversing segments while that
# shortens it, with both ends held.
proc scan_restitch_path { points first last } {
  set count [llength $points]
  if { $count == 1 } {
    return [list $first]
  }
  set path [list $first]
  set left {}
  for {set index 0} {$index < $count} {incr index} {
    if { $index != $first && $index != $last } {
      lappend left $index
    }
  }
  set here [lindex $points $first]
  while { [llength $left] > 0 } {
    set best 0
    set best_distance -1
    for {set slot 0} {$slot < [llength $left]} {incr slot} {
      set distance [scan_restitch_distance $here [lindex $points [lindex $left $slot]]]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $slot
        set best_distance $distance
      }
    }
    set next [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend path $next
    set here [lindex $points $next]
  }
  lappend path $last

  set improved 1
  while { $improved } {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        set before [lindex $points [lindex $path [expr {$i - 1}]]]
        set start [lindex $points [lindex $path $i]]
        set end [lindex $points [lindex $path $j]]
        set after [lindex $points [lindex $path [expr {$j + 1}]]]
        set gain [expr {[scan_restitch_distance $before $start] + [scan_restitch_distance $end $after] \
                        - [scan_restitch_distance $before $end] - [scan_restitch_distance $start $after]}]
        if { $gain > 0 } {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# Count a chain's flip-flops, leaves, leaf changes and wire
# A change counts as later where the next leaf is clocked more than 1 ps later
# at the fast corner.
proc scan_restitch_figures { block chain order flop_leaf leaf_arrival tree_parent } {
  set previous [scan_restitch_center [$block findBTerm "scan_in\[$chain\]"]]
  set length 0
  set leaves {}
  set changes 0
  set siblings 0
  set later 0
  set last_leaf ""
  foreach inst $order {
    set here [scan_restitch_center $inst]
    incr length [scan_restitch_distance $previous $here]
    set previous $here
    set leaf [dict get $flop_leaf [$inst getName]]
    dict set leaves $leaf 1
    if { $last_leaf != "" && $leaf != $last_leaf } {
      incr changes
      if { [dict get $tree_parent $leaf] == [dict get $tree_parent $last_leaf] } {
        incr siblings
      }
      if { [dict get $leaf_arrival $leaf] > [dict get $leaf_arrival $last_leaf] + 1.0 } {
        incr later
      }
    }
    set last_leaf $leaf
  }
  incr length [scan_restitch_distance $previous [scan_restitch_center [$block findBTerm "scan_out\[$chain\]"]]]
  set pins [expr {[scan_restitch_distance [scan_restitch_center [$block findBTerm "scan_in\[$chain\]"]] [scan_restitch_center [lindex $order 0]]] \
                  + [scan_restitch_distance [scan_restitch_center [lindex $order end]] [scan_restitch_center [$block findBTerm "scan_out\[$chain\]"]]]}]
  return [list [llength $order] [dict size $leaves] $changes $siblings $later $length $pins]
}

# Cut a long two-pin net into stages with buffers along an L from the driver to the load
# The L turns at the corner given. A buffer that would land on a macro, its
# halo or a blockage is moved sideways past the nearer edge, so that placement
# finds it a row close by.
proc scan_restitch_repeat { block net load corner spacing master_name keepouts name } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set points [list [scan_restitch_center $driver] $corner [scan_restitch_center [$load getInst]]]
  set total [expr {[scan_restitch_distance [lindex $points 0] $corner] + [scan_restitch_distance $corner [lindex $points 2]]}]
  set count [expr {int($total / $spacing)}]
  if { $count == 0 } {
    return 0
  }
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  $load disconnect
  for {set index 1} {$index <= $count} {incr index} {

    # Find the point at this share of the way
    set way [expr {$total * $index / ($count + 1)}]
    lassign [lindex $points 0] x y
    lassign $corner corner_x corner_y
    set first_leg [scan_restitch_distance [lindex $points 0] $corner]
    if { $way <= $first_leg } {
      set step [expr {$way / double($first_leg)}]
      set x [expr {int($x + ($corner_x - $x) * $step)}]
      set y [expr {int($y + ($corner_y - $y) * $step)}]
    } else {
      lassign [lindex $points 2] end_x end_y
      set step [expr {($way - $first_leg) / double($total - $first_leg)}]
      set x [expr {int($corner_x + ($end_x - $corner_x) * $step)}]
      set y [expr {int($corner_y + ($end_y - $corner_y) * $step)}]
    }

    # Step off any macro or blockage
    foreach box $keepouts {
      lassign $box x_min y_min x_max y_max
      if { $x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max } {
        set x [expr {$x - $x_min < $x_max - $x ? $x_min - $width : $x_max + $width}]
      }
    }
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]

    # Insert the buffer
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    [$buffer findITerm Y] connect $net
  }
  $load connect $net
  return $count
}

# Registers in front of the scan_out port buffers, where SCAN_OUT_REGISTER is 1
set scan_out_register [expr {[info exists ::env(SCAN_OUT_REGISTER)] && $::env(SCAN_OUT_REGISTER)}]

# Find the scan_en gate in front of each scan_out, past the chain's register where there is one
set gates {}
set chain_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    error "scan restitch: scan_out\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set gate ""
  while { $gate == "" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      error "scan restitch: no gate drives scan_out\[$chain\]"
    }
    set master_name [[$driver getMaster] getName]
    if { [regexp {^AND2} $master_name] } {
      set gate $driver
    } elseif { [regexp {^(BUF|HB|INV)} $master_name] } {
      set net [[$driver findITerm A] getNet]
    } elseif { $scan_out_register && [$driver getName] == "scan_out_register_$chain" } {
      set net [[$driver findITerm D] getNet]
    } else {
      error "scan restitch: scan_out\[$chain\] is driven by [$driver getName] ($master_name)"
    }
  }
  dict set gates $chain $gate
  dict set chain_ends [$gate getName] $chain
}

# Trace the chains as placement stitched them
set old_chains [scan_restitch_trace $block $chain_count $gates $chain_ends]
set flops {}
dict for {chain order} $old_chains {
  lappend flops {*}$order
}
set scan_count 0
foreach inst [$block getInsts] {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
    incr scan_count
  }
}
if { $scan_count != [llength $flops] } {
  error "scan restitch: the chains hold [llength $flops] of $scan_count scan flip-flops"
}
puts "scan restitch: $scan_count flip-flops traced on $chain_count chains"

# Build the clock tree from clk down through buffers, inverters and clock gates
set clock_net [[$block findBTerm clk] getNet]
set tree_parent [dict create clk ""]
set tree_children [dict create clk {}]
set tree_level [dict create clk 0]
set nets [list [list $clock_net clk]]
while { [llength $nets] > 0 } {
  set nets [lassign $nets entry]
  lassign $entry net parent
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    if { !([regexp {^(BUF|HB|INV|CKINV)} $master_name] && $pin_name == "A") && !([regexp {^ICG} $master_name] && $pin_name == "CLK") } {
      continue
    }
    set name [$inst getName]
    dict set tree_parent $name $parent
    dict lappend tree_children $parent $name
    dict set tree_children $name {}
    dict set tree_level $name [expr {[dict get $tree_level $parent] + 1}]
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend nets [list [$output getNet] $name]
      }
    }
  }
}

# Time the tree as built, so that each leaf has its clock arrival
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Group the flip-flops by the leaf that drives their CLK pin
set leaf_flops {}
set leaf_arrival {}
set flop_leaf {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
  }
  if { $driver == "" || ![dict exists $tree_parent [[$driver getInst] getName]] } {
    error "scan restitch: the clock of [$inst getName] does not come from the tree"
  }
  set leaf [[$driver getInst] getName]
  if { ![dict exists $leaf_flops $leaf] } {
    dict set leaf_arrival $leaf [get_property [sta::db_to_sta_pin $driver] arrival_min_rise]
  }
  dict lappend leaf_flops $leaf $inst
  dict set flop_leaf [$inst getName] $leaf
}

# Place each leaf at the middle of its flip-flops and list the leaves under each node
set leaf_center {}
set subtree_leaves {}
dict for {leaf members} $leaf_flops {
  set x 0
  set y 0
  foreach inst $members {
    lassign [scan_restitch_center $inst] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  dict set leaf_center $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  set node $leaf
  while { $node != "" } {
    dict lappend subtree_leaves $node $leaf
    set node [dict get $tree_parent $node]
  }
}
set leaf_levels [lsort -integer [lmap leaf [dict keys $leaf_flops] {dict get $tree_level $leaf}]]
puts "scan restitch: [dict size $leaf_flops] clock leaves at levels [lindex $leaf_levels 0] to [lindex $leaf_levels end]\
  under [expr {[dict size $tree_parent] - 1}] tree cells"

# Walk the tree depth first from the scan pins
# Of the unvisited children, the next is the one whose nearest leaf costs least.
# A leaf clocked later than the current one costs extra wire in proportion to
# the difference at the fast corner, because the later capture clock eats into
# hold on that link.
set arrival_weight [expr {5.0 * $units}]
set in_x 0
set in_y 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_restitch_center [$block findBTerm "scan_in\[$chain\]"]] pin_x pin_y
  incr in_x $pin_x
  incr in_y $pin_y
}
set scan_in_center [list [expr {$in_x / $chain_count}] [expr {$in_y / $chain_count}]]
set position $scan_in_center
set arrival ""
set leaf_order {}
set stack [list [list clk [dict get $tree_children clk]]]
while { [llength $stack] > 0 } {
  lassign [lindex $stack end] node pending
  set candidates {}
  foreach child $pending {
    if { [dict exists $subtree_leaves $child] } {
      lappend candidates $child
    }
  }
  if { [llength $candidates] == 0 } {
    set stack [lrange $stack 0 end-1]
    continue
  }
  set best ""
  set best_cost ""
  foreach child $candidates {
    foreach leaf [dict get $subtree_leaves $child] {
      set cost [scan_restitch_distance $position [dict get $leaf_center $leaf]]
      if { $arrival != "" } {
        set cost [expr {$cost + $arrival_weight * max(0.0, [dict get $leaf_arrival $leaf] - $arrival)}]
      }
      if { $best_cost == "" || $cost < $best_cost } {
        set best $child
        set best_cost $cost
      }
    }
  }
  set rest [lsearch -all -inline -exact -not $candidates $best]
  lset stack end [list $node $rest]
  if { [dict exists $leaf_flops $best] } {
    lappend leaf_order $best
    set position [dict get $leaf_center $best]
    set arrival [dict get $leaf_arrival $best]
  }
  lappend stack [list $best [dict get $tree_children $best]]
}
if { [llength $leaf_order] != [dict size $leaf_flops] } {
  error "scan restitch: the walk reached [llength $leaf_order] of [dict size $leaf_flops] leaves"
}

# Visit each leaf's flip-flops in a short path
# It enters at the flip-flop nearest the previous exit and leaves from the one
# nearest the next leaf.
set walk {}
set exit_point $scan_in_center
for {set index 0} {$index < [llength $leaf_order]} {incr index} {
  set leaf [lindex $leaf_order $index]
  set members [dict get $leaf_flops $leaf]
  set points {}
  foreach inst $members {
    lappend points [scan_restitch_center $inst]
  }
  set first 0
  for {set slot 1} {$slot < [llength $points]} {incr slot} {
    if { [scan_restitch_distance $exit_point [lindex $points $slot]] < [scan_restitch_distance $exit_point [lindex $points $first]] } {
      set first $slot
    }
  }
  set last $first
  if { [llength $points] > 1 } {
    set last [expr {$first == 0 ? 1 : 0}]
    if { $index + 1 < [llength $leaf_order] } {
      set target [dict get $leaf_center [lindex $leaf_order [expr {$index + 1}]]]
      for {set slot 0} {$slot < [llength $points]} {incr slot} {
        if { $slot != $first && [scan_restitch_distance $target [lindex $points $slot]] < [scan_restitch_distance $target [lindex $points $last]] } {
          set last $slot
        }
      }
    }
  }
  foreach slot [scan_restitch_path $points $first $last] {
    lappend walk [lindex $members $slot]
  }
  set exit_point [lindex $points $last]
}

# Find the reset and strap registers, which must stay off the chain ends
# Sign-off takes them for synchroniser stages, and its crossing check fails a
# chain that ends on a synchroniser's first stage.
set protected {}
foreach port_name {rst_n inst_id[0] inst_id[1]} {
  set port [$block findBTerm $port_name]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    continue
  }
  foreach first_stage [scan_restitch_flops_behind [$port getNet]] {
    dict set protected [$first_stage getName] 1
    set output [[$first_stage findITerm QN] getNet]
    if { $output != "NULL" } {
      foreach second_stage [scan_restitch_flops_behind $output] {
        dict set protected [$second_stage getName] 1
      }
    }
  }
}
puts "scan restitch: [dict size $protected] reset and strap registers kept off the chain ends"

# Cut the walk into chains of equal length
set total [llength $walk]
set segments {}
for {set segment 0} {$segment < $chain_count} {incr segment} {
  set order [lrange $walk [expr {$segment * $total / $chain_count}] [expr {($segment + 1) * $total / $chain_count - 1}]]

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
  lappend segments $order
}

# Give each segment the scan pins nearest its ends
# Segments and pins are first matched in order of x, then pairs are swapped
# while that shortens the wire to the pins.
set pin_cost {}
for {set segment 0} {$segment < $chain_count} {incr segment} {
  set order [lindex $segments $segment]
  set start [scan_restitch_center [lindex $order 0]]
  set end [scan_restitch_center [lindex $order end]]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cost [expr {[scan_restitch_distance [scan_restitch_center [$block findBTerm "scan_in\[$chain\]"]] $start] \
                    + [scan_restitch_distance [scan_restitch_center [$block findBTerm "scan_out\[$chain\]"]] $end]}]
    dict set pin_cost $segment $chain $cost
  }
}
set segment_x {}
for {set segment 0} {$segment < $chain_count} {incr segment} {
  set order [lindex $segments $segment]
  lappend segment_x [list $segment [expr {[lindex [scan_restitch_center [lindex $order 0]] 0] + [lindex [scan_restitch_center [lindex $order end]] 0]}]]
}
set pin_x {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend pin_x [list $chain [expr {[lindex [scan_restitch_center [$block findBTerm "scan_in\[$chain\]"]] 0] \
                                    + [lindex [scan_restitch_center [$block findBTerm "scan_out\[$chain\]"]] 0]}]]
}
set assigned {}
foreach segment_entry [lsort -integer -index 1 $segment_x] chain_entry [lsort -integer -index 1 $pin_x] {
  dict set assigned [lindex $chain_entry 0] [lindex $segment_entry 0]
}
set improved 1
while { $improved } {
  set improved 0
  for {set first 0} {$first < $chain_count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $chain_count} {incr second} {
      set first_segment [dict get $assigned $first]
      set second_segment [dict get $assigned $second]
      set now [expr {[dict get $pin_cost $first_segment $first] + [dict get $pin_cost $second_segment $second]}]
      set swapped [expr {[dict get $pin_cost $second_segment $first] + [dict get $pin_cost $first_segment $second]}]
      if { $swapped < $now } {
        dict set assigned $first $second_segment
        dict set assigned $second $first_segment
        set improved 1
      }
    }
  }
}
set new_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set new_chains $chain [lindex $segments [dict get $assigned $chain]]
}

# Take every SI and chain end off its net
set touched {}
foreach inst $flops {
  set si [$inst findITerm SI]
  if { [$si getNet] != "NULL" } {
    lappend touched [$si getNet]
    $si disconnect
  }
}
dict for {chain gate} $gates {
  set input [$gate findITerm A]
  if { [$input getNet] != "NULL" } {
    lappend touched [$input getNet]
    $input disconnect
  }
}

# Remove the buffers and nets that the old links leave without loads
# A buffer fed from a port is kept, because it is the scan_in port buffer.
set removed 0
set queued {}
foreach net $touched {
  dict set queued [$net getId] 1
}
set touched [lsort -unique $touched]
while { [llength $touched] > 0 } {
  set touched [lassign $touched net]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 || $driver == "" } {
    continue
  }
  if { ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
    continue
  }
  set input [[$driver findITerm A] getNet]
  if { $input == "NULL" || [llength [$input getBTerms]] > 0 } {
    continue
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if { ![dict exists $queued [$input getId]] } {
    dict set queued [$input getId] 1
    lappend touched $input
  }
}
puts "scan restitch: $removed buffers and inverters removed from the old links"

# Link each SI to the QN before it, from the scan_in port buffer to the scan_out gate
dict for {chain order} $new_chains {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set source ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set source [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if { $source == "" || $source == "NULL" } {
    error "scan restitch: scan_in\[$chain\] has no port buffer"
  }
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
  }
  [[dict get $gates $chain] findITerm A] connect $source
}

# Collect the scan_en nets that buffers alone lead to from the port
set enable_nets {}
set nets [list [[$block findBTerm scan_en] getNet]]
while { [llength $nets] > 0 } {
  set nets [lassign $nets net]
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" && ![dict exists $enable_nets [$output getName]] } {
        lappend nets $output
      }
    }
  }
}

# Move each scan_out gate beside the last flip-flop of its chain
# The gate then drives the wire to the pin, so the flip-flop's functional
# loads do not see it. The gate takes scan_en from the flip-flop's own SE net
# where buffers alone lead there from the port.
dict for {chain order} $new_chains {
  set gate [dict get $gates $chain]
  set last [lindex $order end]
  set box [$last getBBox]
  set core [$block getCoreArea]
  set width [[$gate getMaster] getWidth]
  set x [expr {min([$box xMax], [$core xMax] - $width)}]
  $gate setLocation $x [$box yMin]
  $gate setPlacementStatus PLACED
  set enable [[$last findITerm SE] getNet]
  if { $enable != "NULL" && [dict exists $enable_nets [$enable getName]] } {
    [$gate findITerm B] disconnect
    [$gate findITerm B] connect $enable
  }
}

# Buffer the long wires between the scan pins and the chain ends
# Chains that lie far from the south edge would otherwise load their end
# flip-flop or port buffer with a few hundred microns of wire.
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if { $halo == "NULL" } {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spacing [expr {60 * $units}]
set repeaters 0
dict for {chain order} $new_chains {
  set first_si [[lindex $order 0] findITerm SI]
  set pin_y [lindex [scan_restitch_center [$block findBTerm "scan_in\[$chain\]"]] 1]
  set corner [list [lindex [scan_restitch_center [lindex $order 0]] 0] $pin_y]
  incr repeaters [scan_restitch_repeat $block [$first_si getNet] $first_si $corner $spacing BUFx4_ASAP7_75t_L \
    $keepouts scan_in_repeater_$chain]

  set gate [dict get $gates $chain]
  set gate_net [[$gate findITerm Y] getNet]
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    error "scan restitch: the scan_out gate of chain $chain drives [llength $loads] pins"
  }
  set pin_y [lindex [scan_restitch_center [$block findBTerm "scan_out\[$chain\]"]] 1]
  set corner [list [lindex [scan_restitch_center $gate] 0] $pin_y]
  incr repeaters [scan_restitch_repeat $block $gate_net [lindex $loads 0] $corner $spacing BUFx4_ASAP7_75t_L \
    $keepouts scan_out_repeater_$chain]
}
puts "scan restitch: $repeaters buffers on the wires between the scan pins and the chain ends"

# Connect the supply pins of the cells added since the floorplan
global_connect

# Check the new links against the chosen order
set traced [scan_restitch_trace $block $chain_count $gates $chain_ends]
dict for {chain order} $new_chains {
  if { [dict get $traced $chain] != $order } {
    error "scan restitch: chain $chain does not trace in the chosen order"
  }
}

# Report each chain before and after
foreach {label chains} [list before $old_chains after $new_chains] {
  set sums {0 0 0 0 0 0 0}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set figures [scan_restitch_figures $block $chain [dict get $chains $chain] $flop_leaf $leaf_arrival $tree_parent]
    lassign $figures count leaves changes siblings later length pins
    if { $label == "after" } {
      puts [format "scan restitch: chain %2d, %4d flip-flops, %3d leaves, %3d leaf changes, %3d to a sibling, %3d to a later leaf, %6.0f um" \
        $chain $count $leaves $changes $siblings $later [expr {$length / double($units)}]]
    }
    set sums [lmap sum $sums figure $figures {expr {$sum + $figure}}]
  }
  lassign $sums count leaves changes siblings later length pins
  puts [format "scan restitch: %s, %d flip-flops, %d leaf changes, %d to a sibling, %d to a later leaf, %.0f um of chain wire, %.0f um of it to the pins" \
    $label $count $changes $siblings $later [expr {$length / double($units)}] [expr {$pins / double($units)}]]
}

# Write the chains as the scan definition
set scan_def_file [file join $::env(RESULTS_DIR) scan_chains.def]
set stream [open $scan_def_file w]
puts $stream "VERSION 5.8 ;"
puts $stream "DESIGN [$block getName] ;"
puts $stream "SCANCHAINS $chain_count ;"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $stream "- chain$chain"
  puts $stream "  + START PIN scan_in\[$chain\]"
  puts $stream "  + ORDERED"
  foreach inst [dict get $new_chains $chain] {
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
puts "scan restitch: chain order written to $scan_def_file"
