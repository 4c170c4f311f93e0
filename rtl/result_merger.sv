// Result merger

module result_merger
  import kumquat_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic [1:0]          instance_id,
  input  logic [RESULT_W-1:0] result_in,
  output logic [RESULT_W-1:0] result_out,
  input  logic                report_valid,
  input  logic [63:0]         report
);

  logic [RESULT_W-1:0] result_west;
  logic [61:0]         queue_entry [2];
  logic [1:0]          queue_count;
  logic [1:0]          count_after_place;
  logic                reports_dropped;
  logic                place;
  logic                accept;
  logic [61:0]         entry_new;
  logic                queue_clock;

  // Place the oldest report into an idle slot
  assign place = !result_west[RES_VALID] && (queue_count != 2'd0) && !reset;

  // Room is counted after this cycle's placement
  assign count_after_place = queue_count - 2'(place);
  assign accept = report_valid && (count_after_place != 2'd2);

  // The entering report carries the dropped flag
  assign entry_new = {report[61:RES_DROPPED+1], reports_dropped, report[RES_DROPPED-1:0]};

  // Repeater registers, without reset
  always_ff @(posedge clk) begin
    result_west <= result_in;
    if (place) begin
      result_out <= {1'b1, instance_id, queue_entry[0]};
    end else begin
      result_out <= result_west;
    end
  end

  // Queue count and dropped flag
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      reports_dropped <= 1'b0;
    end else begin
      queue_count <= count_after_place + 2'(accept);
      if (accept) begin
        reports_dropped <= 1'b0;
      end else if (report_valid) begin
        reports_dropped <= 1'b1;
      end
    end
  end

  // Queue entries, oldest first
  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (place || accept),
    .test_enable (test_enable),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (place) begin
      queue_entry[0] <= queue_entry[1];
    end
    if (accept && (count_after_place == 2'd0)) begin
      queue_entry[0] <= entry_new;
    end
    if (accept && (count_after_place == 2'd1)) begin
      queue_entry[1] <= entry_new;
    end
  end

endmodule
