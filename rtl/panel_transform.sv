// Panel transform

module panel_transform
  import kumquat_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 beat_valid,
  input  logic [SAMPLES_W-1:0] beat_samples,
  input  logic [3:0]           beat_shift,
  input  logic [1:0]           beat_panel,
  input  logic [7:0]           beat_subcarrier,
  output logic                 write_valid,
  output logic [1:0]           write_panel,
  output logic [7:0]           write_address,
  output logic [255:0]         write_data
);

  localparam int ROW_W = 18;
  localparam int VALUE_W = 20;

  typedef logic signed [VALUE_W-1:0] value_t;

  // Real part of x * (-j)^m
  function automatic value_t rotated_real(value_t real_part, value_t imag_part, int m);
    case (m % 4)
      0: return real_part;
      1: return imag_part;
      2: return -real_part;
      default: return -imag_part;
    endcase
  endfunction

  // Imaginary part of x * (-j)^m
  function automatic value_t rotated_imag(value_t real_part, value_t imag_part, int m);
    case (m % 4)
      0: return imag_part;
      1: return -real_part;
      2: return -imag_part;
      default: return real_part;
    endcase
  endfunction

  logic                    stage1_valid;
  logic                    stage2_valid;
  logic                    stage3_valid;
  logic                    stage1_clk;
  logic                    stage2_clk;
  logic                    stage3_clk;
  logic                    stage4_clk;
  logic signed [ROW_W-1:0] row_real [4][4];
  logic signed [ROW_W-1:0] row_imag [4][4];
  logic signed [ROW_W-1:0] row_real_next [4][4];
  logic signed [ROW_W-1:0] row_imag_next [4][4];
  value_t                  beam_real [BEAMS];
  value_t                  beam_imag [BEAMS];
  value_t                  beam_real_next [BEAMS];
  value_t                  beam_imag_next [BEAMS];
  logic [2*BEAMS-1:0]      clip_high;
  logic [2*BEAMS-1:0]      clip_low;
  logic [2*BEAMS-1:0]      round_up;
  logic [7:0]              low_byte [2*BEAMS];
  logic [2*BEAMS-1:0]      clip_high_next;
  logic [2*BEAMS-1:0]      clip_low_next;
  logic [2*BEAMS-1:0]      round_up_next;
  logic [7:0]              low_byte_next [2*BEAMS];
  logic [255:0]            write_data_next;
  logic [3:0]              stage1_shift;
  logic [3:0]              stage2_shift [BEAMS];
  logic [1:0]              stage1_panel;
  logic [1:0]              stage2_panel;
  logic [1:0]              stage3_panel;
  logic [7:0]              stage1_subcarrier;
  logic [7:0]              stage2_subcarrier;
  logic [7:0]              stage3_subcarrier;

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      write_valid <= stage3_valid;
    end
  end

  // Gate each stage's bank while it holds no beat
  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (test_enable),
    .gated_clk   (stage4_clk)
  );

  // Row DFT, four terms per output
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int kc = 0; kc < 4; kc++) begin
        value_t real_sum;
        value_t imag_sum;
        real_sum = '0;
        imag_sum = '0;
        for (int c = 0; c < 4; c++) begin
          value_t element_real;
          value_t element_imag;
          element_real = value_t'(signed'(beat_samples[32*(4*r+c)+16 +: 16]));
          element_imag = value_t'(signed'(beat_samples[32*(4*r+c) +: 16]));
          real_sum = real_sum + rotated_real(element_real, element_imag, c * kc);
          imag_sum = imag_sum + rotated_imag(element_real, element_imag, c * kc);
        end
        row_real_next[r][kc] = real_sum[ROW_W-1:0];
        row_imag_next[r][kc] = imag_sum[ROW_W-1:0];
      end
    end
  end

  always_ff @(posedge stage1_clk) begin
    row_real <= row_real_next;
    row_imag <= row_imag_next;
    stage1_shift <= beat_shift;
    stage1_panel <= beat_panel;
    stage1_subcarrier <= beat_subcarrier;
  end

  // Column DFT, beam 4 * kr + kc
  always_comb begin
    for (int kr = 0; kr < 4; kr++) begin
      for (int kc = 0; kc < 4; kc++) begin
        value_t real_sum;
        value_t imag_sum;
        real_sum = '0;
        imag_sum = '0;
        for (int r = 0; r < 4; r++) begin
          value_t element_real;
          value_t element_imag;
          element_real = value_t'(row_real[r][kc]);
          element_imag = value_t'(row_imag[r][kc]);
          real_sum = real_sum + rotated_real(element_real, element_imag, r * kr);
          imag_sum = imag_sum + rotated_imag(element_real, element_imag, r * kr);
        end
        beam_real_next[4*kr+kc] = real_sum;
        beam_imag_next[4*kr+kc] = imag_sum;
      end
    end
  end

  // Keep a copy of the shift for each beam, because a single register drives some 600 shifter selects and misses the clock.
  always_ff @(posedge stage2_clk) begin
    beam_real <= beam_real_next;
    beam_imag <= beam_imag_next;
    for (int b = 0; b < BEAMS; b++) begin
      stage2_shift[b] <= stage1_shift;
    end
    stage2_panel <= stage1_panel;
    stage2_subcarrier <= stage1_subcarrier;
  end

  // Shift with the rounding bit kept below the point
  always_comb begin
    for (int v = 0; v < 2*BEAMS; v++) begin
      logic signed [VALUE_W:0]   extended;
      logic signed [VALUE_W:0]   shifted;
      logic signed [VALUE_W-1:0] floor_value;
      extended = {(v % 2 == 0) ? beam_real[v/2] : beam_imag[v/2], 1'b0};
      shifted = extended >>> stage2_shift[v/2];
      floor_value = shifted[VALUE_W:1];
      round_up_next[v] = shifted[0];
      clip_high_next[v] = floor_value >= 20'sd127;
      clip_low_next[v] = floor_value < -20'sd128;
      low_byte_next[v] = floor_value[7:0];
    end
  end

  always_ff @(posedge stage3_clk) begin
    clip_high <= clip_high_next;
    clip_low <= clip_low_next;
    round_up <= round_up_next;
    low_byte <= low_byte_next;
    stage3_panel <= stage2_panel;
    stage3_subcarrier <= stage2_subcarrier;
  end

  // Round half up and saturate to 8 bits, I in the upper byte of each beam
  always_comb begin
    for (int v = 0; v < 2*BEAMS; v++) begin
      logic [7:0] rounded;
      rounded = low_byte[v] + 8'(round_up[v]);
      if (clip_high[v]) begin
        rounded = 8'h7f;
      end else if (clip_low[v]) begin
        rounded = 8'h80;
      end
      write_data_next[16*(v/2) + 8*(1 - v%2) +: 8] = rounded;
    end
  end

  always_ff @(posedge stage4_clk) begin
    write_data <= write_data_next;
    write_panel <= stage3_panel;
    write_address <= stage3_subcarrier;
  end

endmodule
