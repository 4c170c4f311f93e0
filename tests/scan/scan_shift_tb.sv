// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RANDOM_CYCLES = 1000;
  localparam int REPORTED_MISSES = 4;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b1;
  logic [527:0]  chain_in = '0;
  logic [64:0]   result_in = '0;
  logic [1:0]    inst_id = '0;
  logic [15:0]   scan_in = '0;
  wire  [527:0]  chain_out;
  wire  [64:0]   result_out;
  wire  [15:0]   scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int failures;

  kumquat_bsel dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .chain_in   (chain_in),
    .chain_out  (chain_out),
    .inst_id    (inst_id),
    .result_in  (result_in),
    .result_out (result_out),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  // Return the next value of a 32-bit xorshift sequence
  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Shift one pattern through every chain
  // Each negative edge samples scan_out and then drives the next scan_in bits,
  // so the bit driven in cycle t must reach scan_out in cycle t + length.
  task automatic shift(input string name, input bit walking, input int cycles,
                       output logic sent [CHAINS][], output logic seen [CHAINS][]);
    logic [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
    end
    $display("scan shift: %s pattern, %0d cycles", name, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (walking) begin
          sent[chain][cycle] = (cycle == 0);
        end else begin
          state[chain] = next_random(state[chain]);
          sent[chain][cycle] = state[chain][0];
        end
        scan_in[chain] = sent[chain][cycle];
      end
    end
  endtask

  initial begin
    logic sent [CHAINS][];
    logic seen [CHAINS][];

    // Read the expected lengths and polarities
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value) || length[chain] < 1) begin
        $fatal(1, "scan shift: no length or polarity given for chain %0d", chain);
      end
      invert[chain] = value[0];
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    $display("scan shift: %0d chains, longest %0d flip-flops, scan_en high, rst_n low", CHAINS, longest);
    failures = 0;

    // Time one bit through each chain
    shift("walking one", 1'b1, longest + 32, sent, seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int cycles;
      logic rest;
      int arrival;
      cycles = seen[chain].size();
      rest = seen[chain][cycles - 1];
      arrival = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(seen[chain][cycle]) && !$isunknown(rest) && seen[chain][cycle] != rest) begin
          arrival = cycle;
        end
      end
      if (arrival != length[chain] || $isunknown(rest) || rest != invert[chain]) begin
        $error("scan shift: chain %0d, the one came out after %0d cycles (-1 for never) %s, expected %0d cycles %s",
               chain, arrival, $isunknown(rest) ? "unknown" : (rest ? "inverted" : "not inverted"),
               length[chain], invert[chain] ? "inverted" : "not inverted");
        failures++;
      end else begin
        $display("scan shift: chain %2d, the one came out after %0d cycles, %s", chain, arrival,
                 rest ? "inverted" : "not inverted");
      end
    end

    // Compare a random pattern bit for bit
    shift("random", 1'b0, longest + RANDOM_CYCLES, sent, seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int misses;
      int checked;
      misses = 0;
      checked = 0;
      for (int cycle = length[chain]; cycle < seen[chain].size(); cycle++) begin
        logic expected;
        expected = sent[chain][cycle - length[chain]] ^ invert[chain];
        checked++;
        if (seen[chain][cycle] !== expected) begin
          if (misses < REPORTED_MISSES) begin
            $display("scan shift: chain %0d, cycle %0d, scan_out %b, expected %b",
                     chain, cycle, seen[chain][cycle], expected);
          end
          misses++;
        end
      end
      if (misses > 0) begin
        $error("scan shift: chain %0d, %0d of %0d random bits wrong", chain, misses, checked);
        failures++;
      end else begin
        $display("scan shift: chain %2d, %0d random bits right", chain, checked);
      end
    end

    // Give the verdict
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL, %0d checks failed", failures);
    end
    $finish;
  end

endmodule
