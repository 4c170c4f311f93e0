# Parasitics of a routed DEF

set platform $::env(PLATFORM_DIR)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the platform's via resistance
# The technology LEF has none, and sign-off extracts with these values.
set rc [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $rc] \n] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kiloohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kiloohms * 1000.0}]
    incr cuts
  }
}
close $rc
if { $cuts == 0 } {
  error "extract: no via resistance in $platform/setRC.tcl"
}

# Extract once, since one set of rules serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $cuts cut layers, parasitics of $::env(EXTRACT_DEF) in $::env(EXTRACT_SPEF)"
