// Fill control and drain sequencer

module part_drain
  import kumquat_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                data_kept,
  input  logic                beat_last,
  input  logic [3:0]          beat_subband,
  input  logic [2:0]          beat_k,
  input  logic                beat_restart,
  input  logic                write_hold,
  output logic [78:0]         checked
);

  logic                reset_seen = 1'b0;
  logic                open;
  logic                written;
  logic                close_accept;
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
  logic [2:0]          context_k;
  logic                context_restart;
  logic [7:0]          context_occasion;
  logic [15:0]         context_complete;
  logic [15:0]         context_overrun;

  fill_control u_fill (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (1'b0),
    .data_kept         (data_kept),
    .beat_last         (beat_last),
    .beat_subband      (beat_subband),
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
    .write_hold        (write_hold),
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

  // Judge from the cycle after the first reset
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Every output that leaves the two modules for the rest of the block
  always_comb begin
    checked = '0;
    if (reset_seen) begin
      checked = {open, written, close_accept, close_occasion, close_k, close_restart, snapshot_valid,
                 waiting_valid, drain_running, drained_subbands, read_issue, read_index, context_k,
                 context_restart, context_occasion, context_complete, context_overrun};
    end
  end

endmodule
