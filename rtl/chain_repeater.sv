// Chain repeater

module chain_repeater
  import kumquat_pkg::*;
(
  input  logic               clk,
  input  logic [CHAIN_W-1:0] chain_in,
  output logic [CHAIN_W-1:0] chain_west,
  output logic [CHAIN_W-1:0] chain_out
);

  // These registers carry no reset, so beats bound for other copies pass during reset.
  always_ff @(posedge clk) begin
    chain_west <= chain_in;
    chain_out <= chain_west;
  end

endmodule
