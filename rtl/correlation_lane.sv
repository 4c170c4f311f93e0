// Correlation lane

module correlation_lane #(
  parameter bit DIFFERENCE = 1'b1
) (
  input  logic                   clk,
  input  logic [3:0][7:0]        multiplicand,
  input  logic [3:0][7:0]        multiplier,
  output logic signed [16:0]     first_sum,
  output logic signed [16:0]     second_sum
);

  logic signed [11:0] low_product [4];
  logic signed [11:0] high_product [4];
  logic signed [16:0] product [4];

  // Split each multiplier into a signed upper and an unsigned lower nibble
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      low_product[n] <= $signed(multiplicand[n]) * $signed({1'b0, multiplier[n][3:0]});
      high_product[n] <= $signed(multiplicand[n]) * $signed(multiplier[n][7:4]);
    end
  end

  // Merge the nibble products
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      product[n] = (17'(high_product[n]) <<< 4) + 17'(low_product[n]);
    end
  end

  // Pair the products
  always_ff @(posedge clk) begin
    first_sum <= product[0] + product[1];
    if (DIFFERENCE) begin
      second_sum <= product[2] - product[3];
    end else begin
      second_sum <= product[2] + product[3];
    end
  end

endmodule
