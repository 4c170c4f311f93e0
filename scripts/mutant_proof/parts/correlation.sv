// Correlation array

module part_correlation (
  input  logic        clk,
  input  logic        reset,
  input  logic        sample_valid,
  input  logic [63:0] samples,
  input  logic [3:0]  sample_subband,
  input  logic [3:0]  sample_beam,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic        sample_drain_start,
  input  logic [2:0]  context_k,
  input  logic        context_restart,
  input  logic [7:0]  context_occasion,
  input  logic [15:0] context_complete,
  input  logic [15:0] context_overrun,
  output logic        report_checked,
  output logic [63:0] report_seen
);

  logic        reset_seen = 1'b0;
  logic        report_valid;
  logic [63:0] report;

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

  // The result merger takes the report only in a cycle where it is valid
  assign report_checked = reset_seen && report_valid;
  assign report_seen = report_checked ? report : 64'd0;

endmodule
