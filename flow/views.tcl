# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
if { $corner ni {SS TT FF} } {
  error "views: VIEW_CORNER must be SS, TT or FF, not $corner"
}
set platform $::env(PLATFORM_DIR)
set out $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
file mkdir $out
puts "views: $::env(VIEW_DB) at $corner into $out"

# Read this corner's cells and the SRAM views
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(VIEW_DB)

# Read the mode's constraints against the built tree, without the clock driver
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set ::env(SDC_TIMING_VIEW) 1
set ::clock_tree_built 1
# A grade with constraints of its own names their folder in CONSTRAINTS_DIR.
read_sdc [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "$::env(PROJECT_ROOT)/constraints"}]/$mode.sdc
set_propagated_clock [all_clocks]
if { $corner eq "SS" } {
  write_sdc -no_timestamp $out/${name}_$mode.sdc
  puts "views: $mode constraints written"
}

# Time with the parasitics that sign-off extracts from the final layout
# The router's own extraction reads the clock nets lighter, which would move the
# models' clock latency away from sign-off's.
if { ![file exists $::env(VIEW_SPEF)] } {
  error "views: no parasitics $::env(VIEW_SPEF)"
}
if { $mode eq "func" && $corner eq "SS" } {
  file copy -force $::env(VIEW_SPEF) $out/$name.spef
}
read_spef $::env(VIEW_SPEF)

# Record the early and late clock arrival of the register that the port budgets count from
set outside [at_mean_arrival clk]
set reference [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]
set vertex [lindex [$reference vertices] 0]
set early [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival] * 1e12}]
set late [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e12}]
set table [open $::env(VIEW_REFERENCE) w]
puts $table "corner\tregister\tearly_ps\tlate_ps"
puts $table [format "%s\t%s\t%.2f\t%.2f" $corner [get_full_name $reference] $early $late]
close $table
puts [format "views: port budgets count from %s, clocked %.2f to %.2f ps at %s" [get_full_name $reference] $early $late $corner]

# Write the timing model with the port clock latencies, and no source latency
# Delay arcs come out without the derates and check arcs with them. A top that
# derates cell delays, as the harness does, counts the 5 % once.
set_clock_latency -source 0 [all_clocks]
set library [expr {$mode eq "func" ? "${name}_$corner" : "${name}_${mode}_$corner"}]
write_timing_model -library_name $library $out/$library.lib
puts "views: $mode model $library written"

# Write the corner-free views once, from the slow corner
if { $mode eq "func" && $corner eq "SS" } {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(FILLER|DECAP|TAPCELL)} $master] && $master ni $physical } {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $out/$name.v

  # Write the abstract with a hook of the router's where one is given, else with exact shapes
  if { [info exists ::env(VIEW_ABSTRACT_HOOK)] } {
    set abstract_lef $out/$name.lef
    source $::env(VIEW_ABSTRACT_HOOK)
  } else {
    write_abstract_lef -bloat_factor 0 $out/$name.lef
  }

  # Write the database's DEF for the manifest's comparison with the judged layout
  write_def $::env(VIEW_DATABASE_DEF)

  # List every signal pin with its edge, layer and offset along the edge
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set table [open $out/${name}_pins.tsv w]
  puts $table "pin\tdirection\tedge\tlayer\toffset_um\tx_um\ty_um"
  foreach bterm [lsort -dictionary -index 0 [lmap term [$block getBTerms] {list [$term getName] $term}]] {
    set term [lindex $bterm 1]
    if { [$term getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [lindex [$term getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if { [$box xMin] <= [$die xMin] } {
      set edge west
      set offset $y
    } elseif { [$box xMax] >= [$die xMax] } {
      set edge east
      set offset $y
    } elseif { [$box yMin] <= [$die yMin] } {
      set edge south
      set offset $x
    } else {
      set edge north
      set offset $x
    }
    puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f" [$term getName] [string tolower [$term getIoType]] \
      $edge [[$box getTechLayer] getName] $offset $x $y]
  }
  close $table
}
puts "views: $corner written"
