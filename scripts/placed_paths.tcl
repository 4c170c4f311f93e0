# Worst setup paths of a placed or routed layout at SS, with what each is made of
#
# Reads the slow corner's cells, the layout and one mode's constraints, estimates
# the wires from the placement (or reads PATHS_SPEF), and writes one row a path:
# slack, start and end, the unit of each, the cells on the data path, the share of
# the data path's delay that is wire, and the SLVT cells among them. With
# PATHS_PAIRS, a table whose first two columns are start and end, it times those
# pairs instead of the worst endpoints, so that another layout's same paths can
# be read.
#
# Environment: PATHS_LIBS, PATHS_DB, PATHS_SDC, PATHS_RC (the platform's wire
# settings), PATHS_OUT, and optional PATHS_SPEF, PATHS_COUNT (200), PATHS_PAIRS.

proc fail { message } {
  puts "placed paths: FAIL $message"
  exit 1
}

foreach name {PATHS_LIBS PATHS_DB PATHS_SDC PATHS_OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 200}]
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_db $::env(PATHS_DB)
set routed [expr {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) != ""}]
if { $routed } {
  set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)
if { $routed } {
  read_spef $::env(PATHS_SPEF)
  set_propagated_clock [all_clocks]
  set wires "extracted"
} else {
  if { ![info exists ::env(PATHS_RC)] || ![file isfile $::env(PATHS_RC)] } {
    fail "PATHS_RC names no file of wire settings"
  }
  source $::env(PATHS_RC)
  estimate_parasitics -placement
  set wires "estimated from the placement"
}
puts "placed paths: $::env(PATHS_DB) with $::env(PATHS_SDC), wires $wires"

# The unit of a pin: the top instance, and the one below it where the top holds several
proc path_unit { name } {
  set parts [split [lindex [split $name /] 0] .]
  if { [llength $parts] < 2 } {
    return "top"
  }
  set unit [lindex $parts 0]
  set below [lindex $parts 1]
  if { [regexp {^(u_\w+|\w+_lane)} $below -> part] && [llength $parts] > 2 } {
    append unit . $part
  }
  return $unit
}

# One row of figures for a path
proc path_row { path_end } {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set points [get_property $path_end points]
  set cells 0
  set slvt 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  set first 1
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous != "" } {
      set step [expr {$arrival - $previous}]
      if { [get_property $pin direction] == "output" } {
        if { $first } {
          set first 0
        } else {
          incr cells
          set master [get_property [get_cells -of_objects $pin] ref_name]
          if { [string match *_SL $master] } {
            incr slvt
          }
        }
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  set total [expr {$cell_delay + $wire_delay}]
  set share [expr {$total > 0 ? 100.0 * $wire_delay / $total : 0.0}]
  return [format "%s\t%s\t%.1f\t%s\t%s\t%d\t%d\t%.1f\t%.1f" $start $end $slack [path_unit $start] [path_unit $end] \
    $cells $slvt $total $share]
}

set stream [open $::env(PATHS_OUT) w]
puts $stream "startpoint\tendpoint\tslack_ps\tstart_unit\tend_unit\tcells\tslvt_cells\tdata_ps\twire_pct"
set rows 0
if { [info exists ::env(PATHS_PAIRS)] && $::env(PATHS_PAIRS) != "" } {
  set pairs [open $::env(PATHS_PAIRS)]
  gets $pairs
  while { [gets $pairs line] >= 0 } {
    lassign [split $line "\t"] start end
    set from [get_pins -quiet $start]
    if { [llength $from] == 0 } {
      set from [get_ports -quiet $start]
    }
    set to [get_pins -quiet $end]
    if { [llength $to] == 0 } {
      set to [get_ports -quiet $end]
    }
    if { [llength $from] != 1 || [llength $to] != 1 } {
      puts $stream "$start\t$end\tmissing\t-\t-\t-\t-\t-\t-"
      continue
    }
    if { [llength [get_ports -quiet $start]] == 1 } {
      set path_end [lindex [find_timing_paths -path_delay max -from $from -to $to] 0]
    } else {
      set path_end [lindex [find_timing_paths -path_delay max -through $from -to $to] 0]
    }
    if { $path_end == "" } {
      puts $stream "$start\t$end\tunconstrained\t-\t-\t-\t-\t-\t-"
      continue
    }
    puts $stream [path_row $path_end]
    incr rows
  }
  close $pairs
} else {
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
    puts $stream [path_row $path_end]
    incr rows
  }
}
close $stream
puts "placed paths: $rows paths written to $::env(PATHS_OUT)"
puts [format "placed paths: worst setup slack %.1f ps" [sta::worst_slack -max]]
