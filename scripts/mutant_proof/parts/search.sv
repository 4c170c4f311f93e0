// Codebook search

module part_search (
  input  logic               clk,
  input  logic               reset,
  input  logic               reset_recent,
  input  logic               load,
  input  logic [3:0]         beam,
  input  logic [15:0][23:0]  values,
  output logic               best_checked,
  output logic [37:0]        best_seen
);

  logic               reset_seen = 1'b0;
  logic               best_valid;
  logic [3:0]         best_beam;
  logic [5:0]         best_hypothesis;
  logic signed [27:0] best_score;

  codebook_search u_search (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (1'b0),
    .reset_recent    (reset_recent),
    .load            (load),
    .beam            (beam),
    .values          (values),
    .best_valid      (best_valid),
    .best_beam       (best_beam),
    .best_hypothesis (best_hypothesis),
    .best_score      (best_score)
  );

  // Judge from the cycle after the first reset
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // The report takes the running best only in a cycle where it is valid
  assign best_checked = reset_seen && best_valid;
  assign best_seen = best_checked ? {best_beam, best_hypothesis, best_score} : 38'd0;

endmodule
