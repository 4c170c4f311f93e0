// Codebook search

module codebook_search (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 reset_recent,
  input  logic                 load,
  input  logic [3:0]           beam,
  input  logic [15:0][23:0]    values,
  output logic                 best_valid,
  output logic [3:0]           best_beam,
  output logic [5:0]           best_hypothesis,
  output logic signed [27:0]   best_score
);

  localparam int POWER = 0;
  localparam int REAL = 4;
  localparam int IMAGINARY = 10;

  // Pair order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  localparam int PAIR_01 = 0;
  localparam int PAIR_02 = 1;
  localparam int PAIR_03 = 2;
  localparam int PAIR_12 = 3;
  localparam int PAIR_13 = 4;
  localparam int PAIR_23 = 5;

  logic                 search_clock;
  logic                 running;
  logic [3:0]           group;
  logic [3:0]           held_beam;

  logic [3:0]           next_group;
  logic [1:0]           next_rotation [5];
  logic                 choose_imaginary [5];
  logic                 invert [5];
  logic [26:0]          term [9];
  logic [1:0]           carries [3];
  logic [25:0]          power_sum;

  logic                 stage_valid [1:4];
  logic                 stage_first [1:4];
  logic                 stage_final [1:4];
  logic [3:0]           stage_beam [1:4];
  logic [3:0]           stage_group [1:4];

  logic signed [25:0]   powers;
  logic signed [26:0]   common;
  logic signed [26:0]   pair_even;
  logic signed [26:0]   pair_odd;
  logic signed [27:0]   base;
  logic signed [27:0]   score [4];
  logic signed [27:0]   lower_score;
  logic signed [27:0]   upper_score;
  logic [1:0]           lower_digit;
  logic [1:0]           upper_digit;
  logic signed [27:0]   candidate_score;
  logic [1:0]           candidate_digit;

  // Pick Re or Im and invert it for a negative term
  function automatic logic [26:0] rotated(
    input logic        imaginary_selected,
    input logic        negative,
    input logic [23:0] real_part,
    input logic [23:0] imaginary_part
  );
    logic [23:0] chosen;
    logic [26:0] widened;
    chosen = imaginary_selected ? imaginary_part : real_part;
    widened = {{3{chosen[23]}}, chosen};
    return negative ? ~widened : widened;
  endfunction

  function automatic logic [26:0] extended(input logic [23:0] value);
    return {{3{value[23]}}, value};
  endfunction

  // Step sixteen groups of four hypotheses
  always_comb begin
    if (load) begin
      next_group = '0;
    end else if (running) begin
      next_group = group + 4'd1;
    end else begin
      next_group = group;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      group <= '0;
    end else begin
      group <= next_group;
      if (load) begin
        running <= 1'b1;
      end else if (group == 4'd15) begin
        running <= 1'b0;
      end
    end
  end

  // Gate the pipeline while no beam is searched
  // Each stage follows the one before by a cycle, so the gate stays open until the group's last stage has
  // moved.
  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (load || running || stage_valid[1] || stage_valid[2] || stage_valid[3] || stage_valid[4] ||
                  reset_recent),
    .test_enable (test_enable),
    .gated_clk   (search_clock)
  );

  always_ff @(posedge search_clock) begin
    if (load) begin
      held_beam <= beam;
    end
  end

  // Decode the rotations a cycle ahead
  // The five distinct rotations are -d2, -d3, d2 - d3, 1 - d2 and 1 - d3. Registering their
  // decoded selects keeps the group counter off the adder path.
  always_comb begin
    next_rotation[0] = 2'd0 - next_group[1:0];
    next_rotation[1] = 2'd0 - next_group[3:2];
    next_rotation[2] = next_group[1:0] - next_group[3:2];
    next_rotation[3] = 2'd1 - next_group[1:0];
    next_rotation[4] = 2'd1 - next_group[3:2];
  end

  always_ff @(posedge search_clock) begin
    for (int r = 0; r < 5; r++) begin
      choose_imaginary[r] <= next_rotation[r][0];
      invert[r] <= next_rotation[r][0] ^ next_rotation[r][1];
    end
  end

  // Rotate the pair terms for this group
  // A group shares d2 and d3, and d1 + 2 negates the panel-1 terms, so two sums cover four hypotheses.
  always_comb begin
    term[0] = rotated(choose_imaginary[0], invert[0], values[REAL + PAIR_02], values[IMAGINARY + PAIR_02]);
    term[1] = rotated(choose_imaginary[1], invert[1], values[REAL + PAIR_03], values[IMAGINARY + PAIR_03]);
    term[2] = rotated(choose_imaginary[2], invert[2], values[REAL + PAIR_23], values[IMAGINARY + PAIR_23]);
    term[3] = extended(values[REAL + PAIR_01]);
    term[4] = rotated(choose_imaginary[0], invert[0], values[REAL + PAIR_12], values[IMAGINARY + PAIR_12]);
    term[5] = rotated(choose_imaginary[1], invert[1], values[REAL + PAIR_13], values[IMAGINARY + PAIR_13]);
    term[6] = extended(values[IMAGINARY + PAIR_01]);
    term[7] = rotated(choose_imaginary[3], invert[3], values[REAL + PAIR_12], values[IMAGINARY + PAIR_12]);
    term[8] = rotated(choose_imaginary[4], invert[4], values[REAL + PAIR_13], values[IMAGINARY + PAIR_13]);
    carries[0] = 2'(invert[0]) + 2'(invert[1]) + 2'(invert[2]);
    carries[1] = 2'(invert[0]) + 2'(invert[1]);
    carries[2] = 2'(invert[3]) + 2'(invert[4]);
  end

  assign power_sum = 26'($signed(values[POWER]))
                   + 26'($signed(values[POWER + 1]))
                   + 26'($signed(values[POWER + 2]))
                   + 26'($signed(values[POWER + 3]));

  // Sum the common and the two panel-1 parts
  // Each inverted term still needs its one, which the carries add back.
  always_ff @(posedge search_clock) begin
    powers <= power_sum;
    common <= term[0] + term[1] + term[2] + 27'(carries[0]);
    pair_even <= term[3] + term[4] + term[5] + 27'(carries[1]);
    pair_odd <= term[6] + term[7] + term[8] + 27'(carries[2]);
  end

  // Score the four hypotheses of the group
  assign base = 28'(powers) + (28'(common) <<< 1);

  always_ff @(posedge search_clock) begin
    score[0] <= base + (28'(pair_even) <<< 1);
    score[1] <= base + (28'(pair_odd) <<< 1);
    score[2] <= base - (28'(pair_even) <<< 1);
    score[3] <= base - (28'(pair_odd) <<< 1);
  end

  // Keep the lower hypothesis unless the upper one is strictly greater
  always_ff @(posedge search_clock) begin
    if (score[1] > score[0]) begin
      lower_score <= score[1];
      lower_digit <= 2'd1;
    end else begin
      lower_score <= score[0];
      lower_digit <= 2'd0;
    end
    if (score[3] > score[2]) begin
      upper_score <= score[3];
      upper_digit <= 2'd3;
    end else begin
      upper_score <= score[2];
      upper_digit <= 2'd2;
    end
  end

  always_ff @(posedge search_clock) begin
    if (upper_score > lower_score) begin
      candidate_score <= upper_score;
      candidate_digit <= upper_digit;
    end else begin
      candidate_score <= lower_score;
      candidate_digit <= lower_digit;
    end
  end

  // Carry the group through the stages
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[1] <= running;
    end
    for (int n = 2; n <= 4; n++) begin
      if (reset) begin
        stage_valid[n] <= 1'b0;
      end else begin
        stage_valid[n] <= stage_valid[n - 1];
      end
    end
  end

  always_ff @(posedge search_clock) begin
    stage_first[1] <= held_beam == 4'd0 && group == 4'd0;
    stage_final[1] <= held_beam == 4'd15 && group == 4'd15;
    stage_beam[1] <= held_beam;
    stage_group[1] <= group;
    for (int n = 2; n <= 4; n++) begin
      stage_first[n] <= stage_first[n - 1];
      stage_final[n] <= stage_final[n - 1];
      stage_beam[n] <= stage_beam[n - 1];
      stage_group[n] <= stage_group[n - 1];
    end
  end

  // Update the running best
  always_ff @(posedge search_clock) begin
    if (stage_valid[4]) begin
      if (stage_first[4] || candidate_score > best_score) begin
        best_score <= candidate_score;
        best_beam <= stage_beam[4];
        best_hypothesis <= {stage_group[4], candidate_digit};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= stage_valid[4] && stage_final[4];
    end
  end

endmodule
