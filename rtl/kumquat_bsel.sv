// Kumquat-BSEL beamspace selector

module kumquat_bsel
  import kumquat_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          inst_id,
  input  logic [CHAIN_W-1:0]  chain_in,
  output logic [CHAIN_W-1:0]  chain_out,
  input  logic [RESULT_W-1:0] result_in,
  output logic [RESULT_W-1:0] result_out,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  logic                reset;
  logic [1:0]          instance_id;
  logic [CHAIN_W-1:0]  chain_west;
  logic                beat_mine;
  logic                packet_kept;
  logic                data_kept;
  logic [3:0]          beat_shift;
  logic [2:0]          beat_k;
  logic                beat_restart;
  logic                open;
  logic                written;
  logic                close_accept;
  logic                discard;
  logic [7:0]          close_occasion;
  logic [2:0]          close_k;
  logic                close_restart;
  logic                snapshot_valid;
  logic [SUBBANDS-1:0] snapshot_complete;
  logic [SUBBANDS-1:0] snapshot_overrun;
  logic                waiting_valid;
  logic                drain_running;
  logic [3:0]          drained_subbands;
  logic                read_issue;
  logic [11:0]         read_index;
  logic                write_valid;
  logic [1:0]          write_panel;
  logic [7:0]          write_address;
  logic [255:0]        write_data;
  logic                sample_valid;
  logic [63:0]         samples;
  logic [3:0]          sample_subband;
  logic [3:0]          sample_beam;
  logic                sample_first;
  logic                sample_last;
  logic                sample_drain_start;
  logic [2:0]          context_k;
  logic                context_restart;
  logic [7:0]          context_occasion;
  logic [15:0]         context_complete;
  logic [15:0]         context_overrun;
  logic                report_valid;
  logic [63:0]         report;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Strap and reset
  always_ff @(posedge clk) begin
    instance_id <= inst_id;
  end

  reset_stages u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // Sounding chain
  chain_repeater u_chain (
    .clk        (clk),
    .chain_in   (chain_in),
    .chain_west (chain_west),
    .chain_out  (chain_out)
  );

  // The keep decision takes no reset term, because every register behind it resets with priority.
  assign beat_mine = chain_west[BIT_VALID] && (chain_west[INSTANCE_HI:INSTANCE_LO] == instance_id);
  assign packet_kept = beat_mine && chain_west[BIT_CONFIG];
  assign data_kept = beat_mine && !chain_west[BIT_CONFIG];

  // An occasion that closes while another waits is discarded
  assign discard = data_kept && chain_west[BIT_LAST] && !close_accept;

  config_registers u_config (
    .clk            (clk),
    .reset          (reset),
    .packet_valid   (packet_kept),
    .packet_shift   (chain_west[CFG_SHIFT_HI:CFG_SHIFT_LO]),
    .packet_k       (chain_west[CFG_K_HI:CFG_K_LO]),
    .packet_restart (chain_west[CFG_RESTART]),
    .open           (open),
    .discard        (discard),
    .beat_shift     (beat_shift),
    .beat_k         (beat_k),
    .beat_restart   (beat_restart)
  );

  fill_control u_fill (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .data_kept         (data_kept),
    .beat_last         (chain_west[BIT_LAST]),
    .beat_subband      (chain_west[SUBCARRIER_HI:SUBCARRIER_HI-3]),
    .beat_k            (beat_k),
    .beat_restart      (beat_restart),
    .waiting_valid     (waiting_valid),
    .drain_running     (drain_running),
    .drained_subbands  (drained_subbands),
    .open              (open),
    .written           (written),
    .close_accept      (close_accept),
    .close_occasion    (close_occasion),
    .close_k           (close_k),
    .close_restart     (close_restart),
    .snapshot_valid    (snapshot_valid),
    .snapshot_complete (snapshot_complete),
    .snapshot_overrun  (snapshot_overrun)
  );

  panel_transform u_transform (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .beat_valid      (written),
    .beat_samples    (chain_west[SAMPLES_W-1:0]),
    .beat_shift      (beat_shift),
    .beat_panel      (chain_west[PANEL_HI:PANEL_LO]),
    .beat_subcarrier (chain_west[SUBCARRIER_HI:SUBCARRIER_LO]),
    .write_valid     (write_valid),
    .write_panel     (write_panel),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  drain_sequencer u_drain (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .close_accept      (close_accept),
    .close_occasion    (close_occasion),
    .close_k           (close_k),
    .close_restart     (close_restart),
    .snapshot_valid    (snapshot_valid),
    .snapshot_complete (snapshot_complete),
    .snapshot_overrun  (snapshot_overrun),
    .write_hold        (write_valid),
    .waiting_valid     (waiting_valid),
    .drain_running     (drain_running),
    .drained_subbands  (drained_subbands),
    .read_issue        (read_issue),
    .read_index        (read_index),
    .context_k         (context_k),
    .context_restart   (context_restart),
    .context_occasion  (context_occasion),
    .context_complete  (context_complete),
    .context_overrun   (context_overrun)
  );

  beam_buffer u_buffer (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .write_valid        (write_valid),
    .write_panel        (write_panel),
    .write_address      (write_address),
    .write_data         (write_data),
    .read_issue         (read_issue),
    .read_index         (read_index),
    .sample_valid       (sample_valid),
    .samples            (samples),
    .sample_subband     (sample_subband),
    .sample_beam        (sample_beam),
    .sample_first       (sample_first),
    .sample_last        (sample_last),
    .sample_drain_start (sample_drain_start)
  );

  correlation_array u_correlation (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .sample_valid       (sample_valid),
    .samples            (samples),
    .sample_subband     (sample_subband),
    .sample_beam        (sample_beam),
    .sample_first       (sample_first),
    .sample_last        (sample_last),
    .sample_drain_start (sample_drain_start),
    .context_k          (context_k),
    .context_restart    (context_restart),
    .context_occasion   (context_occasion),
    .context_complete   (context_complete),
    .context_overrun    (context_overrun),
    .report_valid       (report_valid),
    .report             (report)
  );

  // Result chain
  result_merger u_merger (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .instance_id  (instance_id),
    .result_in    (result_in),
    .result_out   (result_out),
    .report_valid (report_valid),
    .report       (report)
  );

endmodule
