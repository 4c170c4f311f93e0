# Hold buffer ends

# Read the database
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
puts "hold buffers: read $::env(HOLD_DB)"

# Follow each hold buffer forward through other hold buffers to the pins it serves
set counts [dict create scan_input 0 other 0 mixed 0]
set total 0
foreach inst [$block getInsts] {
  if { ![regexp {^hold[0-9]+$} [$inst getName]] } {
    continue
  }
  incr total
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" } {
    error "hold buffers: [$inst getName] drives nothing"
  }
  set nets [list $output]
  set scan_inputs 0
  set others 0
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    incr others [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [regexp {^hold[0-9]+$} [$load getName]] } {
        lappend nets [[$load findITerm Y] getNet]
      } elseif { [regexp {^SDFH} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] == "SI" } {
        incr scan_inputs
      } else {
        incr others
      }
    }
  }

  # Sort it by the pins at the end of its path
  if { $scan_inputs > 0 && $others == 0 } {
    dict incr counts scan_input
  } elseif { $scan_inputs > 0 } {
    dict incr counts mixed
  } else {
    dict incr counts other
  }
}
puts "hold buffers: $total in all, [dict get $counts scan_input] ending at SI pins alone,\
  [dict get $counts mixed] at SI and other pins, [dict get $counts other] at other pins"
