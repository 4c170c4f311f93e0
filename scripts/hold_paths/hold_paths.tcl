# Hold paths of the census classes

set corner [expr {[info exists ::env(HOLD_PATHS_CORNER)] ? $::env(HOLD_PATHS_CORNER) : "FF"}]
set mode $::env(HOLD_PATHS_MODE)
set design $::env(HOLD_PATHS_DB)
set spef $::env(HOLD_PATHS_SPEF)
set census $::env(HOLD_PATHS_CENSUS)/endpoints.tsv
set out $::env(HOLD_PATHS_OUT)
set count [expr {[info exists ::env(HOLD_PATHS_COUNT)] ? $::env(HOLD_PATHS_COUNT) : 20}]
set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set library_folder $platform/lib/NLDM

proc fail { message } {
  puts "hold paths: FAIL $message"
  exit 1
}

if { $mode ni {func shift} } {
  fail "HOLD_PATHS_MODE must be func or shift, not $mode"
}
if { $corner ni {SS TT FF} } {
  fail "HOLD_PATHS_CORNER must be SS, TT or FF, not $corner"
}
foreach file [list $design $spef $census] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    fail "cannot read $file"
  }
}
file mkdir $out
puts "hold paths: $design in $mode at $corner"

# Read the corner's cells, the RVT port drivers and the SRAM views
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries [lindex [lsort [glob -nocomplain $library_folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
lappend libraries [lindex [lsort [glob -nocomplain $library_folder/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]] 0]
lappend libraries $library_folder/fakeram7_256x256.lib $library_folder/fakeram_256x128.lib
foreach library $libraries {
  if { $library == "" || ![file isfile $library] } {
    fail "missing library at $corner: $library"
  }
  read_liberty $library
}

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

# Read the extracted wires and the mode's constraints on the built tree
read_spef $spef
set ::clock_tree_built 1
# A grade with constraints of its own names their folder in CONSTRAINTS_DIR.
read_sdc [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "$project/constraints"}]/$mode.sdc
set_propagated_clock [all_clocks]

# Time shared-net inputs as sign-off does, where the router's hook is given
if { [info exists ::env(ROUTER_TIMING_HOOK)] } {
  source $::env(ROUTER_TIMING_HOOK)
}

report_worst_slack -min -digits 4

# Collect each class's endpoints from the census
# The scan input class and the scan outputs are timed in shift, every other
# class in func, where scan_en is held low and the scan outputs are constant.
set endpoints {}
set buffers {}
set stream [open $census]
gets $stream header
if { $header != "buffer\tinstance\tpin\tendpoint_class\tbuffer_class" } {
  fail "$census does not start with the census header"
}
while { [gets $stream line] >= 0 } {
  lassign [split $line \t] buffer instance pin endpoint_class buffer_class
  if { $buffer_class == "" } {
    fail "unparsed census line: $line"
  }
  set shifted [expr {$buffer_class == "scan input" || ($instance == "PIN" && [string match scan_out* $pin])}]
  if { ($mode == "shift") != $shifted } {
    continue
  }
  if { [string match "other*" $buffer_class] } {
    dict set buffers $buffer_class $buffer 1
  } elseif { $endpoint_class == $buffer_class } {
    dict set endpoints $buffer_class "$instance/$pin" [list $instance $pin]
  }
}
close $stream
if { [dict size $endpoints] + [dict size $buffers] == 0 } {
  fail "the census lists no class for $mode"
}

# Count the hold buffers and their delay on a path
proc path_figures { path_end } {
  set holds 0
  set hold_delay 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if { [regexp {^(hold\d+)/(\S+)$} $name -> instance] && $previous != "" && [lindex $previous 0] == $instance } {
      incr holds
      set hold_delay [expr {$hold_delay + $arrival - [lindex $previous 1]}]
    }
    set previous [list [lindex [split $name /] 0] $arrival]
  }
  return [list $holds $hold_delay]
}

# Name the clock leaf of a register or SRAM, the driver of its clock net
proc clock_leaf { pin_name } {
  if { ![string match */* $pin_name] } {
    return port
  }
  set instance [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  foreach clock_name {CLK clk} {
    set pin [get_pins -quiet $instance/$clock_name]
    if { [llength $pin] == 1 } {
      set net [get_nets -quiet -of_objects $pin]
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if { [llength $drivers] == 1 } {
        return [get_full_name [get_cells -of_objects $drivers]]
      }
    }
  }
  return none
}

# Find the worst hold path of every endpoint
# A path is read at once, because the next search frees it.
proc path_row { name through path_end } {
  lassign [path_figures $path_end] holds hold_delay
  set start [get_full_name [get_property $path_end startpoint]]
  return [list $name $through $holds [get_property $path_end slack] $start $hold_delay \
    [clock_leaf $start] [clock_leaf $name]]
}

set candidates [open $out/candidates_$mode.tsv w]
puts $candidates "class\tendpoint\tstartpoint\tthrough\tholds\thold_delay_ps\tslack_ps\tlaunch_leaf\tcapture_leaf"
set ranked {}
set unconstrained {}
set held {}
foreach class [lsort -unique [concat [dict keys $endpoints] [dict keys $buffers]]] {
  set rows {}
  set seen {}
  if { [dict exists $endpoints $class] } {
    dict for {name parts} [dict get $endpoints $class] {
      lassign $parts instance pin
      if { $instance == "PIN" } {
        set target [get_ports -quiet $pin]
        set name $pin
      } else {
        set target [get_pins -quiet $name]
      }
      if { [llength $target] != 1 } {
        fail "no pin $name in the layout"
      }
      set path_end [lindex [find_timing_paths -path_delay min -to $target] 0]
      if { $path_end == "" && $pin == "SE" } {
        lappend held $name
        continue
      }
      if { $path_end == "" } {
        lappend unconstrained $name
        continue
      }
      lappend rows [path_row $name "" $path_end]
    }
  } else {
    foreach buffer [dict keys [dict get $buffers $class]] {
      set output [get_pins -quiet $buffer/Y]
      if { [llength $output] != 1 } {
        fail "no output pin on $buffer"
      }
      set path_end [lindex [find_timing_paths -path_delay min -through $output] 0]
      if { $path_end == "" && [string match "*flop SE" $class] } {
        lappend held $buffer/Y
        continue
      }
      if { $path_end == "" } {
        lappend unconstrained $buffer/Y
        continue
      }
      set name [get_full_name [get_property $path_end endpoint]]
      if { ![dict exists $seen $name] } {
        dict set seen $name 1
        lappend rows [path_row $name $buffer/Y $path_end]
      }
    }
  }
  foreach row $rows {
    lassign $row name through holds slack start hold_delay launch_leaf capture_leaf
    puts $candidates [format "%s\t%s\t%s\t%s\t%d\t%.4f\t%.4f\t%s\t%s" $class $name $start $through $holds \
      $hold_delay $slack $launch_leaf $capture_leaf]
  }
  set rows [lsort -real -index 3 $rows]
  set rows [lsort -integer -decreasing -index 2 $rows]
  dict set ranked $class [lrange $rows 0 [expr {$count - 1}]]
  puts "hold paths: $class, [llength $rows] endpoints, the most hold buffers on one path [lindex $rows 0 2]"
}
close $candidates
# Count the buffers ahead of SE pins apart
# Both modes hold scan_en by case analysis, so no hold path reaches SE there.
# The flow leaves scan_en free and repairs its hold, which these buffers serve.
if { [llength $held] > 0 } {
  puts "hold paths: [llength $held] buffers and endpoints at SE pins are not timed in $mode, where scan_en is held constant"
}
if { [llength $unconstrained] > 0 } {
  fail "[llength $unconstrained] endpoints have no hold path, such as [lrange $unconstrained 0 2]"
}

# Write the clock latency of every register and SRAM, midway between early and late
set stream [open $out/latency_$mode.tsv w]
puts $stream "pin\tearly_ps\tlate_ps\tmiddle_ps"
foreach pin [all_registers -edge_triggered -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if { $path != "NULL" } {
      lappend times [expr {[$path arrival] * 1e12}]
    }
  }
  if { [llength $times] == 2 } {
    lassign $times early late
    puts $stream [format "%s\t%.4f\t%.4f\t%.4f" [get_full_name $pin] $early $late [expr {($early + $late) / 2}]]
  }
}
close $stream

# Report the chosen paths with their clock paths
set chosen [open $out/chosen_$mode.tsv w]
puts $chosen "class\tindex\tendpoint\tthrough\tholds\tslack_ps\treport"
dict for {class rows} $ranked {
  set file_name [string map {" " _ ":" "" "/" _} $class]_$mode.rpt
  file delete $out/$file_name
  set index 0
  foreach row $rows {
    lassign $row name through holds slack
    incr index
    set target [expr {[llength [get_ports -quiet $name]] == 1 ? [get_ports $name] : [get_pins $name]}]
    if { $through == "" } {
      report_checks -path_delay min -to $target -format full_clock_expanded \
        -fields {input_pins slew cap fanout} -digits 4 >> $out/$file_name
    } else {
      report_checks -path_delay min -through [get_pins $through] -to $target -format full_clock_expanded \
        -fields {input_pins slew cap fanout} -digits 4 >> $out/$file_name
    }
    puts $chosen [format "%s\t%d\t%s\t%s\t%d\t%.4f\t%s" $class $index $name $through $holds $slack $file_name]
  }
}
close $chosen
puts "hold paths: reports written to $out"
