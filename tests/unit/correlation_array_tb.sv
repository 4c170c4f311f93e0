// Correlation array unit testbench

module correlation_array_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kumquat_pkg::*;

  localparam int LATENCY = 29;
  localparam int MAXIMUM_REPORTS = 2048;

  // Subband patterns
  localparam int RANDOM = 0;
  localparam int SMALL = 1;
  localparam int ZERO = 2;
  localparam int COPHASE_1 = 3;
  localparam int COPHASE_2 = 4;
  localparam int COPHASE_3 = 5;
  localparam int ROTATE_1 = 6;
  localparam int IDENTICAL = 7;
  localparam int TIE = 8;
  localparam int FULL_NEGATIVE = 9;
  localparam int FULL_MIXED = 10;
  localparam int PATTERNS = 11;

  logic        clk;
  logic        reset;
  logic        sample_valid;
  logic [63:0] samples;
  logic [3:0]  sample_subband;
  logic [3:0]  sample_beam;
  logic        sample_first;
  logic        sample_last;
  logic        sample_drain_start;
  logic [2:0]  context_k;
  logic        context_restart;
  logic [7:0]  context_occasion;
  logic [15:0] context_complete;
  logic [15:0] context_overrun;
  logic        report_valid;
  logic [63:0] report;

  correlation_array dut (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (1'b0),
    .sample_valid       (sample_valid),
    .samples            (samples),
    .sample_subband     (sample_subband),
    .sample_beam        (sample_beam),
    .sample_first       (sample_first),
    .sample_last        (sample_last),
    .sample_drain_start (sample_drain_start),
    .context_k          (context_k),
    .context_restart    (context_restart),
    .context_occasion   (context_occasion),
    .context_complete   (context_complete),
    .context_overrun    (context_overrun),
    .report_valid       (report_valid),
    .report             (report)
  );

  // Bench state
  int unsigned random_state;
  int          in_phase [16][16][16][4];
  int          quadrature [16][16][16][4];
  int          pattern [16];
  int          stored [256][16];
  bit          flag [16];
  logic [63:0] expected [MAXIMUM_REPORTS];
  int          expected_count;
  int          checked_count;
  int          cycle;
  int          last_cycle [16];
  int          errors;
  int          latency_seen;
  int          last_report_cycle;
  int          closest_reports;
  int          drain_number;
  int          occasion;
  int          cophase_hypothesis [16];
  longint      cophase_score [16];
  bit          checking_cophase;

  // Draw from a fixed generator so every simulator sees the same stimulus
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic longint wrap(input longint value, input int bits);
    longint modulus;
    longint folded;
    modulus = longint'(1) << bits;
    folded = value & (modulus - 1);
    if (folded >= (modulus >> 1)) begin
      folded -= modulus;
    end
    return folded;
  endfunction

  function automatic int saturate24(input longint value);
    if (value > 8388607) begin
      return 8388607;
    end
    if (value < -8388608) begin
      return -8388608;
    end
    return int'(value);
  endfunction

  // Fill one subband with a pattern
  task automatic fill_subband(input int subband, input int kind);
    int scale;
    int base_i;
    int base_q;
    for (int beam = 0; beam < 16; beam++) begin
      scale = random_range(1, 4);
      for (int carrier = 0; carrier < 16; carrier++) begin
        base_i = random_range(-100, 100) / scale;
        base_q = random_range(-100, 100) / scale;
        for (int panel = 0; panel < 4; panel++) begin
          case (kind)
            SMALL: begin
              in_phase[subband][beam][carrier][panel] = random_range(-2, 2);
              quadrature[subband][beam][carrier][panel] = random_range(-2, 2);
            end
            ZERO: begin
              in_phase[subband][beam][carrier][panel] = 0;
              quadrature[subband][beam][carrier][panel] = 0;
            end
            COPHASE_1, COPHASE_2, COPHASE_3: begin
              if (panel == kind - COPHASE_1 + 1) begin
                in_phase[subband][beam][carrier][panel] = -base_i;
                quadrature[subband][beam][carrier][panel] = -base_q;
              end else begin
                in_phase[subband][beam][carrier][panel] = base_i;
                quadrature[subband][beam][carrier][panel] = base_q;
              end
            end
            ROTATE_1: begin
              if (panel == 1) begin
                in_phase[subband][beam][carrier][panel] = -base_q;
                quadrature[subband][beam][carrier][panel] = base_i;
              end else begin
                in_phase[subband][beam][carrier][panel] = base_i;
                quadrature[subband][beam][carrier][panel] = base_q;
              end
            end
            IDENTICAL: begin
              if (beam == 0) begin
                in_phase[subband][beam][carrier][panel] = random_range(-128, 127);
                quadrature[subband][beam][carrier][panel] = random_range(-128, 127);
              end else begin
                in_phase[subband][beam][carrier][panel] = in_phase[subband][0][carrier][panel];
                quadrature[subband][beam][carrier][panel] = quadrature[subband][0][carrier][panel];
              end
            end
            TIE: begin
              if (panel == 1) begin
                in_phase[subband][beam][carrier][panel] = base_i;
                quadrature[subband][beam][carrier][panel] = base_q;
              end else if (panel == 2) begin
                in_phase[subband][beam][carrier][panel] = -base_i;
                quadrature[subband][beam][carrier][panel] = -base_q;
              end else begin
                in_phase[subband][beam][carrier][panel] = 0;
                quadrature[subband][beam][carrier][panel] = 0;
              end
            end
            FULL_NEGATIVE: begin
              in_phase[subband][beam][carrier][panel] = -128;
              quadrature[subband][beam][carrier][panel] = -128;
            end
            FULL_MIXED: begin
              in_phase[subband][beam][carrier][panel] = (next_random() & 1) ? 127 : -128;
              quadrature[subband][beam][carrier][panel] = (next_random() & 1) ? 127 : -128;
            end
            default: begin
              in_phase[subband][beam][carrier][panel] = random_range(-128, 127);
              quadrature[subband][beam][carrier][panel] = random_range(-128, 127);
            end
          endcase
        end
      end
    end
    pattern[subband] = kind;
  endtask

  // Sum one beam over its subband
  task automatic beam_sums(input int subband, input int beam, output int sums [16]);
    int first_panel [6];
    int second_panel [6];
    int i_p;
    int q_p;
    int i_q;
    int q_q;
    first_panel = '{0, 0, 0, 1, 1, 2};
    second_panel = '{1, 2, 3, 2, 3, 3};
    for (int v = 0; v < 16; v++) begin
      sums[v] = 0;
    end
    for (int carrier = 0; carrier < 16; carrier++) begin
      for (int panel = 0; panel < 4; panel++) begin
        i_p = in_phase[subband][beam][carrier][panel];
        q_p = quadrature[subband][beam][carrier][panel];
        sums[panel] += i_p * i_p + q_p * q_p;
      end
      for (int pair = 0; pair < 6; pair++) begin
        i_p = in_phase[subband][beam][carrier][first_panel[pair]];
        q_p = quadrature[subband][beam][carrier][first_panel[pair]];
        i_q = in_phase[subband][beam][carrier][second_panel[pair]];
        q_q = quadrature[subband][beam][carrier][second_panel[pair]];
        sums[4 + pair] += i_p * i_q + q_p * q_q;
        sums[10 + pair] += q_p * i_q - i_p * q_q;
      end
    end
  endtask

  // Score one hypothesis
  function automatic longint score_of(input int values [16], input int hypothesis);
    int first_panel [6];
    int second_panel [6];
    int digit [4];
    int turn;
    longint total;
    first_panel = '{0, 0, 0, 1, 1, 2};
    second_panel = '{1, 2, 3, 2, 3, 3};
    digit[0] = 0;
    digit[1] = hypothesis & 3;
    digit[2] = (hypothesis >> 2) & 3;
    digit[3] = (hypothesis >> 4) & 3;
    total = longint'(values[0]) + values[1] + values[2] + values[3];
    for (int pair = 0; pair < 6; pair++) begin
      turn = (digit[first_panel[pair]] - digit[second_panel[pair]]) & 3;
      case (turn)
        0: total += 2 * longint'(values[4 + pair]);
        1: total -= 2 * longint'(values[10 + pair]);
        2: total -= 2 * longint'(values[4 + pair]);
        default: total += 2 * longint'(values[10 + pair]);
      endcase
    end
    return wrap(total, 28);
  endfunction

  // Predict the reports of one drain
  task automatic predict_drain(input int k, input bit restart, input int occasion_number,
                               input logic [15:0] complete, input logic [15:0] overrun);
    int sums [16];
    int values [16];
    int address;
    longint score;
    longint best_score;
    int best_beam;
    int best_hypothesis;
    bit restarted;
    logic [63:0] word;
    if (restart) begin
      for (int j = 0; j < 16; j++) begin
        flag[j] = 1'b0;
      end
    end
    for (int j = 0; j < 16; j++) begin
      best_score = 0;
      best_beam = 0;
      best_hypothesis = 0;
      restarted = complete[j] && !flag[j];
      for (int beam = 0; beam < 16; beam++) begin
        address = 16 * j + beam;
        beam_sums(j, beam, sums);
        for (int v = 0; v < 16; v++) begin
          if (complete[j]) begin
            if (flag[j]) begin
              stored[address][v] = saturate24(longint'(stored[address][v])
                                   + ((longint'(sums[v]) - stored[address][v]) >>> k));
            end else begin
              stored[address][v] = sums[v];
            end
            values[v] = stored[address][v];
          end else begin
            values[v] = flag[j] ? stored[address][v] : 0;
          end
        end
        for (int h = 0; h < 64; h++) begin
          score = score_of(values, h);
          if ((beam == 0 && h == 0) || score > best_score) begin
            best_score = score;
            best_beam = beam;
            best_hypothesis = h;
          end
        end
      end
      if (complete[j]) begin
        flag[j] = 1'b1;
      end
      word = '0;
      word[RES_OCCASION_HI:RES_OCCASION_LO] = 8'(occasion_number);
      word[RES_SUBBAND_HI:RES_SUBBAND_LO] = 4'(j);
      word[RES_BEAM_HI:RES_BEAM_LO] = 4'(best_beam);
      word[RES_HYP_HI:RES_HYP_LO] = 6'(best_hypothesis);
      word[RES_SCORE_HI:RES_SCORE_LO] = 28'(best_score);
      word[RES_RESTARTED] = restarted;
      word[RES_OVERRUN] = overrun[j];
      word[RES_INCOMPLETE] = !complete[j];
      expected[expected_count] = word;
      expected_count++;
      cophase_hypothesis[j] = best_hypothesis;
      cophase_score[j] = best_score;
    end
  endtask

  // Check the co-phasing cases against their closed form
  task automatic check_cophase();
    int sums [16];
    longint power;
    longint best_power;
    int best_beam;
    int hypothesis;
    for (int j = 0; j < 16; j++) begin
      if (pattern[j] >= COPHASE_1 && pattern[j] <= ROTATE_1) begin
        best_power = -1;
        best_beam = 0;
        for (int beam = 0; beam < 16; beam++) begin
          beam_sums(j, beam, sums);
          power = sums[0];
          if (power > best_power) begin
            best_power = power;
            best_beam = beam;
          end
        end
        case (pattern[j])
          COPHASE_1: hypothesis = 2;
          COPHASE_2: hypothesis = 8;
          COPHASE_3: hypothesis = 32;
          default: hypothesis = 3;
        endcase
        if (cophase_hypothesis[j] != hypothesis || cophase_score[j] != 16 * best_power) begin
          $display("ERROR subband %0d pattern %0d: hypothesis %0d score %0d, closed form %0d and %0d",
                   j, pattern[j], cophase_hypothesis[j], cophase_score[j], hypothesis, 16 * best_power);
          errors++;
        end else begin
          $display("  subband %0d: co-phasing gives hypothesis %0d, score 16P = %0d",
                   j, hypothesis, cophase_score[j]);
        end
      end
    end
  endtask

  // Drive one sample or a hold cycle
  task automatic drive_hold();
    sample_valid = 1'b0;
    samples = 'x;
    sample_subband = 'x;
    sample_beam = 'x;
    sample_first = 'x;
    sample_last = 'x;
    sample_drain_start = 'x;
    context_k = 'x;
    context_restart = 'x;
    context_occasion = 'x;
    context_complete = 'x;
    context_overrun = 'x;
    @(negedge clk);
  endtask

  task automatic drive_drain(input int k, input bit restart, input logic [15:0] complete,
                             input logic [15:0] overrun, input int hold_percent, input int reads);
    int subband;
    int beam;
    int carrier;
    for (int r = 0; r < reads; r++) begin
      while (random_range(0, 99) < hold_percent) begin
        drive_hold();
      end
      subband = r / 256;
      beam = (r / 16) % 16;
      carrier = r % 16;
      sample_valid = 1'b1;
      for (int panel = 0; panel < 4; panel++) begin
        samples[16 * panel + 8 +: 8] = 8'(in_phase[subband][beam][carrier][panel]);
        samples[16 * panel +: 8] = 8'(quadrature[subband][beam][carrier][panel]);
      end
      sample_subband = 4'(subband);
      sample_beam = 4'(beam);
      sample_first = carrier == 0;
      sample_last = carrier == 15;
      sample_drain_start = r == 0;
      if (r == 0) begin
        context_k = 3'(k);
        context_restart = restart;
        context_occasion = 8'(occasion);
        context_complete = complete;
        context_overrun = overrun;
      end else begin
        context_k = 'x;
        context_restart = 'x;
        context_occasion = 'x;
        context_complete = 'x;
        context_overrun = 'x;
      end
      @(negedge clk);
    end
  endtask

  // Run one drain from prediction to stimulus
  task automatic run_drain(input string name, input int k, input bit restart,
                           input logic [15:0] complete, input logic [15:0] overrun,
                           input int hold_percent, input int gap);
    for (int n = 0; n < gap; n++) begin
      drive_hold();
    end
    $display("drain %0d (%s): occasion %0d k %0d restart %0d complete %04h overrun %04h holds %0d%% gap %0d",
             drain_number, name, occasion, k, restart, complete, overrun, hold_percent, gap);
    predict_drain(k, restart, occasion, complete, overrun);
    if (checking_cophase) begin
      check_cophase();
    end
    drive_drain(k, restart, complete, overrun, hold_percent, 4096);
    drain_number++;
    occasion = (occasion + 1) % 256;
  endtask

  // Reset in the middle of a drain
  task automatic run_interrupted(input int reads);
    wait_idle();
    fill_random(1);
    $display("drain %0d (reset after %0d reads): occasion %0d", drain_number, reads, occasion);
    predict_drain(1, 1'b0, occasion, 16'hffff, 16'h0000);
    drive_drain(1, 1'b0, 16'hffff, 16'h0000, 10, reads);
    reset = 1'b1;
    expected_count = checked_count;
    repeat (3) drive_hold();
    reset = 1'b0;
    for (int j = 0; j < 16; j++) begin
      flag[j] = 1'b0;
    end
    drain_number++;
    occasion = 0;
  endtask

  task automatic wait_idle();
    int timeout;
    timeout = 0;
    while (checked_count < expected_count && timeout < 2000) begin
      drive_hold();
      timeout++;
    end
    if (checked_count < expected_count) begin
      $display("ERROR %0d reports missing", expected_count - checked_count);
      errors++;
      checked_count = expected_count;
    end
  endtask

  // Load extreme averages behind the flags
  task automatic load_extremes();
    logic [383:0] word;
    int value;
    for (int address = 0; address < 256; address++) begin
      for (int v = 0; v < 16; v++) begin
        case (random_range(0, 3))
          0: value = 8388607;
          1: value = -8388608;
          2: value = random_range(-8388608, 8388607);
          default: value = stored[address][v];
        endcase
        stored[address][v] = value;
        word[24 * v +: 24] = 24'(value);
      end
      dut.u_average.memory[0].u_memory.u_macro.mem[address] = word[127:0];
      dut.u_average.memory[1].u_memory.u_macro.mem[address] = word[255:128];
      dut.u_average.memory[2].u_memory.u_macro.mem[address] = word[383:256];
    end
  endtask

  // Fill every subband with random patterns
  task automatic fill_random(input int kinds);
    for (int j = 0; j < 16; j++) begin
      fill_subband(j, random_range(0, kinds - 1));
    end
  endtask

  // Clock
  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Check every report as it leaves
  always @(posedge clk) begin
    if (!reset) begin
      if (dut.u_average.read_enable === 1'b1 && dut.u_average.write_enable === 1'b1) begin
        $display("ERROR cycle %0d: a correlation macro sees a read and a write", cycle);
        errors++;
      end
      if (sample_valid === 1'b1 && sample_last === 1'b1 && sample_beam === 4'd15) begin
        last_cycle[sample_subband] = cycle;
      end
      if ($isunknown(report_valid)) begin
        $display("ERROR cycle %0d: report_valid is unknown", cycle);
        errors++;
      end else if (report_valid) begin
        if ($isunknown(report)) begin
          $display("ERROR cycle %0d: report holds unknown bits %h", cycle, report);
          errors++;
        end
        if (checked_count >= expected_count) begin
          $display("ERROR cycle %0d: unexpected report %h", cycle, report);
          errors++;
        end else begin
          if (report !== expected[checked_count]) begin
            $display("ERROR cycle %0d: report %h, expected %h", cycle, report, expected[checked_count]);
            errors++;
          end
          if (cycle - last_cycle[report[RES_SUBBAND_HI:RES_SUBBAND_LO]] != LATENCY) begin
            $display("ERROR cycle %0d: latency %0d", cycle,
                     cycle - last_cycle[report[RES_SUBBAND_HI:RES_SUBBAND_LO]]);
            errors++;
          end
          latency_seen = cycle - last_cycle[report[RES_SUBBAND_HI:RES_SUBBAND_LO]];
          if (checked_count > 0 && cycle - last_report_cycle < closest_reports) begin
            closest_reports = cycle - last_report_cycle;
          end
          last_report_cycle = cycle;
          checked_count++;
        end
      end
    end
    cycle++;
  end

  // Stimulus
  initial begin
    int seed;
    int drains;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("drains=%d", drains)) begin
      drains = 8;
    end
    random_state = 32'h9e3779b9 ^ seed;
    errors = 0;
    expected_count = 0;
    checked_count = 0;
    cycle = 0;
    closest_reports = 1 << 30;
    drain_number = 0;
    occasion = 0;
    checking_cophase = 1'b0;
    for (int j = 0; j < 16; j++) begin
      flag[j] = 1'b0;
    end
    $display("correlation_array_tb: seed %0d, %0d random drains", seed, drains);

    // Reset
    reset = 1'b1;
    drive_hold();
    repeat (4) drive_hold();
    reset = 1'b0;
    repeat (3) drive_hold();

    // Plain traffic and back-to-back drains
    fill_random(1);
    run_drain("first, no holds", 3, 1'b1, 16'hffff, 16'h0000, 0, 0);
    fill_random(1);
    run_drain("back to back", 5, 1'b0, 16'hb7f3, 16'h4808, 20, 0);
    fill_random(2);
    run_drain("back to back, k 0", 0, 1'b0, 16'hfff7, 16'h0000, 0, 0);

    // Restart with incomplete subbands on both flag states
    fill_random(1);
    run_drain("restart, half complete", 2, 1'b1, 16'h0f0f, 16'h00f0, 10, 0);
    fill_random(1);
    run_drain("stored and zero searches", 7, 1'b0, 16'h00ff, 16'hff00, 0, 5);

    // Ties and co-phasing
    wait_idle();
    for (int j = 0; j < 16; j++) begin
      fill_subband(j, j < PATTERNS ? j : RANDOM);
    end
    checking_cophase = 1'b1;
    run_drain("patterns", 4, 1'b1, 16'hffff, 16'h0000, 0, 0);
    checking_cophase = 1'b0;

    // Averages from extremes at every k
    for (int k = 0; k < 8; k++) begin
      wait_idle();
      load_extremes();
      for (int j = 0; j < 16; j++) begin
        fill_subband(j, (j % 3 == 0) ? FULL_NEGATIVE : ((j % 3 == 1) ? FULL_MIXED : ZERO));
      end
      run_drain("extremes", k, 1'b0, 16'hffff, 16'h0000, 5, 2);
    end

    // Reset mid-drain, then search a partly complete occasion with every flag clear
    run_interrupted(2000);
    fill_random(PATTERNS);
    run_drain("after reset", 6, 1'b0, 16'h5a5a, 16'h0000, 0, 0);

    // Random drains
    for (int n = 0; n < drains; n++) begin
      int hold_percent;
      int gap;
      int k;
      bit restart;
      logic [15:0] complete;
      logic [15:0] overrun;
      fill_random(PATTERNS);
      hold_percent = random_range(0, 2) == 0 ? 0 : random_range(1, 40);
      gap = random_range(0, 1) == 0 ? 0 : random_range(1, 300);
      complete = random_range(0, 2) == 0 ? 16'(next_random()) : 16'hffff;
      overrun = 16'(next_random());
      overrun &= 16'(next_random());
      k = random_range(0, 7);
      restart = random_range(0, 4) == 0;
      run_drain("random", k, restart, complete, overrun, hold_percent, gap);
    end

    wait_idle();
    repeat (50) drive_hold();
    $display("checked %0d of %0d reports, latency %0d cycles, closest reports %0d cycles apart, %0d errors",
             checked_count, expected_count, latency_seen, closest_reports, errors);
    if (errors != 0 || checked_count != expected_count) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
