// Fill control

module fill_control
  import kumquat_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic                data_kept,
  input  logic                beat_last,
  input  logic [3:0]          beat_subband,
  input  logic [2:0]          beat_k,
  input  logic                beat_restart,
  input  logic                waiting_valid,
  input  logic                drain_running,
  input  logic [3:0]          drained_subbands,
  output logic                open,
  output logic                written,
  output logic                close_accept,
  output logic [7:0]          close_occasion,
  output logic [2:0]          close_k,
  output logic                close_restart,
  output logic                snapshot_valid,
  output logic [SUBBANDS-1:0] snapshot_complete,
  output logic [SUBBANDS-1:0] snapshot_overrun
);

  logic                fill_open;
  logic [7:0]          next_occasion;
  logic [7:0]          fill_occasion;
  logic                subband_busy;
  logic                close;
  logic                close_pending;
  logic                tally_valid;
  logic                tally_open;
  logic                tally_written;
  logic [3:0]          tally_subband;
  logic [6:0]          beat_count [SUBBANDS];
  logic [6:0]          count_next [SUBBANDS];
  logic [SUBBANDS-1:0] overrun_bits;
  logic [SUBBANDS-1:0] overrun_next;
  logic                tally_clock;

  // Decide the beat in the keep stage
  assign open = data_kept && !fill_open;
  assign close = data_kept && beat_last;
  assign subband_busy = waiting_valid || (drain_running && (drained_subbands <= beat_subband));
  assign written = data_kept && !subband_busy;

  // An occasion that closes while another waits for its drain is discarded.
  assign close_accept = close && !waiting_valid;
  assign close_occasion = open ? next_occasion : fill_occasion;
  assign close_k = beat_k;
  assign close_restart = beat_restart;

  // Track the open fill and number occasions
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_open <= 1'b0;
      next_occasion <= 8'd0;
    end else begin
      if (close) begin
        fill_open <= 1'b0;
      end else if (open) begin
        fill_open <= 1'b1;
      end
      if (open) begin
        next_occasion <= next_occasion + 8'd1;
      end
    end
  end

  // Hold the occasion number of the open fill
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_occasion <= 8'd0;
    end else if (open) begin
      fill_occasion <= next_occasion;
    end
  end

  // Register the beat decision for the tally
  always_ff @(posedge clk) begin
    if (reset) begin
      tally_valid <= 1'b0;
      close_pending <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      tally_valid <= data_kept;
      close_pending <= close_accept;
      snapshot_valid <= close_pending;
    end
  end

  always_ff @(posedge clk) begin
    tally_open <= open;
    tally_written <= written;
    tally_subband <= beat_subband;
  end

  // Count written beats and overrun drops per subband
  always_comb begin
    for (int j = 0; j < SUBBANDS; j++) begin
      logic [6:0] base_count;
      logic       base_overrun;
      logic       hit;
      base_count = tally_open ? 7'd0 : beat_count[j];
      base_overrun = tally_open ? 1'b0 : overrun_bits[j];
      hit = tally_subband == 4'(j);
      count_next[j] = base_count + 7'((tally_written && hit && !base_count[6]) ? 1 : 0);
      overrun_next[j] = base_overrun || (!tally_written && hit);
    end
  end

  clock_gate u_tally_gate (
    .clk         (clk),
    .enable      (reset || tally_valid),
    .test_enable (test_enable),
    .gated_clk   (tally_clock)
  );

  always_ff @(posedge tally_clock) begin
    if (reset) begin
      for (int j = 0; j < SUBBANDS; j++) begin
        beat_count[j] <= 7'd0;
      end
      overrun_bits <= '0;
    end else begin
      for (int j = 0; j < SUBBANDS; j++) begin
        beat_count[j] <= count_next[j];
      end
      overrun_bits <= overrun_next;
    end
  end

  // Report the closed occasion's counts
  always_comb begin
    for (int j = 0; j < SUBBANDS; j++) begin
      snapshot_complete[j] = beat_count[j][6];
    end
  end

  assign snapshot_overrun = overrun_bits;

endmodule
