// Beam buffer

module beam_buffer
  import kumquat_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,
  input  logic                     write_valid,
  input  logic [1:0]               write_panel,
  input  logic [7:0]               write_address,
  input  logic [255:0]             write_data,
  input  logic                     read_issue,
  input  logic [11:0]              read_index,
  output logic                     sample_valid,
  output logic [PANELS*16-1:0]     samples,
  output logic [3:0]               sample_subband,
  output logic [3:0]               sample_beam,
  output logic                     sample_first,
  output logic                     sample_last,
  output logic                     sample_drain_start
);

  logic [PANELS-1:0]   macro_write;
  logic [PANELS-1:0]   macro_enable;
  logic [7:0]          macro_address [PANELS];
  logic [255:0]        read_data [PANELS];
  logic [7:0]          read_address;
  logic                select_valid;
  logic [3:0]          select_beam;
  logic [3:0]          select_subband;
  logic                select_first;
  logic                select_last;
  logic                select_start;
  logic [PANELS*16-1:0] selected;
  logic                sample_clock;

  // Word 16 * subband + subcarrier of the subband
  assign read_address = {read_index[11:8], read_index[3:0]};

  for (genvar p = 0; p < PANELS; p++) begin : g_panel

    // Arbitrate the single port
    assign macro_write[p] = write_valid && (write_panel == 2'(p));
    assign macro_enable[p] = macro_write[p] || read_issue;
    assign macro_address[p] = macro_write[p] ? write_address : read_address;

    sram_256x256 u_memory (
      .clk        (clk),
      .enable     (macro_enable[p]),
      .write      (macro_write[p]),
      .address    (macro_address[p]),
      .write_data (write_data),
      .read_data  (read_data[p])
    );

    // Select the current beam of the word
    assign selected[16*p +: 16] = read_data[p][16*select_beam +: 16];

  end

  // Tags of the read in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    select_beam <= read_index[7:4];
    select_subband <= read_index[11:8];
    select_first <= read_index[3:0] == 4'd0;
    select_last <= read_index[3:0] == 4'd15;
    select_start <= read_index == 12'd0;
  end

  // Capture the selected samples next to the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_subband <= select_subband;
    sample_beam <= select_beam;
    sample_first <= select_first;
    sample_last <= select_last;
    sample_drain_start <= select_valid && select_start;
  end

  // Read data is unknown after an idle cycle, so only a read in flight is captured.
  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_enable),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    samples <= selected;
  end

  // No macro sees a write and a drain read in one cycle
  always @(posedge clk) begin
    if (!reset) begin
      for (int p = 0; p < PANELS; p++) begin
        assert (!(macro_write[p] && read_issue));
      end
    end
  end

endmodule
