# Clock tree insertion and skew

set insertion_limit 350.0
set skew_limit 80.0
set macro_count 7

set corner [string toupper $::env(CLOCK_CORNER)]
if { $corner ni {SS TT FF} } {
  error "clock report: CLOCK_CORNER must be SS, TT or FF, not $corner"
}
set design $::env(CLOCK_DESIGN)
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set library_folder $platform/lib/NLDM
puts "clock report: $design at $corner"

# Read the corner's cells and the SRAM views
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $library_folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty $library_folder/fakeram7_256x256.lib
read_liberty $library_folder/fakeram_256x128.lib

# Read the layout
if { [file extension $design] == ".odb" } {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x256.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $design
}

# Read the functional constraints
# scan_en is held low here, so the shift paths do not make every register a
# port register.
if { [info exists ::env(CLOCK_SDC)] } {
  set sdc_file $::env(CLOCK_SDC)
} elseif { [info exists ::env(CONSTRAINTS_DIR)] } {
  set sdc_file $::env(CONSTRAINTS_DIR)/func.sdc
} else {
  set sdc_file $project/constraints/func.sdc
}
read_sdc $sdc_file
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# Estimate the wires
# Clock wires are priced as M5, as the tree builder priced them.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if { [info exists ::env(CLOCK_SPEF)] } {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Collect the sinks
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set registers {}
set macros {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}
if { [llength $macros] != $macro_count } {
  error "clock report: [llength $macros] macros, not $macro_count"
}

# Refuse a clock gate on a macro's clock path
# A macro behind a gate is clocked only while the gate is open.
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set path {}
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      error "clock report: clock gate [$driver getName] lies on the clock path of [$inst getName]"
    }
    set input [$driver findITerm A]
    if { $input == "NULL" } {
      error "clock report: [$driver getName] ($master) on the clock path of [$inst getName] is no buffer"
    }
    set net [$input getNet]
  }
}
puts "clock report: no clock gate on a macro's clock path"
puts "clock report: [llength $registers] register and [llength $macros] macro clock pins"

# Search the arrivals
report_worst_slack -max

# Take each sink's latency from the clk port
# The midpoint of the early and late arrivals takes the derates of the SDC out
# again, to within the difference of their slews.
proc rise_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set total 0.0
  foreach min_max {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if { $path == "NULL" } {
      return ""
    }
    set total [expr {$total + [$path arrival]}]
  }
  return [expr {$total / 2 * 1e12}]
}
set source_arrival [rise_arrival [sta::get_port_pin [lindex [get_ports clk] 0]]]
if { $source_arrival == "" } {
  error "clock report: no arrival at the clk port"
}
set latency {}
set missing {}
foreach pin [concat $registers $macros] {
  set arrival [rise_arrival $pin]
  if { $arrival == "" || [llength [get_property $pin clocks]] == 0 } {
    lappend missing [get_full_name $pin]
  } else {
    dict set latency [get_full_name $pin] [expr {$arrival - $source_arrival}]
  }
}
if { [llength $missing] > 0 } {
  puts "clock report: sinks without a clock: [llength $missing], such as [lrange $missing 0 4]"
}

# Find the registers on port paths
# The cones are traced through every cell but the registers. Test pins (SE,
# SI) and clock pins start no port path in functional mode.
set register_cells {}
foreach pin $registers {
  set name [get_full_name $pin]
  regexp {^(.*)/([^/]+)$} $name -> cell_name pin_name
  dict set register_cells $cell_name [list $name $pin_name]
}
set block [ord::get_db_block]
set port_pins {}
set visited {}
set pending {}
foreach port [$block getBTerms] {
  if { [$port getIoType] == "INPUT" && [$port getName] != "clk" && [$port getNet] != "NULL" } {
    lappend pending [$port getNet]
  }
}
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set cell_name [string map {\\ {}} [$inst getName]]
    if { [dict exists $register_cells $cell_name] } {
      lassign [dict get $register_cells $cell_name] clock_pin clock_name
      if { [[$iterm getMTerm] getName] ni [list SE SI $clock_name] } {
        dict set port_pins $clock_pin 1
      }
    } elseif { ![dict exists $visited $cell_name] } {
      dict set visited $cell_name 1
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set visited {}
foreach port [$block getBTerms] {
  if { [$port getIoType] == "OUTPUT" && [$port getNet] != "NULL" } {
    lappend pending [$port getNet]
  }
}
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set cell_name [string map {\\ {}} [$inst getName]]
    if { [dict exists $register_cells $cell_name] } {
      dict set port_pins [lindex [dict get $register_cells $cell_name] 0] 1
    } elseif { ![dict exists $visited $cell_name] } {
      dict set visited $cell_name 1
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend pending [$input getNet]
        }
      }
    }
  }
}

