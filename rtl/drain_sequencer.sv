// Drain sequencer

module drain_sequencer
  import kumquat_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic                close_accept,
  input  logic [7:0]          close_occasion,
  input  logic [2:0]          close_k,
  input  logic                close_restart,
  input  logic                snapshot_valid,
  input  logic [SUBBANDS-1:0] snapshot_complete,
  input  logic [SUBBANDS-1:0] snapshot_overrun,
  input  logic                write_hold,
  output logic                waiting_valid,
  output logic                drain_running,
  output logic [3:0]          drained_subbands,
  output logic                read_issue,
  output logic [11:0]         read_index,
  output logic [2:0]          context_k,
  output logic                context_restart,
  output logic [7:0]          context_occasion,
  output logic [15:0]         context_complete,
  output logic [15:0]         context_overrun
);

  // The timer runs from the close, seen one cycle after the last beat, to the cycle before the start.
  localparam logic [2:0] START_COUNT = 3'(DRAIN_DELAY - 3);

  logic [2:0]          waiting_timer;
  logic [7:0]          waiting_occasion;
  logic [2:0]          waiting_k;
  logic                waiting_restart;
  logic [SUBBANDS-1:0] waiting_complete;
  logic [SUBBANDS-1:0] waiting_overrun;
  logic                last_read;
  logic                launch;
  logic                waiting_clock;
  logic                context_clock;

  // Issue a read unless a write takes the buffer
  assign read_issue = drain_running && !write_hold;
  assign last_read = read_issue && (read_index == 12'hfff);
  assign drained_subbands = read_index[11:8];

  // Start the waiting occasion in the next cycle
  assign launch = waiting_valid && (waiting_timer == 3'd0) && (!drain_running || last_read);

  // Waiting occasion
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_valid <= 1'b0;
      waiting_timer <= 3'd0;
    end else if (close_accept) begin
      waiting_valid <= 1'b1;
      waiting_timer <= START_COUNT;
    end else begin
      if (launch) begin
        waiting_valid <= 1'b0;
      end
      if (waiting_timer != 3'd0) begin
        waiting_timer <= waiting_timer - 3'd1;
      end
    end
  end

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (close_accept || snapshot_valid),
    .test_enable (test_enable),
    .gated_clk   (waiting_clock)
  );

  always_ff @(posedge waiting_clock) begin
    if (close_accept) begin
      waiting_occasion <= close_occasion;
      waiting_k <= close_k;
      waiting_restart <= close_restart;
    end
    if (snapshot_valid) begin
      waiting_complete <= snapshot_complete;
      waiting_overrun <= snapshot_overrun;
    end
  end

  // Read index of the running drain
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_running <= 1'b0;
      read_index <= 12'd0;
    end else if (launch) begin
      drain_running <= 1'b1;
      read_index <= 12'd0;
    end else if (read_issue) begin
      if (last_read) begin
        drain_running <= 1'b0;
      end
      read_index <= read_index + 12'd1;
    end
  end

  // Occasion context of the running drain
  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (reset || launch),
    .test_enable (test_enable),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock) begin
    if (reset) begin
      context_k <= K_DEFAULT;
      context_restart <= 1'b0;
      context_occasion <= 8'd0;
      context_complete <= '0;
      context_overrun <= '0;
    end else begin
      context_k <= waiting_k;
      context_restart <= waiting_restart;
      context_occasion <= waiting_occasion;
      context_complete <= waiting_complete;
      context_overrun <= waiting_overrun;
    end
  end

endmodule
