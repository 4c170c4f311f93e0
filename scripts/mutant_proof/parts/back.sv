// Drain sequencer, beam buffer and correlation array

module part_back
  import kumquat_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                close_accept,
  input  logic [7:0]          close_occasion,
  input  logic [2:0]          close_k,
  input  logic                close_restart,
  input  logic                snapshot_valid,
  input  logic [SUBBANDS-1:0] snapshot_complete,
  input  logic [SUBBANDS-1:0] snapshot_overrun,
  input  logic                write_valid,
  input  logic [1:0]          write_panel,
  input  logic [7:0]          write_address,
  input  logic [255:0]        write_data,
  output logic [5:0]          drain_seen,
  output logic                report_checked,
  output logic [63:0]         report_seen
);

  logic        reset_seen = 1'b0;
  logic        waiting_valid;
  logic        drain_running;
  logic [3:0]  drained_subbands;
  logic        read_issue;
  logic [11:0] read_index;
  logic        sample_valid;
  logic [63:0] samples;
  logic [3:0]  sample_subband;
  logic [3:0]  sample_beam;
  logic        sample_first;
  logic        sample_last;
  logic        sample_drain_start;
  logic [2:0]  context_k;
  logic        context_restart;
  logic [7:0]  context_occasion;
  logic [15:0] context_complete;
  logic [15:0] context_overrun;
  logic        report_valid;
  logic [63:0] report;

  drain_sequencer u_drain (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (1'b0),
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
    .test_enable        (1'b0),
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
    .test_enable        (1'b0),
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

  // Judge from the cycle after the first reset
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // The fill control reads the drain's state, and the result merger takes a report only while it is valid
  assign drain_seen = reset_seen ? {waiting_valid, drain_running, drained_subbands} : 6'd0;
  assign report_checked = reset_seen && report_valid;
  assign report_seen = report_checked ? report : 64'd0;

endmodule
