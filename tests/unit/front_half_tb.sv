// Front half unit bench

module front_half_tb;

  import kumquat_pkg::*;

  localparam int PERIOD_PS = 904;
  localparam int READS = 4096;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [1:0]          inst_id = 2'd0;
  logic [CHAIN_W-1:0]  chain_in = '0;
  logic [CHAIN_W-1:0]  chain_out;
  logic [RESULT_W-1:0] result_in = '0;
  logic [RESULT_W-1:0] result_out;
  logic                scan_en = 1'b0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;

  kumquat_bsel dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .inst_id    (inst_id),
    .chain_in   (chain_in),
    .chain_out  (chain_out),
    .result_in  (result_in),
    .result_out (result_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_PS / 2) clk = !clk;

  // Bench settings
  int write_latency = WRITE_LATENCY;
  int seed = 1;
  int slot_busy_percent = 30;
  logic slot_idle_at_report = 1'b0;
  int errors = 0;
  int cycle_number = 0;

  // Input history, index 1 is the previous cycle
  logic [CHAIN_W-1:0]  chain_previous [1:2];
  logic [RESULT_W-1:0] result_previous [1:2];
  logic                rst_previous [1:2];
  logic [RESULT_W-1:0] result_expected;
  logic                result_expected_known = 1'b0;

  // Model: configuration
  logic       pending_valid;
  logic [3:0] pending_shift;
  logic [2:0] pending_k;
  logic       pending_restart;
  logic [3:0] active_shift;
  logic [2:0] active_k;
  logic       active_restart;

  // Model: fill
  logic       fill_open;
  int         next_occasion;
  int         fill_occasion;
  int         subband_count [16];
  logic       subband_overrun [16];

  // Model: waiting and running occasions
  logic       waiting;
  int         waiting_close_cycle;
  int         waiting_occasion;
  logic [2:0] waiting_k;
  logic       waiting_restart;
  logic [15:0] waiting_complete;
  logic [15:0] waiting_overrun;
  logic       running;
  int         read_count;
  int         running_occasion;
  logic [2:0] running_k;
  logic       running_restart;
  logic [15:0] running_complete;
  logic [15:0] running_overrun;

  // Model: scheduled writes, by cycle modulo 16
  logic         write_due [16];
  logic [1:0]   write_due_panel [16];
  logic [7:0]   write_due_address [16];
  logic [255:0] write_due_data [16];

  // Model: buffer image
  logic [255:0] memory_word [4][256];
  logic         memory_known [4][256];

  // Model: sample stream, by cycle modulo 4
  logic         sample_due [4];
  logic [63:0]  sample_due_data [4];
  logic [3:0]   sample_due_known [4];
  logic [11:0]  sample_due_index [4];

  // Model: reports
  int           report_occasion_fifo [$];
  int           report_subband_fifo [$];
  logic         report_incomplete_fifo [$];
  logic         report_overrun_fifo [$];
  int           report_last_read_fifo [$];
  logic [61:0]  queue_model [$];
  int           queue_last_read [$];
  int           placement_latency = -1;
  logic         dropped_flag;
  int           report_latency = -1;

  // Tallies
  int writes_checked = 0;
  int reads_checked = 0;
  int samples_checked = 0;
  int holds_seen = 0;
  int beats_dropped = 0;
  int occasions_discarded = 0;
  int drains_started = 0;
  int reports_checked = 0;
  int reports_dropped = 0;
  int reports_placed = 0;
  int flagged_reports = 0;
  int first_kept_after_reset = -1;
  int restarts_seen = 0;

  // Literal reference of the transform: DFT over both axes, then 21-bit round half up
  function automatic logic [255:0] reference_word(logic [SAMPLES_W-1:0] samples, int shift);
    logic [255:0] word;
    for (int b = 0; b < 16; b++) begin
      int kr;
      int kc;
      int sum_real;
      int sum_imag;
      kr = b / 4;
      kc = b % 4;
      sum_real = 0;
      sum_imag = 0;
      for (int e = 0; e < 16; e++) begin
        int element_real;
        int element_imag;
        int m;
        element_real = int'(signed'(samples[32*e+16 +: 16]));
        element_imag = int'(signed'(samples[32*e +: 16]));
        m = ((e / 4) * kr + (e % 4) * kc) % 4;
        case (m)
          0: begin
            sum_real += element_real;
            sum_imag += element_imag;
          end
          1: begin
            sum_real += element_imag;
            sum_imag -= element_real;
          end
          2: begin
            sum_real -= element_real;
            sum_imag -= element_imag;
          end
          default: begin
            sum_real -= element_imag;
            sum_imag += element_real;
          end
        endcase
      end
      word[16*b+8 +: 8] = saturate_round(sum_real, shift);
      word[16*b +: 8] = saturate_round(sum_imag, shift);
    end
    return word;
  endfunction

  function automatic logic [7:0] saturate_round(int value, int shift);
    logic signed [20:0] wide;
    int rounded;
    wide = 21'(value) + 21'((1 << shift) >> 1);
    rounded = int'(wide >>> shift);
    if (rounded > 127) begin
      rounded = 127;
    end
    if (rounded < -128) begin
      rounded = -128;
    end
    return 8'(rounded);
  endfunction

  // Report a mismatch
  task automatic fail(string message);
    // The reset stages hold unknowns until the second edge, so nothing is judged before it.
    if (cycle_number <= 2) begin
      return;
    end
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle_number, message);
    end
  endtask

  // Clear the model as the copy does at the end of a reset cycle
  task automatic model_reset();
    pending_valid = 1'b0;
    pending_restart = 1'b0;
    active_shift = SHIFT_DEFAULT;
    active_k = K_DEFAULT;
    active_restart = 1'b0;
    fill_open = 1'b0;
    next_occasion = 0;
    fill_occasion = 0;
    for (int j = 0; j < 16; j++) begin
      subband_count[j] = 0;
      subband_overrun[j] = 1'b0;
    end
    waiting = 1'b0;
    running = 1'b0;
    read_count = 0;
    for (int i = 0; i < 16; i++) begin
      if (i != cycle_number % 16) begin
        write_due[i] = 1'b0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      sample_due[i] = 1'b0;
    end
    report_occasion_fifo.delete();
    report_subband_fifo.delete();
    report_incomplete_fifo.delete();
    report_overrun_fifo.delete();
    report_last_read_fifo.delete();
    queue_model.delete();
    queue_last_read.delete();
    dropped_flag = 1'b0;
  endtask

  // Check the buffer pins and the sample stream of this cycle
  task automatic model_buffer_cycle(output logic running_now, output int reads_before, output logic waiting_now);
    int slot;
    logic write_now;
    logic issue;
    logic [7:0] read_address;
    slot = cycle_number % 16;
    write_now = write_due[slot];

    // Start a waiting occasion
    if (waiting && (cycle_number >= waiting_close_cycle + DRAIN_DELAY) && !running) begin
      waiting = 1'b0;
      running = 1'b1;
      read_count = 0;
      running_occasion = waiting_occasion;
      running_k = waiting_k;
      running_restart = waiting_restart;
      running_complete = waiting_complete;
      running_overrun = waiting_overrun;
      drains_started++;
      $display("cycle %0d: drain of occasion %0d starts, k %0d, restart %b", cycle_number, running_occasion, running_k, running_restart);
    end
    running_now = running;
    reads_before = read_count;
    waiting_now = waiting;
    issue = running && !write_now;
    if (running && write_now) begin
      holds_seen++;
    end
    read_address = 8'({read_count[11:8], read_count[3:0]});

    // Compare macro pins
    for (int p = 0; p < 4; p++) begin
      logic expect_write;
      logic expect_enable;
      expect_write = write_now && (write_due_panel[slot] == 2'(p));
      expect_enable = expect_write || issue;
      if (dut.u_buffer.macro_enable[p] !== expect_enable || dut.u_buffer.macro_write[p] !== expect_write) begin
        fail($sformatf("panel %0d enable %b write %b, expected %b %b", p, dut.u_buffer.macro_enable[p], dut.u_buffer.macro_write[p], expect_enable, expect_write));
      end else if (expect_write) begin
        if (dut.u_buffer.macro_address[p] !== write_due_address[slot] || dut.u_buffer.write_data !== write_due_data[slot]) begin
          fail($sformatf("panel %0d write address %0d, expected %0d, or data differs", p, dut.u_buffer.macro_address[p], write_due_address[slot]));
        end
        writes_checked++;
      end else if (issue) begin
        if (dut.u_buffer.macro_address[p] !== read_address) begin
          fail($sformatf("panel %0d read address %0d, expected %0d", p, dut.u_buffer.macro_address[p], read_address));
        end
        reads_checked++;
      end
    end

    // Compare the sample stream
    if (dut.u_correlation.sample_valid !== sample_due[cycle_number % 4]) begin
      fail($sformatf("sample_valid %b, expected %b", dut.u_correlation.sample_valid, sample_due[cycle_number % 4]));
    end else if (sample_due[cycle_number % 4]) begin
      logic [11:0] index;
      index = sample_due_index[cycle_number % 4];
      for (int p = 0; p < 4; p++) begin
        if (sample_due_known[cycle_number % 4][p] && dut.u_correlation.samples[16*p +: 16] !== sample_due_data[cycle_number % 4][16*p +: 16]) begin
          fail($sformatf("read %0d panel %0d sample %h, expected %h", index, p, dut.u_correlation.samples[16*p +: 16], sample_due_data[cycle_number % 4][16*p +: 16]));
        end
      end
      if (dut.u_correlation.sample_subband !== index[11:8] || dut.u_correlation.sample_beam !== index[7:4]
          || dut.u_correlation.sample_first !== (index[3:0] == 4'd0) || dut.u_correlation.sample_last !== (index[3:0] == 4'd15)
          || dut.u_correlation.sample_drain_start !== (index == 12'd0)) begin
        fail($sformatf("read %0d tags differ", index));
      end
      if (index == 12'd0) begin
        if (dut.u_correlation.context_occasion !== 8'(running_occasion) || dut.u_correlation.context_k !== running_k
            || dut.u_correlation.context_restart !== running_restart || dut.u_correlation.context_complete !== running_complete
            || dut.u_correlation.context_overrun !== running_overrun) begin
          fail("drain context differs");
        end
      end
      samples_checked++;
    end
    sample_due[cycle_number % 4] = 1'b0;

    // Apply the write
    if (write_now) begin
      memory_word[write_due_panel[slot]][write_due_address[slot]] = write_due_data[slot];
      memory_known[write_due_panel[slot]][write_due_address[slot]] = 1'b1;
      write_due[slot] = 1'b0;
    end

    // Issue the read and expect its samples two cycles later
    if (issue) begin
      int due;
      due = (cycle_number + 2) % 4;
      sample_due[due] = 1'b1;
      sample_due_index[due] = 12'(read_count);
      for (int p = 0; p < 4; p++) begin
        sample_due_known[due][p] = memory_known[p][read_address];
        sample_due_data[due][16*p +: 16] = memory_word[p][read_address][16*read_count[7:4] +: 16];
      end
      if (read_count % 256 == 255) begin
        report_occasion_fifo.push_back(running_occasion);
        report_subband_fifo.push_back(read_count / 256);
        report_incomplete_fifo.push_back(!running_complete[read_count / 256]);
        report_overrun_fifo.push_back(running_overrun[read_count / 256]);
        report_last_read_fifo.push_back(cycle_number);
      end
      read_count++;
      if (read_count == READS) begin
        running = 1'b0;
      end
    end
  endtask

  // Keep stage: the beat presented in the previous cycle
  task automatic model_keep_cycle(logic in_reset, logic running_now, int reads_before, logic waiting_now);
    logic [CHAIN_W-1:0] beat;
    beat = chain_previous[1];
    if (!beat[BIT_VALID] || beat[INSTANCE_HI:INSTANCE_LO] != inst_id || in_reset) begin
      return;
    end
    if (first_kept_after_reset < 0) begin
      first_kept_after_reset = cycle_number - 1;
    end

    // Configuration packet
    if (beat[BIT_CONFIG]) begin
      pending_restart = pending_valid ? (pending_restart | beat[CFG_RESTART]) : beat[CFG_RESTART];
      pending_valid = 1'b1;
      pending_shift = beat[CFG_SHIFT_HI:CFG_SHIFT_LO];
      pending_k = beat[CFG_K_HI:CFG_K_LO];
      return;
    end

    // Data beat
    begin
      int subband;
      logic busy;
      subband = int'(beat[SUBCARRIER_HI:SUBCARRIER_HI-3]);
      if (!fill_open) begin
        fill_open = 1'b1;
        fill_occasion = next_occasion;
        next_occasion = (next_occasion + 1) % 256;
        if (pending_valid) begin
          active_shift = pending_shift;
          active_k = pending_k;
        end
        active_restart = pending_valid && pending_restart;
        pending_valid = 1'b0;
        pending_restart = 1'b0;
        for (int j = 0; j < 16; j++) begin
          subband_count[j] = 0;
          subband_overrun[j] = 1'b0;
        end
      end
      busy = waiting_now || (running_now && reads_before < 256 * (subband + 1));
      if (busy) begin
        subband_overrun[subband] = 1'b1;
        beats_dropped++;
      end else begin
        int slot;
        slot = (cycle_number - 1 + write_latency) % 16;
        write_due[slot] = 1'b1;
        write_due_panel[slot] = beat[PANEL_HI:PANEL_LO];
        write_due_address[slot] = beat[SUBCARRIER_HI:SUBCARRIER_LO];
        write_due_data[slot] = reference_word(beat[SAMPLES_W-1:0], int'(active_shift));
        if (subband_count[subband] < 64) begin
          subband_count[subband]++;
        end
      end
      if (beat[BIT_LAST]) begin
        fill_open = 1'b0;
        if (waiting_now) begin
          occasions_discarded++;
          $display("cycle %0d: occasion %0d closes while another waits and is discarded", cycle_number, fill_occasion);
        end else begin
          waiting = 1'b1;
          waiting_close_cycle = cycle_number - 1;
          waiting_occasion = fill_occasion;
          waiting_k = active_k;
          waiting_restart = active_restart;
          for (int j = 0; j < 16; j++) begin
            waiting_complete[j] = subband_count[j] >= 64;
            waiting_overrun[j] = subband_overrun[j];
          end
          $display("cycle %0d: occasion %0d closes, complete %h, overrun %h", cycle_number, fill_occasion, waiting_complete, waiting_overrun);
        end
      end
    end
  endtask

  // Merger: check the slot leaving now and predict the next one
  task automatic model_merger_cycle(logic in_reset);
    logic place;
    if (result_expected_known && result_out !== result_expected) begin
      fail($sformatf("result_out %h, expected %h", result_out, result_expected));
    end
    place = !result_previous[1][RES_VALID] && (queue_model.size() != 0) && !in_reset;
    if (place) begin
      int last_read;
      result_expected = {1'b1, inst_id, queue_model.pop_front()};
      last_read = queue_last_read.pop_front();
      if (last_read >= 0 && (placement_latency < 0 || cycle_number + 1 - last_read < placement_latency)) begin
        placement_latency = cycle_number + 1 - last_read;
      end
      reports_placed++;
    end else begin
      result_expected = result_previous[1];
    end
    result_expected_known = 1'b1;

    // Take the report of this cycle
    if (dut.u_correlation.report_valid === 1'b1) begin
      logic [63:0] report;
      int last_read;
      last_read = -1;
      report = dut.u_correlation.report;
      if (report_subband_fifo.size() == 0) begin
        fail("report without a finished subband");
      end else begin
        int latency;
        last_read = report_last_read_fifo.pop_front();
        latency = cycle_number - last_read;
        if (report_latency < 0) begin
          report_latency = latency;
          $display("cycle %0d: first report, %0d cycles after its subband's last read", cycle_number, latency);
        end else if (latency != report_latency) begin
          fail($sformatf("report latency %0d, earlier %0d", latency, report_latency));
        end
        if (int'(report[RES_OCCASION_HI:RES_OCCASION_LO]) != report_occasion_fifo.pop_front()
            || int'(report[RES_SUBBAND_HI:RES_SUBBAND_LO]) != report_subband_fifo.pop_front()
            || report[RES_INCOMPLETE] != report_incomplete_fifo.pop_front()
            || report[RES_OVERRUN] != report_overrun_fifo.pop_front()) begin
          fail($sformatf("report %h has the wrong occasion, subband or status", report));
        end
        if (report[RES_RESTARTED]) begin
          restarts_seen++;
        end
        reports_checked++;
      end
      if (queue_model.size() < 2) begin
        queue_model.push_back({report[61:3], dropped_flag, report[1:0]});
        queue_last_read.push_back(last_read);
        if (dropped_flag) begin
          flagged_reports++;
        end
        dropped_flag = 1'b0;
      end else begin
        dropped_flag = 1'b1;
        reports_dropped++;
      end
    end
  endtask

  // One clock cycle: check, drive, then step the model
  task automatic cycle(logic [CHAIN_W-1:0] beat, logic reset_pin);
    logic [RESULT_W-1:0] slot;
    logic in_reset;
    logic running_now;
    logic waiting_now;
    int reads_before;
    @(negedge clk);
    cycle_number++;
    in_reset = !rst_previous[2];

    // Repeater
    if (chain_out !== chain_previous[2]) begin
      fail("chain_out differs from chain_in two cycles earlier");
    end

    model_buffer_cycle(running_now, reads_before, waiting_now);
    model_merger_cycle(in_reset);

    // Drive this cycle's inputs
    slot = {($urandom % 100) < slot_busy_percent, 64'({$urandom, $urandom})};
    if (slot_idle_at_report) begin
      slot[RES_VALID] = !(report_latency >= 0 && report_last_read_fifo.size() != 0
                          && report_last_read_fifo[0] + report_latency == cycle_number + 1);
    end
    chain_in = beat;
    result_in = slot;
    rst_n = reset_pin;

    model_keep_cycle(in_reset, running_now, reads_before, waiting_now);
    if (in_reset) begin
      model_reset();
    end

    chain_previous[2] = chain_previous[1];
    chain_previous[1] = beat;
    result_previous[2] = result_previous[1];
    result_previous[1] = slot;
    rst_previous[2] = rst_previous[1];
    rst_previous[1] = reset_pin;
  endtask

  // Traffic for other copies, or an empty slot
  function automatic logic [CHAIN_W-1:0] foreign_beat();
    logic [CHAIN_W-1:0] beat;
    for (int i = 0; i < CHAIN_W / 32 + 1; i++) begin
      beat[32*i +: 32] = $urandom;
    end
    if (beat[BIT_VALID]) begin
      beat[INSTANCE_HI:INSTANCE_LO] = inst_id + 2'(1 + $urandom % 3);
    end
    return beat;
  endfunction

  // Sixteen elements, random or at full scale
  function automatic logic [SAMPLES_W-1:0] random_samples();
    logic [SAMPLES_W-1:0] samples;
    int style;
    style = $urandom % 8;
    for (int e = 0; e < 32; e++) begin
      logic [15:0] value;
      case (style)
        0: value = 16'h7fff;
        1: value = 16'h8000;
        2: value = ($urandom % 2) ? 16'h7fff : 16'h8000;
        3: value = 16'(($urandom % 3) * 16'h7fff);
        default: value = 16'($urandom);
      endcase
      samples[16*e +: 16] = value;
    end
    return samples;
  endfunction

  function automatic logic [CHAIN_W-1:0] data_beat(int panel, int subcarrier, logic first, logic last);
    logic [CHAIN_W-1:0] beat;
    beat = '0;
    beat[BIT_VALID] = 1'b1;
    beat[INSTANCE_HI:INSTANCE_LO] = inst_id;
    beat[PANEL_HI:PANEL_LO] = 2'(panel);
    beat[SUBCARRIER_HI:SUBCARRIER_LO] = 8'(subcarrier);
    beat[BIT_FIRST] = first;
    beat[BIT_LAST] = last;
    beat[SAMPLES_W-1:0] = random_samples();
    return beat;
  endfunction

  function automatic logic [CHAIN_W-1:0] packet_beat(int shift, int k, logic restart);
    logic [CHAIN_W-1:0] beat;
    beat = foreign_beat();
    beat[BIT_VALID] = 1'b1;
    beat[BIT_CONFIG] = 1'b1;
    beat[INSTANCE_HI:INSTANCE_LO] = inst_id;
    beat[CFG_SHIFT_HI:CFG_SHIFT_LO] = 4'(shift);
    beat[CFG_K_HI:CFG_K_LO] = 3'(k);
    beat[CFG_RESTART] = restart;
    return beat;
  endfunction

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      cycle(foreign_beat(), 1'b1);
    end
  endtask

  // One occasion in ascending subbands, a beat every spacing cycles on average
  task automatic send_occasion(int spacing, int missing_subband, logic repeat_first, logic packet_inside);
    int count;
    count = 0;
    for (int subcarrier = 0; subcarrier < 256; subcarrier++) begin
      for (int panel = 0; panel < 4; panel++) begin
        logic last;
        count++;
        last = count == 1024;
        if (subcarrier / 16 == missing_subband && panel == 3 && subcarrier % 16 == 5 && !last) begin
          continue;
        end
        cycle(data_beat(panel, subcarrier, count == 1 || (repeat_first && subcarrier % 16 == 0), last), 1'b1);
        if (packet_inside && count == 500) begin
          cycle(packet_beat(3, 5, 1'b1), 1'b1);
        end
        idle(spacing - 1 + (($urandom % 3) == 0 ? 1 : 0));
      end
    end
  endtask

  // Beats for this copy in every cycle around a reset
  task automatic reset_in_traffic(int low_cycles);
    int a_cycle;
    int b_cycle;
    for (int i = 0; i < 6; i++) begin
      cycle(data_beat(i % 4, 16 * 15 + i, 1'b0, 1'b0), 1'b1);
    end
    a_cycle = cycle_number + 1;
    for (int i = 0; i < low_cycles; i++) begin
      cycle(data_beat(i % 4, 16 * 15 + i % 16, 1'b0, 1'b0), 1'b0);
    end
    b_cycle = cycle_number;
    first_kept_after_reset = -1;
    for (int i = 0; i < 8; i++) begin
      cycle(data_beat(i % 4, 16 * 15 + i, 1'b0, 1'b0), 1'b1);
    end
    $display("rst_n low in cycles %0d to %0d, first beat kept after reset presented in cycle %0d", a_cycle, b_cycle, first_kept_after_reset);
    if (first_kept_after_reset != b_cycle + 2) begin
      fail("first beat kept after reset is not the one presented in b + 2");
    end
  endtask

  initial begin
    if ($value$plusargs("write_latency=%d", write_latency)) begin
      $display("expecting writes %0d cycles after the beat", write_latency);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inst=%d", inst_id));
    void'($urandom(seed));
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 256; a++) begin
        memory_known[p][a] = 1'b0;
      end
    end
    for (int i = 0; i < 16; i++) begin
      write_due[i] = 1'b0;
    end
    chain_previous[1] = '0;
    chain_previous[2] = '0;
    result_previous[1] = '0;
    result_previous[2] = '0;
    rst_previous[1] = 1'b0;
    rst_previous[2] = 1'b0;
    model_reset();
    $display("front half bench: seed %0d, instance %0d", seed, inst_id);

    // Hold reset with traffic on both chains
    for (int i = 0; i < 6; i++) begin
      cycle(foreign_beat(), 1'b0);
    end
    idle(4);

    // Two packets before a fill, then a full occasion
    $display("phase 1: two packets, full occasion at shift 0");
    cycle(packet_beat(15, 3, 1'b1), 1'b1);
    idle(2);
    cycle(packet_beat(0, 2, 1'b0), 1'b1);
    idle(3);
    send_occasion(2, -1, 1'b0, 1'b0);

    // Next occasion straight after, paced so that its first subbands overrun
    $display("phase 2: next occasion during the drain, shift 12");
    cycle(packet_beat(12, 1, 1'b0), 1'b1);
    slot_busy_percent = 100;
    send_occasion(5, 9, 1'b1, 1'b0);
    slot_busy_percent = 30;

    // A single-beat occasion while the previous one waits
    $display("phase 3: occasion closing while another waits");
    cycle(data_beat(0, 0, 1'b1, 1'b1), 1'b1);
    idle(3);

    // Shift 6, then reset in the middle of the fill and the drain
    $display("phase 4: reset mid-drain and mid-fill");
    cycle(packet_beat(6, 7, 1'b1), 1'b1);
    for (int subcarrier = 0; subcarrier < 40; subcarrier++) begin
      cycle(data_beat(subcarrier % 4, subcarrier / 4 + 176, subcarrier == 0, 1'b0), 1'b1);
      idle(3);
    end
    idle(1500);
    reset_in_traffic(5);

    // Fresh occasion 0 after reset at the default shift
    idle(20);
    $display("phase 5: occasion after reset, default settings, a packet in the middle of the fill");
    cycle(foreign_beat(), 1'b1);
    send_occasion(1, 3, 1'b0, 1'b1);
    idle(READS + 300);

    // Shift 15, then fill the queue and place a report in each cycle that one arrives
    $display("phase 6: shift 15 and the restart held over from the earlier packet, reports arriving at a full queue that places one");
    cycle(packet_beat(15, 0, 1'b0), 1'b1);
    send_occasion(1, -1, 1'b0, 1'b0);
    begin
      int reports_before;
      int dropped_before;
      reports_before = reports_checked;
      slot_busy_percent = 100;
      while (reports_checked < reports_before + 3) begin
        idle(1);
      end
      dropped_before = reports_dropped;
      slot_idle_at_report = 1'b1;
      while (reports_checked < reports_before + 16) begin
        idle(1);
      end
      idle(2);
      slot_idle_at_report = 1'b0;
      slot_busy_percent = 30;
      if (reports_dropped != dropped_before) begin
        fail("a report was dropped although a placement made room");
      end
    end
    idle(600);

    $display("writes %0d, reads %0d, samples %0d, holds %0d, beats dropped %0d, occasions discarded %0d, drains %0d",
             writes_checked, reads_checked, samples_checked, holds_seen, beats_dropped, occasions_discarded, drains_started);
    $display("reports checked %0d, placed %0d, dropped %0d, carrying reports_dropped %0d, restarted %0d",
             reports_checked, reports_placed, reports_dropped, flagged_reports, restarts_seen);
    $display("report enters the queue %0d cycles after its subband's last read, and reaches result_out %0d cycles after it at the earliest",
             report_latency, placement_latency);
    if (holds_seen == 0 || beats_dropped == 0 || occasions_discarded == 0 || reports_dropped == 0 || flagged_reports == 0 || reports_checked < 32) begin
      fail("a scenario did not happen");
    end
    if (errors == 0) begin
      $display("front half bench: PASS");
    end else begin
      $display("front half bench: FAIL, %0d errors", errors);
      $error("front half bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(longint'(PERIOD_PS) * 200000);
    $error("watchdog: the bench did not finish");
    $finish;
  end

endmodule