# Sum up
proc spread { values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $high $mean]
}
set register_values {}
set macro_values {}
set port_values {}
dict for {pin value} $latency {
  if { [dict exists $port_pins $pin] } {
    lappend port_values $value
  }
}
foreach pin $registers {
  if { [dict exists $latency [get_full_name $pin]] } {
    lappend register_values [dict get $latency [get_full_name $pin]]
  }
}
foreach pin $macros {
  if { [dict exists $latency [get_full_name $pin]] } {
    lappend macro_values [dict get $latency [get_full_name $pin]]
  }
}
if { [llength $register_values] == 0 } {
  error "clock report: no register is clocked"
}
lassign [spread [dict values $latency]] low high
lassign [spread $register_values] register_low register_high register_mean
set insertion $high
set skew [expr {$high - $low}]
puts [format "clock report: registers %.1f to %.1f ps, mean %.1f ps" $register_low $register_high $register_mean]
if { [llength $macro_values] > 0 } {
  lassign [spread $macro_values] macro_low macro_high
  puts [format "clock report: macros %.1f to %.1f ps" $macro_low $macro_high]
}
if { [llength $port_values] > 0 } {
  lassign [spread $port_values] port_low port_high
  set port_offset [expr {max($port_high - $register_mean, $register_mean - $port_low)}]
  puts [format "clock report: %d port registers %.1f to %.1f ps, at most %.1f ps from the mean" \
    [llength $port_values] $port_low $port_high $port_offset]
}
puts [format "clock report: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  $insertion $insertion_limit $skew $skew_limit]

# Measure each SRAM's clock against the registers that launch into it
# The SRAMs are clocked ahead of those registers by design, 35 ps at FF.
foreach pin $macros {
  set macro [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [file dirname [get_full_name $pin]]]]
  set launch_values {}
  set visited {}
  set pending {}
  foreach iterm [$macro getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getName] != "clk" } {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  while { [llength $pending] > 0 } {
    set pending [lassign $pending entry]
    lassign $entry net depth
    if { [dict exists $visited [$net getName]] || $depth > 8 } {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell_name [string map {\\ {}} [$inst getName]]
      if { [dict exists $register_cells $cell_name] } {
        set clock_pin [lindex [dict get $register_cells $cell_name] 0]
        if { [dict exists $latency $clock_pin] } {
          lappend launch_values [dict get $latency $clock_pin]
        }
      } elseif { ![[$inst getMaster] isBlock] } {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            lappend pending [list [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  if { [llength $launch_values] == 0 || ![dict exists $latency [get_full_name $pin]] } {
    puts "clock report: [get_full_name $pin] has no timed launching register"
    lappend macro_faults [get_full_name $pin]
    continue
  }
  set launch_mean [expr {[tcl::mathop::+ {*}$launch_values] / [llength $launch_values]}]
  puts [format "clock report: %s %.1f ps, %.1f ps ahead of its %d launching registers" \
    [get_full_name $pin] [dict get $latency [get_full_name $pin]] \
    [expr {$launch_mean - [dict get $latency [get_full_name $pin]]}] [llength $launch_values]]
}

# List the earliest and latest sinks
set ranked [lsort -real -stride 2 -index 1 $latency]
set listed $ranked
if { [llength $ranked] > 20 } {
  set listed [concat [lrange $ranked 0 9] [lrange $ranked end-9 end]]
}
foreach {pin value} $listed {
  puts [format "clock report:   %7.1f ps  %s" $value $pin]
}
if { [info exists ::env(CLOCK_REPORT)] } {
  set stream [open $::env(CLOCK_REPORT) w]
  puts $stream "sink\tlatency_ps\tport_register"
  foreach {pin value} $ranked {
    puts $stream [format "%s\t%.2f\t%d" $pin $value [dict exists $port_pins $pin]]
  }
  close $stream
  puts "clock report: sink latencies written to $::env(CLOCK_REPORT)"
}

# Judge against the limits
set failures {}
if { [info exists macro_faults] } {
  lappend failures "macros without a timed launching register"
}
if { [llength $missing] > 0 } {
  lappend failures "sinks without a clock"
}
if { $insertion > $insertion_limit } {
  lappend failures "insertion over $insertion_limit ps"
}
if { $skew > $skew_limit } {
  lappend failures "skew over $skew_limit ps"
}
if { [llength $failures] > 0 } {
  puts "clock report: FAIL at $corner: [join $failures {, }]"
  exit 1
}
puts "clock report: PASS at $corner"
