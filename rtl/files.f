rtl/kumquat_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x256.sv
rtl/sram_256x128.sv
rtl/reset_stages.sv
rtl/chain_repeater.sv
rtl/config_registers.sv
rtl/fill_control.sv
rtl/panel_transform.sv
rtl/drain_sequencer.sv
rtl/beam_buffer.sv
rtl/correlation_lane.sv
rtl/correlation_average.sv
rtl/codebook_search.sv
rtl/correlation_array.sv
rtl/result_merger.sv
rtl/kumquat_bsel.sv
