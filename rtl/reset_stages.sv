// Reset stages

module reset_stages (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first_stage_n;

  always_ff @(posedge clk) begin
    first_stage_n <= rst_n;
    reset <= !first_stage_n;
  end

endmodule
