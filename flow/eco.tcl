# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source_env_var_if_exists FASTROUTE_TCL
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# List the pins of every signal net, with each pin's cell, master and place
proc eco_net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Extract the wires into a SPEF and read it at both corners
# With ECO_SIGNOFF_EXTRACTION = 1 the wires are extracted as sign-off extracts
# them, by flow/extract.tcl in OpenROAD on a DEF of the database, because the
# router's own extraction reads the wires' capacitance higher than sign-off's.
set ::signoff_extraction [expr {[info exists ::env(ECO_SIGNOFF_EXTRACTION)] && $::env(ECO_SIGNOFF_EXTRACTION)}]
proc eco_extract { stem } {
  set spef $::env(RESULTS_DIR)/$stem.spef
  if { $::signoff_extraction } {
    set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/${stem}_wires.def
    set ::env(EXTRACT_SPEF) $spef
    write_def $::env(EXTRACT_DEF)
    exec openroad -no_splash -threads $::env(NUM_CORES) -exit $::env(PROJECT_ROOT)/flow/extract.tcl \
      >& $::env(LOG_DIR)/${stem}_extract.log
    puts "eco: parasitics of $::env(EXTRACT_DEF) extracted as sign-off extracts them"
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  }
}

# Read the parasitics of each corner, extracted as sign-off extracts them where given
define_process_corner -ext_model_index 0 X
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if { $spef_dir ne "" } {
  foreach corner {SS FF} {
    if { ![file exists $spef_dir/$corner.spef] } {
      error "eco: no $corner parasitics in $spef_dir"
    }
  }
  puts "eco: parasitics from $spef_dir"
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef

  # Start the inputs at their sign-off budget, since these are sign-off's parasitics
  set router_input_loss $::env(HOLD_INPUT_EXTRACTION_LOSS)
  set ::env(HOLD_INPUT_EXTRACTION_LOSS) 0
} else {
  puts "eco: parasitics extracted from the routed wires"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/7_eco_before.spef
  read_spef $::env(RESULTS_DIR)/7_eco_before.spef
}

# Time the ports against the routed tree, with the flow's cell bars
source $::env(PROJECT_ROOT)/flow/hold_repair.tcl
read_port_budgets $::env(REPAIR_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Report what is left to repair
write_hold_endpoints route
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
set before [eco_net_pins $block]

# Take out the delay cells that the extracted wires show unneeded
remove_fillers
global_route -start_incremental
source $::env(PROJECT_ROOT)/flow/hold_trim.tcl

# Repair on the extracted wires, setup only where it fails, so that cells on met paths keep their size
# Hold is repaired only where the trim left a miss, and the ends that meet keep what they have.
repair_design
if { [sta::worst_slack -max] < 0 } {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
repair_hold_with_delay_cells $::env(HOLD_MARGIN_ECO) $::env(HOLD_MARGIN_INPUTS_ECO) $::env(REPAIR_SDC_FILE) $::hold_repair_missed_only
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Destroy the wires of every net whose pins were added, removed, resized or moved
set after [eco_net_pins $block]
set touched 0
dict for {name entries} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $entries } {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets to route again"

# Route the touched nets, then fill the rows again
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Start the inputs early again where the recovery and the report extract with the router
if { [info exists router_input_loss] && !$::signoff_extraction } {
  set ::env(HOLD_INPUT_EXTRACTION_LOSS) $router_input_loss
  apply_port_budgets $::env(REPAIR_SDC_FILE)
}
source $::env(PROJECT_ROOT)/flow/vt_recover.tcl

# Write the database, the DEF and the netlist
write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog $::env(RESULTS_DIR)/7_eco.v -remove_cells [find_physical_only_masters]
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_eco.sdc

# Report the result on freshly extracted wires
eco_extract 7_eco
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
write_hold_endpoints eco
write_port_hold eco
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report hold at FF on the port paths, which must keep 6 ps beyond the uncertainty
puts "eco: port paths at FF"
report_checks -path_delay min -corner fast -from [all_inputs -no_clocks] -format end -group_path_count 3
report_checks -path_delay min -corner fast -to [all_outputs] -format end -group_path_count 3
