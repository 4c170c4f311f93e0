// Correlation array

module correlation_array (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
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
  output logic        report_valid,
  output logic [63:0] report
);

  import kumquat_pkg::*;

  localparam int VALUES = 16;

  logic                  input_valid;
  logic                  input_first;
  logic                  input_last;
  logic                  input_drain_start;
  logic [63:0]           input_samples;
  logic [3:0]            input_subband;
  logic [3:0]            input_beam;

  logic [5:0]            reset_history;
  logic                  reset_recent;
  logic                  stream_clock;
  logic                  context_clock;
  logic                  accumulator_clock;
  logic                  tag_changed;

  logic [2:0]            drain_exponent;
  logic                  drain_restart;
  logic [7:0]            drain_occasion;
  logic [15:0]           drain_complete;
  logic [15:0]           drain_overrun;
  logic                  opening;

  logic [3:0]            beam_subband;
  logic [3:0]            beam_index;
  logic [2:0]            beam_exponent;
  logic [7:0]            beam_occasion;
  logic                  beam_complete;
  logic                  beam_overrun;
  logic                  beam_clear;

  logic [7:0]            in_phase [PANELS];
  logic [7:0]            quadrature [PANELS];
  logic [3:0][7:0]       multiplicand [LANES];
  logic [3:0][7:0]       multiplier [LANES];
  logic signed [16:0]    first_sum [LANES];
  logic signed [16:0]    second_sum [LANES];
  logic signed [16:0]    term [VALUES];
  logic [1:0]            lane_valid;
  logic [1:0]            lane_first;
  logic [1:0]            lane_last;

  logic signed [20:0]    accumulator [VALUES];
  logic signed [20:0]    next_sum [VALUES];
  logic                  sum_clock;
  logic [15:0][20:0]     beam_sum;
  logic                  sum_valid;

  logic                  average_load;
  logic [15:0][23:0]     average;
  logic                  restarted;

  logic [7:0]            report_occasion;
  logic [3:0]            report_subband;
  logic                  report_overrun;
  logic                  report_incomplete;
  logic                  report_restarted;
  logic [3:0]            best_beam;
  logic [5:0]            best_hypothesis;
  logic signed [27:0]    best_score;

  // Register the stream
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sample_valid;
    end
  end

  // Keep the gates of the pipelines open for six cycles after reset
  // Data in flight when reset starts still reaches these registers, while reset has already cleared the
  // valid bits that mark it. Six cycles cover the deepest pipeline, the search.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[4:0], reset};
  end

  assign reset_recent = reset || (reset_history != '0);

  // Gate the stream and the lanes while no sample moves
  // The samples are new after sample_valid and their tags a cycle later, because the tags follow the read
  // index. The lanes' two stages follow one and two cycles behind.
  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (sample_valid || input_valid || lane_valid[0] || reset_recent),
    .test_enable (test_enable),
    .gated_clk   (stream_clock)
  );

  always_ff @(posedge stream_clock) begin
    input_first <= sample_first;
    input_last <= sample_last;
    input_drain_start <= sample_drain_start;
    input_samples <= samples;
    input_subband <= sample_subband;
    input_beam <= sample_beam;
  end

  // Hold the drain context
  // The context loads with the first sample of a drain, a stage ahead of the tags, so the previous drain's
  // last beams keep their own.
  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (reset || (sample_valid && sample_drain_start)),
    .test_enable (test_enable),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock) begin
    if (reset) begin
      drain_exponent <= '0;
      drain_restart <= 1'b0;
      drain_occasion <= '0;
      drain_complete <= '0;
      drain_overrun <= '0;
    end else begin
      drain_exponent <= context_k;
      drain_restart <= context_restart;
      drain_occasion <= context_occasion;
      drain_complete <= context_complete;
      drain_overrun <= context_overrun;
    end
  end

  // Mark the first beam of a drain
  always_ff @(posedge clk) begin
    if (reset) begin
      opening <= 1'b0;
    end else if (input_valid && input_last) begin
      opening <= 1'b0;
    end else if (input_valid && input_drain_start) begin
      opening <= 1'b1;
    end
  end

  // Tag the beam at its last sample
  // The tag holds for at least sixteen cycles, which covers the read, update and write-back.
  always_ff @(posedge clk) begin
    if (input_valid && input_last) begin
      beam_subband <= input_subband;
      beam_index <= input_beam;
      beam_exponent <= drain_exponent;
      beam_occasion <= drain_occasion;
      beam_complete <= drain_complete[input_subband];
      beam_overrun <= drain_overrun[input_subband];
      beam_clear <= drain_restart && opening;
    end
  end

  // Route panel samples to the lanes
  always_comb begin
    for (int p = 0; p < PANELS; p++) begin
      in_phase[p] = input_samples[16 * p + 8 +: 8];
      quadrature[p] = input_samples[16 * p +: 8];
    end
  end

  for (genvar pair = 0; pair < 6; pair++) begin : product_lane
    localparam int P = pair < 3 ? 0 : (pair < 5 ? 1 : 2);
    localparam int Q = pair < 3 ? pair + 1 : (pair < 5 ? pair - 1 : 3);

    assign multiplicand[pair] = {in_phase[P], quadrature[P], quadrature[P], in_phase[P]};
    assign multiplier[pair] = {quadrature[Q], in_phase[Q], quadrature[Q], in_phase[Q]};

    correlation_lane #(
      .DIFFERENCE (1'b1)
    ) u_lane (
      .clk          (stream_clock),
      .multiplicand (multiplicand[pair]),
      .multiplier   (multiplier[pair]),
      .first_sum    (first_sum[pair]),
      .second_sum   (second_sum[pair])
    );

    assign term[4 + pair] = first_sum[pair];
    assign term[10 + pair] = second_sum[pair];
  end

  for (genvar half = 0; half < 2; half++) begin : power_lane
    localparam int P = 2 * half;

    assign multiplicand[6 + half] = {quadrature[P + 1], in_phase[P + 1], quadrature[P], in_phase[P]};
    assign multiplier[6 + half] = {quadrature[P + 1], in_phase[P + 1], quadrature[P], in_phase[P]};

    correlation_lane #(
      .DIFFERENCE (1'b0)
    ) u_lane (
      .clk          (stream_clock),
      .multiplicand (multiplicand[6 + half]),
      .multiplier   (multiplier[6 + half]),
      .first_sum    (first_sum[6 + half]),
      .second_sum   (second_sum[6 + half])
    );

    assign term[P] = first_sum[6 + half];
    assign term[P + 1] = second_sum[6 + half];
  end

  // Follow the lanes with the markers
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[0], input_valid};
    end
    lane_first <= {lane_first[0], input_first};
    lane_last <= {lane_last[0], input_last};
  end

  // Accumulate the sixteen subcarriers
  always_comb begin
    for (int v = 0; v < VALUES; v++) begin
      next_sum[v] = (lane_first[1] ? 21'sd0 : accumulator[v]) + 21'(term[v]);
    end
  end

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (lane_valid[1] && !lane_last[1]),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    for (int v = 0; v < VALUES; v++) begin
      accumulator[v] <= next_sum[v];
    end
  end

  // Gate the sum bank, which loads once a beam
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (lane_valid[1] && lane_last[1]),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    for (int v = 0; v < VALUES; v++) begin
      beam_sum[v] <= next_sum[v];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= lane_valid[1] && lane_last[1];
    end
  end

  // Mark the cycles in which the beam tags are new, and the one after
  assign tag_changed = (lane_valid[0] && lane_last[0]) || (lane_valid[1] && lane_last[1]);

  // Average into the stored correlation
  correlation_average u_average (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .sum_valid    (sum_valid),
    .sum          (beam_sum),
    .address      ({beam_subband, beam_index}),
    .exponent     (beam_exponent),
    .tag_changed  (tag_changed),
    .reset_recent (reset_recent),
    .complete     (beam_complete),
    .clear_flags  (beam_clear),
    .average_load (average_load),
    .average      (average),
    .restarted    (restarted)
  );

  // Keep the report fields of the subband
  always_ff @(posedge clk) begin
    if (average_load && beam_index == 4'd15) begin
      report_occasion <= beam_occasion;
      report_subband <= beam_subband;
      report_overrun <= beam_overrun;
      report_incomplete <= !beam_complete;
      report_restarted <= restarted;
    end
  end

  // Search the codebook
  codebook_search u_search (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .reset_recent    (reset_recent),
    .load            (average_load),
    .beam            (beam_index),
    .values          (average),
    .best_valid      (report_valid),
    .best_beam       (best_beam),
    .best_hypothesis (best_hypothesis),
    .best_score      (best_score)
  );

  // Assemble the report
  always_comb begin
    report = '0;
    report[RES_OCCASION_HI:RES_OCCASION_LO] = report_occasion;
    report[RES_SUBBAND_HI:RES_SUBBAND_LO] = report_subband;
    report[RES_BEAM_HI:RES_BEAM_LO] = best_beam;
    report[RES_HYP_HI:RES_HYP_LO] = best_hypothesis;
    report[RES_SCORE_HI:RES_SCORE_LO] = best_score;
    report[RES_RESTARTED] = report_restarted;
    report[RES_OVERRUN] = report_overrun;
    report[RES_INCOMPLETE] = report_incomplete;
  end

endmodule
