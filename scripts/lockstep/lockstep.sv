// Lockstep comparison with release 1.1

`define LOCKSTEP_COMPARE(group, name) \
  if (kumquat_bsel_tb.dut.name !== previous.name) begin \
    note_difference(group, `"name`", $sformatf("%0h", kumquat_bsel_tb.dut.name), $sformatf("%0h", previous.name)); \
  end

module lockstep_compare;

  localparam int PORTS = 0;
  localparam int STREAM_TAGS = 1;
  localparam int SEARCH_DATA = 2;
  localparam int OTHER = 3;
  localparam int GROUPS = 4;
  localparam int NAMES_SHOWN = 8;
  localparam int CYCLES_SHOWN = 10;

  string group_name [GROUPS] = '{"ports", "stream_tags", "search_data", "other"};

  logic [527:0] chain_out;
  logic [64:0]  result_out;
  logic [15:0]  scan_out;

  // Release 1.1 on the bench's own inputs
  release_1_1_kumquat_bsel previous (
    .clk        (kumquat_bsel_tb.clk),
    .rst_n      (kumquat_bsel_tb.rst_n),
    .inst_id    (kumquat_bsel_tb.inst_id),
    .chain_in   (kumquat_bsel_tb.chain_in),
    .chain_out  (chain_out),
    .result_in  (kumquat_bsel_tb.result_in),
    .result_out (result_out),
    .scan_en    (kumquat_bsel_tb.scan_en),
    .scan_in    (kumquat_bsel_tb.scan_in),
    .scan_out   (scan_out)
  );

  bit reset_seen = 1'b0;
  bit comparing = 1'b0;
  int cycles_compared = 0;
  int first_compared = -1;
  int last_compared = -1;
  int differing_cycles [GROUPS] = '{default: 0};
  int first_cycle [GROUPS] = '{default: -1};
  string first_names [GROUPS];
  int differences [GROUPS];
  string names [GROUPS];
  int stream_closed = 0;
  int search_closed = 0;
  int reset_cycles = 0;
  logic scan_sampled = 1'b0;
  bit shifting = 1'b0;
  int shift_cycles = 0;
  int first_shift = -1;
  int chain_unjudged_to = -1;
  int result_unjudged_to = -1;
  int after_shift_cycles = 0;
  int after_shift_first = -1;
  string after_shift_names;

  function automatic void note_difference(int group, string name, string current, string older);
    differences[group]++;
    if (differences[group] <= NAMES_SHOWN) begin
      names[group] = {names[group], " ", name, " ", current, "/", older};
    end
  endfunction

  always @(posedge kumquat_bsel_tb.clk) begin
    scan_sampled <= kumquat_bsel_tb.scan_en;
  end

  // Compare once the first reset has ended
  // Registers settle at the rising edge and the bench drives its inputs at the falling edge, where no
  // register moves, so both designs are read there. A cycle is numbered as the bench numbers it.
  always @(negedge kumquat_bsel_tb.clk) begin
    if (kumquat_bsel_tb.dut.reset) begin
      reset_seen = 1'b1;
    end else if (reset_seen && !comparing) begin
      comparing = 1'b1;
      first_compared = kumquat_bsel_tb.cycle;
      $display("lockstep: first reset ended, comparing from cycle %0d", first_compared);
    end

    // Follow scan shift, which this cycle's state took from the cycle before
    // Shift leaves every flip-flop with arbitrary data, which the two RTLs model differently because the
    // chains are stitched in layout. Registers are therefore judged only up to a run's first shift, and the
    // ports on, except from the first shift cycle up to cycle s + 1 (chain_out, scan_out) and s + 2
    // (result_out), where s is the first cycle with scan_en low again.
    if (comparing && scan_sampled) begin
      if (first_shift < 0) begin
        first_shift = kumquat_bsel_tb.cycle - 1;
        $display("lockstep: scan shift from cycle %0d, registers no longer judged", first_shift);
      end
      shift_cycles++;
      chain_unjudged_to = 32'h7fffffff;
      result_unjudged_to = 32'h7fffffff;
    end else if (shifting) begin
      chain_unjudged_to = kumquat_bsel_tb.cycle;
      result_unjudged_to = kumquat_bsel_tb.cycle + 1;
    end
    shifting = scan_sampled;

    if (comparing) begin
      for (int group = 0; group < GROUPS; group++) begin
        differences[group] = 0;
        names[group] = "";
      end

      if (kumquat_bsel_tb.cycle > chain_unjudged_to && kumquat_bsel_tb.chain_out !== chain_out) begin
        note_difference(PORTS, "chain_out", $sformatf("%0h", kumquat_bsel_tb.chain_out), $sformatf("%0h", chain_out));
      end
      if (kumquat_bsel_tb.cycle > result_unjudged_to && kumquat_bsel_tb.result_out !== result_out) begin
        note_difference(PORTS, "result_out", $sformatf("%0h", kumquat_bsel_tb.result_out),
                        $sformatf("%0h", result_out));
      end
      if (kumquat_bsel_tb.cycle > chain_unjudged_to && kumquat_bsel_tb.scan_out !== scan_out) begin
        note_difference(PORTS, "scan_out", $sformatf("%0h", kumquat_bsel_tb.scan_out), $sformatf("%0h", scan_out));
      end

`include "registers.svh"

      // Count register differences after a shift apart, for information
      if (first_shift >= 0) begin
        for (int group = STREAM_TAGS; group < GROUPS; group++) begin
          if (differences[group] != 0) begin
            if (after_shift_first < 0) begin
              after_shift_first = kumquat_bsel_tb.cycle;
              after_shift_names = names[group];
            end
            after_shift_cycles++;
            break;
          end
        end
        for (int group = STREAM_TAGS; group < GROUPS; group++) begin
          differences[group] = 0;
        end
      end

      for (int group = 0; group < GROUPS; group++) begin
        if (differences[group] != 0) begin
          differing_cycles[group]++;
          if (first_cycle[group] < 0) begin
            first_cycle[group] = kumquat_bsel_tb.cycle;
            first_names[group] = names[group];
          end
          if (differing_cycles[group] <= CYCLES_SHOWN) begin
            $display("lockstep: cycle %0d, %s differ in %0d items:%s", kumquat_bsel_tb.cycle, group_name[group],
                     differences[group], names[group]);
          end
        end
      end
      // Count the cycles in which the new gates hold their groups
      if (!kumquat_bsel_tb.dut.u_correlation.u_stream_gate.enable) begin
        stream_closed++;
      end
      if (!kumquat_bsel_tb.dut.u_correlation.u_search.u_search_gate.enable) begin
        search_closed++;
      end
      if (kumquat_bsel_tb.dut.reset) begin
        reset_cycles++;
      end
      cycles_compared++;
      last_compared = kumquat_bsel_tb.cycle;
    end
  end

  // Report every group
  final begin
    $display("LOCKSTEP cycles %0d from %0d to %0d", cycles_compared, first_compared, last_compared);
    $display("LOCKSTEP held stream %0d search %0d reset %0d", stream_closed, search_closed, reset_cycles);
    $display("LOCKSTEP shift cycles %0d first %0d", shift_cycles, first_shift);
    $display("LOCKSTEP after_shift differing_cycles %0d first %0d%s", after_shift_cycles, after_shift_first,
             after_shift_names);
    for (int group = 0; group < GROUPS; group++) begin
      $display("LOCKSTEP group %s differing_cycles %0d first %0d%s", group_name[group], differing_cycles[group],
               first_cycle[group], first_names[group]);
    end
  end

endmodule

bind kumquat_bsel_tb lockstep_compare u_lockstep ();
