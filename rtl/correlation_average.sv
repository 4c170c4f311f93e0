// Correlation averaging

module correlation_average (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 sum_valid,
  input  logic [15:0][20:0]    sum,
  input  logic [7:0]           address,
  input  logic [2:0]           exponent,
  input  logic                 tag_changed,
  input  logic                 reset_recent,
  input  logic                 complete,
  input  logic                 clear_flags,
  output logic                 average_load,
  output logic [15:0][23:0]    average,
  output logic                 restarted
);

  logic [15:0]          flags;
  logic [15:0]          next_flags;
  logic                 flag_selected;
  logic                 use_stored;
  logic                 capture_valid;
  logic                 select_valid;
  logic                 write_valid;
  logic [1:0]           delay_valid;
  logic                 read_enable;
  logic                 write_enable;
  logic [383:0]         read_word;
  logic [383:0]         write_word;
  logic                 capture_clock;
  logic                 select_clock;
  logic                 update_clock;
  logic [15:0][23:0]    stored;
  logic [15:0][24:0]    step;
  logic [15:0][23:0]    adjusted;

  // Decide each beam against its subband flag
  // The sum, address and beam flags hold for sixteen cycles after sum_valid, so the update reads them in place.
  assign flag_selected = flags[address[7:4]] && !clear_flags;

  always_comb begin
    next_flags = clear_flags ? '0 : flags;
    if (complete && address[3:0] == 4'd15) begin
      next_flags[address[7:4]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flags <= '0;
    end else if (sum_valid) begin
      flags <= next_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      use_stored <= flag_selected;
    end
  end

  // Track the beam through the update
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      delay_valid <= '0;
      select_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      capture_valid <= sum_valid;
      delay_valid <= {delay_valid[0], capture_valid};
      select_valid <= delay_valid[1];
      write_valid <= select_valid;
    end
  end

  // Read before the update and write back after it
  assign read_enable = sum_valid && flag_selected;
  assign write_enable = write_valid && complete;

  assign write_word = average;

  for (genvar m = 0; m < 3; m++) begin : memory
    sram_256x128 u_memory (
      .clk        (clk),
      .enable     (read_enable || write_enable),
      .write      (write_valid),
      .address    (address),
      .write_data (write_word[128 * m +: 128]),
      .read_data  (read_word[128 * m +: 128])
    );
  end

  // Capture the stored word
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  // The macro output is unknown after an idle cycle, so a clear flag selects zeros instead.
  always_ff @(posedge capture_clock) begin
    stored <= use_stored ? read_word : '0;
  end

  // Gate the update while its inputs rest
  // The step follows the sums, the stored word and the exponent tag, each new in the cycle marked here,
  // and the adjusted value follows the step a cycle later.
  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (sum_valid || capture_valid || delay_valid[0] || delay_valid[1] || tag_changed || reset_recent),
    .test_enable (test_enable),
    .gated_clk   (update_clock)
  );

  // Subtract the stored value and shift
  always_ff @(posedge update_clock) begin
    for (int v = 0; v < 16; v++) begin
      step[v] <= (25'($signed(sum[v])) - 25'($signed(stored[v]))) >>> exponent;
    end
  end

  // Add the step
  // The result lies between R and S, so it always fits 24 bits and sat24 never engages.
  always_ff @(posedge update_clock) begin
    for (int v = 0; v < 16; v++) begin
      adjusted[v] <= 24'($signed(stored[v]) + $signed(step[v]));
    end
  end

  // Select the value to store and search
  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_enable),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    for (int v = 0; v < 16; v++) begin
      if (!complete) begin
        average[v] <= stored[v];
      end else if (use_stored) begin
        average[v] <= adjusted[v];
      end else begin
        average[v] <= 24'($signed(sum[v]));
      end
    end
  end

  assign average_load = select_valid;
  assign restarted = complete && !use_stored;

endmodule
