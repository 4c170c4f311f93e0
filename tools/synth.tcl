# Synthesis script

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# Read the slow corner, LVT ahead of SLVT, RVT buffers for the port drivers, macros last
foreach name {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
              SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz
              AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz
              SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$name
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro $::env(MACRO_NAMES) {
    read_liberty $lib_dir/$macro.lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACRO_NAMES) {
    read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}

# Bar the flow's cells, the flop without a scan twin and the RVT port drivers
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R]

# Keep every register of the source, each with its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the sources in file-list order
set sources {}
set list [open $::env(RTL_FILE_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
    }
}
close $list
read_rtl -top $top {*}$sources
link_design $top

# Hold the clock gates of the source, enabled or not
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "Clock gates held: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Widen the setup uncertainty, because the estimate sees neither the scan flops nor placement
set_clock_uncertainty -setup $::env(SYNTH_SETUP_UNCERTAINTY) [get_clocks clk]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat $out/$top.v
