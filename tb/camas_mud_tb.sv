`timescale 1ns/1ps
// Self-checking testbench of the detector, driven at its ports.
module camas_mud_tb;

  // PORTS
  logic        clk_core = 0;
  logic        clk_cfg = 0;
  logic        clk_rx = 0;
  logic        scan_clk = 0;
  logic        rst_core_n = 0;
  logic        rst_cfg_n = 0;
  logic        rst_rx_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
  logic [31:0] rx_data = 0;
  logic [2:0]  rx_carrier = 0;
  logic        rx_burst_start = 0;
  logic        rx_valid = 0;
  logic [39:0] sb_data;
  logic        sb_valid;
  logic        sb_ready = 0;
  logic [11:0] cfg_awaddr = 0;
  logic        cfg_awvalid = 0;
  logic        cfg_awready;
  logic [31:0] cfg_wdata = 0;
  logic [3:0]  cfg_wstrb = 0;
  logic        cfg_wvalid = 0;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready = 0;
  logic [11:0] cfg_araddr = 0;
  logic        cfg_arvalid = 0;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready = 0;
  logic        cfg_irq;

  camas_mud dut (.*);

  // CONSTANTS
  localparam real RX_PERIOD = 19.23;
  localparam real RX_INPUT_DELAY = 8.7;
  localparam real RESET_MIN_NS = 200.0;
  localparam int WINDOW = 160;
  localparam int RECORD_WORDS = 59;
  localparam int TOO_LATE_SAMPLES = 84;
  localparam int SYMBOL_RX_CYCLES = 192;
  localparam int BURST_CYCLES = 3265;      // two passes, 10 or more multipliers

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] TABLE_EN_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h010;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h014;
  localparam logic [11:0] CARRIER_CFG_ADDR = 12'h040;
  localparam logic [11:0] DROP_COUNT_ADDR = 12'h080;
  localparam logic [11:0] RECORD_COUNT_ADDR = 12'h0C0;
  localparam logic [11:0] COEF_ADDR = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h4D55_4403;
  localparam logic [31:0] IRQ_ENABLE_RESET = 32'h0000_0000;
  localparam logic [31:0] IRQ_MASK = 32'h8000_0000;
  localparam logic [31:0] IRQ_ENABLE_BITS = 32'h8001_FFFF;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int ABANDONED = -1;
  localparam int NO_CHECK = -2;

  // RUN STATE
  string test_name;
  string case_name;
  string phase = "start";
  real core_period = 12.0;
  real watchdog_ms = 20.0;
  bit finished = 0;
  bit verbose = 0;
  int mismatches_allowed = 0;
  int mismatches = 0;
  bit clocks_on = 1;
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  longint rx_cycle = 0;

  task automatic fail(input string why);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s (%s, %0.1f ns)", why, phase, $realtime);
      $finish;
    end
  endtask

  task automatic pass();
    if (mismatches > 0) fail($sformatf("%0d records differ from the model", mismatches));
    clocks_on = 0;
    #100;
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // CLOCKS
  // clk_cfg is divided in the same process as clk_core, so both rising edges fall in one
  // time step and no register of either domain sees the other's update early.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.0;
    forever begin
      #(core_period / 2.0);
      if (clocks_on) begin
        clk_core = ~clk_core;
        if (clk_core) clk_cfg = ~clk_cfg;
      end
    end
  end

  real rx_high_ns = RX_PERIOD / 2.0;

  initial begin
    #3.7;
    forever begin
      #(clk_rx ? rx_high_ns : RX_PERIOD - rx_high_ns);
      if (clocks_on) clk_rx = ~clk_rx;
    end
  end

  // RESET EDGE COUNTS
  int core_low_edges = 0;
  int core_high_edges = 0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;

  bit core_reset_seen = 0;         // east port judged only once a core reset has acted

  always @(posedge clk_core) begin
    core_cycle++;
    core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
    core_high_edges = rst_core_n ? core_high_edges + 1 : 0;
    if (core_low_edges >= 2) core_reset_seen = 1;
  end

  realtime cfg_edge_time = 0;

  always @(posedge clk_cfg) begin
    cfg_cycle++;
    cfg_edge_time = $realtime;
    cfg_low_edges = rst_cfg_n ? 0 : cfg_low_edges + 1;
    cfg_high_edges = rst_cfg_n ? cfg_high_edges + 1 : 0;
  end

  always @(posedge clk_rx) begin
    rx_cycle++;
  end

  // Inputs change 1 ns after the edge
  task automatic core_edge(input int n = 1);
    repeat (n) @(posedge clk_core);
    #1;
  endtask

  task automatic cfg_edge(input int n = 1);
    repeat (n) @(posedge clk_cfg);
    #1;
  endtask

  // With rx_late the rx inputs settle only when the input delay has passed.
  bit rx_late = 0;

  task automatic rx_edge(input int n = 1);
    repeat (n) @(posedge clk_rx);
    #(rx_late ? RX_INPUT_DELAY : 1.0);
  endtask

  // WATCHDOG
  // Simulated time limits, about twice what each run needs.
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    case (name)
      "workload": watchdog_ms = 6.0;
      "backpressure": watchdog_ms = 14.0;
      "drops": watchdog_ms = 6.0;
      "tables": watchdog_ms = 5.0;
      "reset_alone": watchdog_ms = 7.0;
      "reset_min": watchdog_ms = 5.0;
      "settings": watchdog_ms = 16.0;
      "rx_timing": watchdog_ms = 3.0;
      default: watchdog_ms = 12.0;
    endcase
    void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
    #(watchdog_ms * 1.0e6);
    fail("watchdog expired");
  end

  // CASE DATA
  logic [35:0] case_samples [$];
  logic [43:0] case_config [$];
  logic [31:0] case_tables [$];
  logic [39:0] case_expect [$];
  int expect_index [int];          // carrier * 256 + case window
  int body_length;
  int body_slots;
  int line_slot [$];               // case window of each body line

  function automatic string case_path(input string file);
    return {"tests/cases/", case_name, "/", file};
  endfunction

  task automatic read_hex36(input string path, ref logic [35:0] lines [$]);
    int fd;
    logic [35:0] value;
    lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    while ($fscanf(fd, "%h\n", value) == 1) lines.push_back(value);
    $fclose(fd);
    if (lines.size() == 0) fail({"no lines in ", path});
  endtask

  task automatic read_hex40(input string path, ref logic [39:0] lines [$]);
    int fd;
    logic [39:0] value;
    lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    while ($fscanf(fd, "%h\n", value) == 1) lines.push_back(value);
    $fclose(fd);
  endtask

  task automatic read_hex44(input string path, ref logic [43:0] lines [$]);
    int fd;
    logic [43:0] value;
    lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    while ($fscanf(fd, "%h\n", value) == 1) lines.push_back(value);
    $fclose(fd);
  endtask

  task automatic read_hex32(input string path, ref logic [31:0] lines [$]);
    int fd;
    logic [31:0] value;
    lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    while ($fscanf(fd, "%h\n", value) == 1) lines.push_back(value);
    $fclose(fd);
  endtask

  // A short tail after the last burst start only completes the last window. It is left out of
  // the loop body, and the wrap to line 0 completes that window instead.
  task automatic load_case(input string name);
    int last_start;
    int group;
    int starts [8];
    case_name = name;
    read_hex36(case_path("samples.hex"), case_samples);
    read_hex44(case_path("config.hex"), case_config);
    read_hex32(case_path("tables.hex"), case_tables);
    read_hex40(case_path("expect.hex"), case_expect);
    if (case_tables.size() != 512) fail($sformatf("%s has %0d table words", case_path("tables.hex"), case_tables.size()));
    if (case_expect.size() % RECORD_WORDS != 0) fail({case_path("expect.hex"), " is not whole records"});
    if (case_samples.size() % 8 != 0) fail({case_path("samples.hex"), " is not whole symbol periods"});

    last_start = -1;
    foreach (case_samples[i])
      if (case_samples[i][35] && case_samples[i][34:32] == case_samples[0][34:32]) last_start = i;
    if (last_start < 0) fail({case_path("samples.hex"), " has no burst start"});
    group = last_start - last_start % 8;
    body_length = ((case_samples.size() - group) / 8 < 156) ? group : case_samples.size();

    line_slot.delete();
    foreach (starts[c]) starts[c] = -1;
    for (int i = 0; i < body_length; i++) begin
      int c;
      c = case_samples[i][34:32];
      if (case_samples[i][35]) starts[c]++;
      line_slot.push_back(starts[c]);
    end
    body_slots = starts[case_samples[0][34:32]] + 1;

    expect_index.delete();
    for (int i = 0; i < case_expect.size(); i += RECORD_WORDS) begin
      int key;
      key = int'(case_expect[i][29:27]) * 256 + int'(case_expect[i][15:8]);
      if (expect_index.exists(key)) fail($sformatf("%s repeats carrier %0d window %0d", case_path("expect.hex"), key / 256, key % 256));
      expect_index[key] = i;
    end
    $display("case %s: %0d lines, body %0d lines of %0d slots, %0d expected records", name,
             case_samples.size(), body_length, body_slots, case_expect.size() / RECORD_WORDS);
  endtask

  // BENCH VIEW OF THE REGISTERS
  logic [31:0] ctrl_value;
  logic [31:0] table_en_value;
  logic [31:0] irq_enable_value;
  logic [31:0] carrier_cfg_value [8];
  logic [31:0] coef_image [512];

  task automatic reset_register_view();
    ctrl_value = 32'h0000_0200;
    table_en_value = 0;
    irq_enable_value = IRQ_ENABLE_RESET;
    foreach (carrier_cfg_value[c]) carrier_cfg_value[c] = 0;
  endtask

  // WINDOW TRACKER
  // A carrier whose window count the bench cannot know exactly (a burst start right at a reset
  // release) is marked uncertain, and its records are then matched by content alone.
  int open_window [8][$];          // case window, or -1 for none
  int open_count [8][$];
  int seq_window [8][$];           // by sequence number, -2 when dropped
  longint seq_done [8][$];         // core cycle of the last sample
  bit uncertain [8];
  bit carrier_on [8];

  function automatic bit receive_path_up();
    return rst_rx_n && rst_core_n;
  endfunction

  task automatic tracker_clear();
    for (int c = 0; c < 8; c++) begin
      open_window[c].delete();
      open_count[c].delete();
      seq_window[c].delete();
      seq_done[c].delete();
      uncertain[c] = 0;
    end
  endtask

  task automatic tracker_drop_open(input int c);
    while (open_window[c].size() > 0) begin
      void'(open_window[c].pop_front());
      void'(open_count[c].pop_front());
      seq_window[c].push_back(-2);
      seq_done[c].push_back(core_cycle);
    end
  endtask

  task automatic tracker_enable(input logic [7:0] enable);
    for (int c = 0; c < 8; c++) begin
      if (carrier_on[c] && !enable[c]) tracker_drop_open(c);
      carrier_on[c] = enable[c];
    end
  endtask

  task automatic tracker_sample(input logic [35:0] line, input int window);
    int c;
    c = line[34:32];
    if (!receive_path_up() || !carrier_on[c]) return;
    if (line[35]) begin
      if (open_window[c].size() == 2) begin
        void'(open_window[c].pop_front());
        void'(open_count[c].pop_front());
        seq_window[c].push_back(-2);
        seq_done[c].push_back(core_cycle);
      end
      open_window[c].push_back(window);
      open_count[c].push_back(0);
    end
    for (int i = 0; i < open_count[c].size(); i++) open_count[c][i]++;
    if (open_count[c].size() > 0 && open_count[c][0] == WINDOW) begin
      seq_window[c].push_back(open_window[c].pop_front());
      seq_done[c].push_back(core_cycle);
      void'(open_count[c].pop_front());
    end
  endtask

  // SAMPLE PLAYER
  bit play_on = 0;
  longint play_next = 0;
  longint play_stop = 0;
  int play_spacing = 24;
  int play_gap = 0;
  logic [35:0] pump_line [$];
  longint pump_index [$];
  bit sent_early [longint];
  bit extra_start [longint];
  longint last_send_cycle = 0;
  bit idle_random = 0;             // payload inputs random while their valid is low

  function automatic logic [35:0] body_line(input longint g);
    int i;
    i = int'(g % body_length);
    return case_samples[i];
  endfunction

  function automatic int line_carrier(input longint g);
    logic [35:0] line;
    line = body_line(g);
    return int'(line[34:32]);
  endfunction

  function automatic bit line_starts(input longint g);
    logic [35:0] line;
    line = body_line(g);
    return line[35];
  endfunction

  function automatic int body_window(input longint g);
    int i;
    i = int'(g % body_length);
    return line_slot[i];
  endfunction

  task automatic drive_line(input logic [35:0] line, input longint g);
    int window;
    window = body_window(g);
    if (extra_start.exists(g)) begin
      line[35] = 1;
      window = -1;
    end
    rx_valid = 1;
    rx_burst_start = line[35];
    rx_carrier = line[34:32];
    rx_data = line[31:0];
    last_send_cycle = rx_cycle;
    tracker_sample(line, window);
  endtask

  initial begin
    forever begin
      rx_edge();
      rx_valid = 0;
      rx_burst_start = idle_random ? 1'($urandom) : 1'b0;
      if (idle_random) begin
        rx_carrier = 3'($urandom);
        rx_data = $urandom;
      end
      if (play_gap > 0) play_gap--;
      if (play_on && play_gap == 0 && play_next < play_stop) begin
        if (!sent_early.exists(play_next)) drive_line(body_line(play_next), play_next);
        else sent_early.delete(play_next);
        play_next++;
        play_gap = play_spacing;
      end else if (pump_line.size() > 0) begin
        drive_line(pump_line.pop_front(), pump_index.pop_front());
      end
    end
  end

  task automatic play_until(input longint g);
    play_stop = g;
    play_on = 1;
    while (play_next < play_stop || pump_line.size() > 0) rx_edge();
    rx_edge(play_spacing);
  endtask

  function automatic longint slot_line(input int pass, input int slot);
    for (int i = 0; i < body_length; i++)
      if (case_samples[i][35] && line_slot[i] == slot && case_samples[i][34:32] == case_samples[0][34:32])
        return longint'(pass) * body_length + i - i % 8;
    return -1;
  endfunction

  localparam int COMPLETION_LINES = 4 * 8 + 8;

  // EAST MONITOR
  int record_words_seen = 0;
  logic [39:0] record_buffer [RECORD_WORDS];
  longint header_time;
  longint previous_header_time = -1;
  int records [8];
  int drop_sum [8];
  int drop_last_reason [8];
  int drop_headers [8];
  bit reason_allowed [8][8];
  bit reason_seen [8];
  int last_record_seq [8];
  int last_drop_seq [8];
  bit seq_reported [8][int];
  int records_total = 0;
  longint last_word_time = 0;
  bit ready_random = 0;
  int ready_percent = 100;

  // Workload figures
  longint burst_cycles_max = 0;
  int fallback_records = 0;       // burst headers with bit 23 set
  longint record_done [8][int];

  task automatic east_epoch();
    for (int c = 0; c < 8; c++) begin
      records[c] = 0;
      drop_sum[c] = 0;
      drop_last_reason[c] = 0;
      drop_headers[c] = 0;
      last_record_seq[c] = -1;
      last_drop_seq[c] = -1;
      seq_reported[c].delete();
      record_done[c].delete();
    end
    fallback_records = 0;
    previous_header_time = -1;
  endtask

  task automatic allow_reasons(input int c, input logic [7:0] mask);
    for (int r = 0; r < 8; r++) reason_allowed[c][r] = mask[r];
  endtask

  task automatic allow_more(input int c, input logic [7:0] mask);
    for (int r = 0; r < 8; r++) if (mask[r]) reason_allowed[c][r] = 1;
  endtask

  function automatic string word_text(input logic [39:0] w);
    return $sformatf("%02h_%08h", w[39:32], w[31:0]);
  endfunction

  function automatic int record_difference(input int c, input int k);
    int base;
    if (!expect_index.exists(c * 256 + k)) return -2;
    base = expect_index[c * 256 + k];
    for (int w = 0; w < RECORD_WORDS; w++) begin
      logic [39:0] got;
      logic [39:0] want;
      got = record_buffer[w];
      want = case_expect[base + w];
      if (w == 0) begin
        got[15:8] = 0;
        want[15:8] = 0;
      end
      if (got !== want) return w;
    end
    return -1;
  endfunction

  // With +mismatches=N the first N differing records are listed and the run goes on, for
  // diagnosis. The run still fails at its end.
  task automatic record_mismatch(input string what);
    if (mismatches < mismatches_allowed) $display("MISMATCH %s", what);
    else fail(what);
    mismatches++;
  endtask

  task automatic check_record(input longint done_time);
    logic [39:0] header;
    int c;
    int seq;
    int k;
    int diff;
    header = record_buffer[0];
    c = header[29:27];
    seq = header[15:8];
    if (header[22] !== 1'b0 || header[7:0] !== 8'd0) fail({"reserved header bits set: ", word_text(header)});
    if (header[23] === 1'b1) fallback_records++;
    if (seq_reported[c].exists(seq)) fail($sformatf("carrier %0d window %0d reported twice", c, seq));
    seq_reported[c][seq] = 1;
    if (last_record_seq[c] >= 0 && seq <= last_record_seq[c]) fail($sformatf("carrier %0d record %0d after %0d", c, seq, last_record_seq[c]));
    last_record_seq[c] = seq;

    if (!uncertain[c]) begin
      if (seq >= seq_window[c].size()) fail($sformatf("record of carrier %0d window %0d before that window completed", c, seq));
      k = seq_window[c][seq];
      if (k == -2) fail($sformatf("record of carrier %0d window %0d, which was dropped", c, seq));
      if (k == -1) fail($sformatf("record of carrier %0d window %0d, which has no model record", c, seq));
      diff = record_difference(c, k);
      if (diff == -2) fail($sformatf("no expected record for carrier %0d case window %0d", c, k));
      if (diff >= 0) begin
        int differing;
        differing = 0;
        for (int w = 1; w < RECORD_WORDS; w++)
          if (record_buffer[w] !== case_expect[expect_index[c * 256 + k] + w]) differing++;
        record_mismatch($sformatf("carrier %0d window %0d word %0d is %s, expected %s (%0d data words differ)", c, seq, diff,
                                  word_text(record_buffer[diff]), word_text(case_expect[expect_index[c * 256 + k] + diff]), differing));
      end
      begin
        longint start;
        start = seq_done[c][seq];
        if (previous_header_time > start) start = previous_header_time;
        if (done_time - start > burst_cycles_max) burst_cycles_max = done_time - start;
        if (verbose) $display("%0d burst of carrier %0d window %0d took %0d cycles", core_cycle, c, seq, done_time - start);
      end
      record_done[c][seq] = done_time;
    end else begin
      bit found;
      found = 0;
      for (int j = 0; j < body_slots && !found; j++)
        if (record_difference(c, j) == -1) found = 1;
      if (!found) record_mismatch($sformatf("carrier %0d window %0d equals no model record of the carrier (first word %s)", c, seq, word_text(header)));
    end
    if (verbose) $display("%0d record carrier %0d window %0d", core_cycle, c, seq);
    records[c]++;
    records_total++;
  endtask

  task automatic check_drop(input logic [39:0] word);
    int c;
    int reason;
    int count;
    int seq;
    c = word[29:27];
    reason = word[26:24];
    count = word[23:16];
    seq = word[15:8];
    if (word[39:32] !== 8'hC0) fail({"drop header with tag other than C0: ", word_text(word)});
    if (word[7:0] !== 8'd0) fail({"reserved drop header bits set: ", word_text(word)});
    if (count == 0) fail({"drop header with a count of zero: ", word_text(word)});
    if (reason < 1 || reason > 4) fail({"drop header with an unknown reason: ", word_text(word)});
    if (!reason_allowed[c][reason]) fail($sformatf("carrier %0d drop reason %0d not expected here (%s)", c, reason, word_text(word)));
    if (!uncertain[c]) begin
      if (seq >= seq_window[c].size()) fail($sformatf("drop of carrier %0d window %0d before that window ended", c, seq));
    end
    if (last_drop_seq[c] >= 0 && seq <= last_drop_seq[c]) fail($sformatf("carrier %0d drop %0d after %0d", c, seq, last_drop_seq[c]));
    last_drop_seq[c] = seq;
    if (verbose) $display("%0d drop header carrier %0d reason %0d count %0d window %0d", core_cycle, c, reason, count, seq);
    reason_seen[reason] = 1;
    drop_sum[c] += count;
    drop_last_reason[c] = reason;
    drop_headers[c]++;
  endtask

  // Outputs are sampled 1 ns before the edge, so no update at that edge can race the sample.
  logic [39:0] held_data;
  bit held = 0;

  initial begin
    forever begin
      @(posedge clk_core);
      #(core_period - 1.0);
      // The start state is random, so nothing is judged before the first core reset.
      if (!finished && core_reset_seen) begin
        if ($isunknown(sb_valid)) fail("sb_valid unknown");
        if (!rst_core_n && core_low_edges >= 2 && sb_valid) fail("sb_valid high during a core reset");
        if (rst_core_n && core_high_edges == 1) record_words_seen = 0;
        if (held && rst_core_n && core_high_edges > 3) begin
          if (!sb_valid) fail("sb_valid fell before the word was accepted");
          if (sb_data !== held_data) fail({"sb_data changed before it was accepted: ", word_text(held_data), " to ", word_text(sb_data)});
        end
        held = 0;
        if (sb_valid === 1'b1) begin
          if ($isunknown(sb_data)) fail("sb_data unknown while sb_valid is high");
          if (!sb_ready) begin
            held = 1;
            held_data = sb_data;
          end else begin
            east_word(sb_data, core_cycle + 1);
          end
        end
      end
    end
  end

  task automatic east_word(input logic [39:0] word, input longint at);
    last_word_time = at;
    if (record_words_seen == 0) begin
      if (word[39] !== 1'b1 || word[37:32] !== 6'd0) fail({"record does not start with a header: ", word_text(word)});
      if (word[31:30] == 2'b10) begin
        check_drop(word);
      end else if (word[31:30] == 2'b01) begin
        if (word[38] !== 1'b0) fail({"burst header marked last: ", word_text(word)});
        record_buffer[0] = word;
        record_words_seen = 1;
        header_time = at;
      end else begin
        fail({"header of unknown type: ", word_text(word)});
      end
    end else begin
      logic [7:0] tag;
      tag = {1'b0, record_words_seen == RECORD_WORDS - 1, 6'(record_words_seen)};
      if (word[39:32] !== tag) fail($sformatf("word %0d of a record has tag %02h, expected %02h", record_words_seen, word[39:32], tag));
      record_buffer[record_words_seen] = word;
      record_words_seen++;
      if (record_words_seen == RECORD_WORDS) begin
        record_words_seen = 0;
        check_record(at);
        previous_header_time = header_time;
      end
    end
  endtask

  // East ready
  initial begin
    forever begin
      core_edge();
      if (ready_random) sb_ready = ($urandom_range(99) < ready_percent);
    end
  end

  // AXI MONITOR
  int writes_open = 0;
  int reads_open = 0;
  bit b_held = 0;
  bit r_held = 0;
  logic [1:0] b_held_resp;
  logic [33:0] r_held_value;
  bit irq_masked = 0;              // IRQ_ENABLE bit 31 is set, so cfg_irq must stay low
  bit bvalid_before = 0;
  logic irq_before = 0;
  longint bvalid_rise_edge = 0;    // clk_cfg edge that raised cfg_bvalid
  longint irq_change_edge = 0;     // clk_cfg edge that last moved cfg_irq
  int irq_changes = 0;

  initial begin
    forever begin
      @(posedge clk_cfg);
      #(2.0 * core_period - 1.0);
      if (!finished && cfg_cycle > 4) begin
        if ($isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_irq}))
          fail("AXI control output unknown");
        if (!rst_cfg_n && cfg_low_edges >= 3) begin
          if (cfg_awready || cfg_wready || cfg_arready) fail("AXI ready high during a cfg reset");
          if (cfg_bvalid || cfg_rvalid) fail("AXI response during a cfg reset");
          if (cfg_irq) fail("cfg_irq high during a cfg reset");
        end
        if (rst_cfg_n && cfg_high_edges > 2) begin
          if (b_held && (!cfg_bvalid || cfg_bresp !== b_held_resp)) fail("write response changed before it was accepted");
          if (r_held && (!cfg_rvalid || {cfg_rresp, cfg_rdata} !== r_held_value)) fail("read response changed before it was accepted");
          if (cfg_bvalid && writes_open == 0) fail("write response without a write");
          if (cfg_rvalid && reads_open == 0) fail("read response without a read");
        end
        if (cfg_bvalid && $isunknown(cfg_bresp)) fail("cfg_bresp unknown");
        if (cfg_rvalid && $isunknown({cfg_rresp, cfg_rdata})) fail("read response unknown");
        if (irq_masked && cfg_irq !== 1'b0) fail("cfg_irq high while IRQ_ENABLE bit 31 is set");
        b_held = cfg_bvalid && !cfg_bready;
        b_held_resp = cfg_bresp;
        r_held = cfg_rvalid && !cfg_rready;
        r_held_value = {cfg_rresp, cfg_rdata};
        if (cfg_bvalid && !bvalid_before) bvalid_rise_edge = cfg_cycle;
        if (cfg_irq !== irq_before) begin
          irq_change_edge = cfg_cycle;
          irq_changes++;
        end
        bvalid_before = cfg_bvalid;
        irq_before = cfg_irq;
      end
    end
  end

  // AXI MASTER
  // One process drives each channel pair. A request from another task only sets the fields,
  // because the simulator inlines every call of a task that waits.
  int axi_timeout = 400;
  longint last_write_accept;
  longint last_read_accept;

  bit write_request = 0;
  bit write_done = 0;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  int write_order;
  int write_resp;
  int write_want;

  bit read_request = 0;
  bit read_done = 0;
  logic [11:0] read_addr;
  logic [31:0] read_data;
  int read_resp;
  int read_want;
  logic [31:0] read_value;
  logic [31:0] read_mask;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output int resp, input int order = 0);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_order = order;
    write_want = NO_CHECK;
    write_done = 0;
    write_request = 1;
    wait (write_done);
    resp = write_resp;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    read_addr = addr;
    read_want = NO_CHECK;
    read_mask = 0;
    read_done = 0;
    read_request = 1;
    wait (read_done);
    data = read_data;
    resp = read_resp;
  endtask

  // Write channels
  initial begin
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    bit b_now;
    bit b_seen;
    logic [1:0] b_value;
    int cycles;
    forever begin
      wait (write_request);
      write_request = 0;
      if ($realtime != cfg_edge_time + 1.0) cfg_edge();
      aw_done = 0;
      w_done = 0;
      b_seen = 0;
      cycles = 0;
      write_resp = ABANDONED;
      writes_open++;
      cfg_awaddr = write_addr;
      cfg_wdata = write_data;
      cfg_wstrb = write_strb;
      cfg_awvalid = (write_order != 2);
      cfg_wvalid = (write_order != 1);
      cfg_bready = ($urandom_range(3) != 0);
      forever begin
        #(2.0 * core_period - 2.0);
        if (!rst_cfg_n) break;
        aw_now = cfg_awvalid && cfg_awready;
        w_now = cfg_wvalid && cfg_wready;
        b_now = cfg_bvalid && cfg_bready;
        b_value = cfg_bresp;
        if (cfg_bvalid && !(aw_done && w_done)) fail($sformatf("write response to %03h before address and data were accepted", write_addr));
        // The write takes effect at the edge that raises cfg_bvalid, however long
        // cfg_bready stays low, so the bench view takes it from that response.
        if (cfg_bvalid && !b_seen) begin
          b_seen = 1;
          if (b_value == OKAY) note_write(write_addr, write_data, write_strb);
        end
        cfg_edge();
        if (aw_now) begin
          aw_done = 1;
          cfg_awvalid = 0;
          if (!w_done) begin
            cfg_wvalid = 1;
            cfg_wdata = write_data;
            cfg_wstrb = write_strb;
          end
        end
        if (w_now) begin
          w_done = 1;
          cfg_wvalid = 0;
          if (!aw_done) begin
            cfg_awvalid = 1;
            cfg_awaddr = write_addr;
          end
        end
        if (aw_done && w_done && (aw_now || w_now)) last_write_accept = cfg_cycle;
        if (b_now) begin
          write_resp = b_value;
          break;
        end
        cfg_bready = ($urandom_range(3) != 0);
        cycles++;
        if (cycles > axi_timeout) fail($sformatf("write to %03h not completed", write_addr));
      end
      cfg_awvalid = 0;
      cfg_wvalid = 0;
      cfg_bready = 0;
      if (write_resp == ABANDONED) wait_cfg_quiet();
      if (write_resp == OKAY && !b_seen) note_write(write_addr, write_data, write_strb);
      if (write_want != NO_CHECK && write_resp != write_want)
        fail($sformatf("write %08h to %03h: %s, expected %s", write_data, write_addr, resp_text(write_resp), resp_text(write_want)));
      writes_open--;
      write_done = 1;
    end
  end

  // Read channels
  initial begin
    bit ar_done;
    bit ar_now;
    bit r_now;
    logic [33:0] r_value;
    int cycles;
    forever begin
      wait (read_request);
      read_request = 0;
      if ($realtime != cfg_edge_time + 1.0) cfg_edge();
      ar_done = 0;
      cycles = 0;
      read_resp = ABANDONED;
      read_data = 0;
      reads_open++;
      cfg_araddr = read_addr;
      cfg_arvalid = 1;
      cfg_rready = ($urandom_range(3) != 0);
      forever begin
        #(2.0 * core_period - 2.0);
        if (!rst_cfg_n) break;
        ar_now = cfg_arvalid && cfg_arready;
        r_now = cfg_rvalid && cfg_rready;
        r_value = {cfg_rresp, cfg_rdata};
        if (cfg_rvalid && !ar_done) fail($sformatf("read response from %03h before the address was accepted", read_addr));
        cfg_edge();
        if (ar_now) begin
          ar_done = 1;
          cfg_arvalid = 0;
          last_read_accept = cfg_cycle;
        end
        if (r_now) begin
          read_resp = r_value[33:32];
          read_data = r_value[31:0];
          break;
        end
        cfg_rready = ($urandom_range(3) != 0);
        cycles++;
        if (cycles > axi_timeout) fail($sformatf("read of %03h not completed", read_addr));
      end
      cfg_arvalid = 0;
      cfg_rready = 0;
      if (read_resp == ABANDONED) wait_cfg_quiet();
      if (read_want != NO_CHECK && read_resp != read_want)
        fail($sformatf("read of %03h: %s, expected %s", read_addr, resp_text(read_resp), resp_text(read_want)));
      if (read_resp != OKAY && read_resp != ABANDONED && read_data !== 0) fail($sformatf("refused read of %03h returned %08h", read_addr, read_data));
      if ((read_data & read_mask) !== (read_value & read_mask))
        fail($sformatf("%03h reads %08h, expected %08h under mask %08h", read_addr, read_data, read_value, read_mask));
      reads_open--;
      read_done = 1;
    end
  end

  // Idle AXI payload
  initial begin
    forever begin
      @(posedge clk_cfg);
      #1.5;
      if (idle_random) begin
        if (!cfg_awvalid) cfg_awaddr = 12'($urandom);
        if (!cfg_wvalid) begin
          cfg_wdata = $urandom;
          cfg_wstrb = 4'($urandom);
        end
        if (!cfg_arvalid) cfg_araddr = 12'($urandom);
      end
    end
  end

  task automatic wait_cfg_quiet();
    while (!rst_cfg_n) cfg_edge();
  endtask

  function automatic string resp_text(input int resp);
    case (resp)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      ABANDONED: return "no response";
      default: return $sformatf("response %0d", resp);
    endcase
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input int want = OKAY, input logic [3:0] strb = 4'hF);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_order = $urandom_range(2);
    write_want = want;
    write_done = 0;
    write_request = 1;
    wait (write_done);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input int want = OKAY);
    read_addr = addr;
    read_want = want;
    read_mask = 0;
    read_done = 0;
    read_request = 1;
    wait (read_done);
    data = read_data;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask = 32'hFFFF_FFFF);
    read_addr = addr;
    read_want = OKAY;
    read_value = want;
    read_mask = mask;
    read_done = 0;
    read_request = 1;
    wait (read_done);
  endtask

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    for (int b = 0; b < 4; b++) if (strb[b]) old[8 * b +: 8] = data[8 * b +: 8];
    return old;
  endfunction

  task automatic note_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    if (a == CTRL_ADDR) begin
      ctrl_value = merge_bytes(ctrl_value, data, strb) & 32'h0000_1FFF;
      tracker_enable(ctrl_value[7:0]);
    end else if (a == TABLE_EN_ADDR) begin
      table_en_value = merge_bytes(table_en_value, data, strb) & 32'h0000_000F;
    end else if (a == IRQ_ENABLE_ADDR) begin
      irq_enable_value = merge_bytes(irq_enable_value, data, strb) & IRQ_ENABLE_BITS;
    end else if (a >= CARRIER_CFG_ADDR && a < CARRIER_CFG_ADDR + 32) begin
      carrier_cfg_value[(a - CARRIER_CFG_ADDR) / 4] = merge_bytes(carrier_cfg_value[(a - CARRIER_CFG_ADDR) / 4], data, strb) & 32'h3F;
    end else if (a >= COEF_ADDR) begin
      coef_image[(a - COEF_ADDR) / 4] = merge_bytes(coef_image[(a - COEF_ADDR) / 4], data, strb);
    end
  endtask

  // BRING-UP
  // Bench view at a reset
  always @(negedge rst_core_n) begin
    tracker_clear();
    east_epoch();
  end

  always @(negedge rst_rx_n) begin
    for (int c = 0; c < 8; c++) tracker_drop_open(c);
  end

  always @(negedge rst_cfg_n) begin
    reset_register_view();
    tracker_enable(8'h00);
  end

  task automatic hold_resets(input bit core, input bit cfg, input bit rx, input real ns);
    if (core) rst_core_n = 0;
    if (cfg) rst_cfg_n = 0;
    if (rx) rst_rx_n = 0;
    #(ns);
    if (core) rst_core_n = 1;
    if (cfg) rst_cfg_n = 1;
    if (rx) rst_rx_n = 1;
  endtask

  task automatic write_tables(input int first = 0, input int last = 511);
    for (int w = first; w <= last; w++) reg_write(COEF_ADDR + 12'(4 * w), case_tables[w]);
  endtask

  task automatic apply_config();
    foreach (case_config[i]) reg_write(case_config[i][43:32], case_config[i][31:0]);
  endtask

  task automatic check_reset_values(input bit idle = 1);
    reg_expect(ID_ADDR, ID_VALUE);
    reg_expect(CTRL_ADDR, 32'h0000_0200);
    reg_expect(TABLE_EN_ADDR, 0);
    reg_expect(IRQ_ENABLE_ADDR, IRQ_ENABLE_RESET);
    if (idle) reg_expect(STATUS_ADDR, 0, 32'h0000_007F);
    for (int c = 0; c < 8; c++) reg_expect(CARRIER_CFG_ADDR + 12'(4 * c), 0);
  endtask

  task automatic check_counters_zero();
    reg_expect(IRQ_STATUS_ADDR, 0);
    for (int c = 0; c < 8; c++) begin
      reg_expect(DROP_COUNT_ADDR + 12'(4 * c), 0, 32'h0000_00FF);
      reg_expect(RECORD_COUNT_ADDR + 12'(4 * c), 0, 32'h0000_FFFF);
    end
  endtask

  task automatic bring_up(input string name);
    phase = {"bring-up ", name};
    play_on = 0;
    load_case(name);
    sb_ready = 1;
    ready_random = 0;
    hold_resets(1, 1, 1, 300.0 + $urandom_range(24));
    cfg_edge(6);
    check_reset_values();
    check_counters_zero();
    write_tables();
    foreach (coef_image[w]) coef_image[w] = case_tables[w];
    apply_config();
    for (int c = 0; c < 8; c++) allow_reasons(c, 8'h00);
    play_next = 0;
    play_stop = 0;
    pump_line.delete();
    pump_index.delete();
    sent_early.delete();
    extra_start.delete();
  endtask

  task automatic read_back_tables(input string why, input int skip = -1, input logic [31:0] other = 0);
    logic [31:0] data;
    for (int w = 0; w < 512; w++) begin
      reg_read(COEF_ADDR + 12'(4 * w), data);
      if (w == skip && data === other) coef_image[w] = other;
      if (data !== coef_image[w]) fail($sformatf("%s: coefficient word %0d reads %08h, expected %08h", why, w, data, coef_image[w]));
    end
  endtask

  // A burst and its record take under 4,000 cycles, so 40,000 idle cycles mean a stop.
  task automatic drain(input longint quiet_cycles = 4000);
    longint since;
    since = core_cycle;
    forever begin
      bit all;
      core_edge(64);
      all = 1;
      for (int c = 0; c < 8; c++)
        if (!uncertain[c] && records[c] + drop_sum[c] < seq_window[c].size()) all = 0;
      if (all && record_words_seen == 0 && core_cycle - last_word_time > quiet_cycles && core_cycle - since > quiet_cycles) break;
      if (core_cycle - last_word_time > 40000 && core_cycle - since > 40000) begin
        if (record_words_seen > 0) fail($sformatf("east port stopped %0d words into a record", record_words_seen));
        break;
      end
    end
  endtask

  // Accounts against registers
  task automatic check_accounts(input bit need_all = 1);
    logic [31:0] data;
    logic [31:0] irq;
    reg_read(IRQ_STATUS_ADDR, irq);
    for (int c = 0; c < 8; c++) begin
      if (!uncertain[c] && need_all && drop_sum[c] < 255) begin
        if (records[c] + drop_sum[c] != seq_window[c].size())
          fail($sformatf("carrier %0d: %0d records and %0d drops for %0d windows", c, records[c], drop_sum[c], seq_window[c].size()));
      end
      reg_read(DROP_COUNT_ADDR + 12'(4 * c), data);
      if (drop_sum[c] < 255 && data[7:0] != drop_sum[c])
        fail($sformatf("carrier %0d: DROP_COUNT %0d, drop headers add up to %0d", c, data[7:0], drop_sum[c]));
      if (drop_sum[c] >= 255 && data[7:0] != 255) fail($sformatf("carrier %0d: DROP_COUNT %0d, not saturated", c, data[7:0]));
      if (drop_headers[c] > 0 && data[10:8] != drop_last_reason[c])
        fail($sformatf("carrier %0d: DROP_COUNT reason %0d, last drop header %0d", c, data[10:8], drop_last_reason[c]));
      reg_read(RECORD_COUNT_ADDR + 12'(4 * c), data);
      if (data[15:0] != 16'(records[c])) fail($sformatf("carrier %0d: RECORD_COUNT %0d, %0d records seen", c, data[15:0], records[c]));
      if (irq[c] != (drop_headers[c] > 0)) fail($sformatf("carrier %0d: IRQ_STATUS drop bit %0d", c, irq[c]));
      if (irq[8 + c] != (records[c] > 0)) fail($sformatf("carrier %0d: IRQ_STATUS record bit %0d", c, irq[8 + c]));
    end
    if (irq[16] != (fallback_records > 0)) fail($sformatf("IRQ_STATUS fallback bit %0d after %0d records with fallback", irq[16], fallback_records));
  endtask

  // Interrupt output
  // With IRQ_STATUS steady, a write of IRQ_ENABLE or an IRQ_STATUS clear moves cfg_irq at the
  // clk_cfg edge after the one that raises cfg_bvalid.
  task automatic interrupt_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input logic want,
                                 input string what);
    logic level;
    int changes;
    level = cfg_irq;
    changes = irq_changes;
    reg_write(addr, data, OKAY, strb);
    cfg_edge(2);
    if (cfg_irq !== want) fail($sformatf("%s: cfg_irq %0d after writing %08h with strobes %04b", what, cfg_irq, data, strb));
    if (want === level && irq_changes != changes) fail({what, ": cfg_irq moved and came back"});
    if (want !== level && (irq_changes != changes + 1 || irq_change_edge != bvalid_rise_edge + 1))
      fail($sformatf("%s: cfg_irq moved %0d times, last %0d clk_cfg edges after the write response rose, expected once after 1",
                     what, irq_changes - changes, irq_change_edge - bvalid_rise_edge));
  endtask

  task automatic check_interrupt();
    logic [31:0] irq;
    logic [31:0] lowest;
    irq_masked = 0;
    reg_read(IRQ_STATUS_ADDR, irq);
    if (irq == 0) fail("IRQ_STATUS is empty, so cfg_irq cannot be checked");
    lowest = irq & -irq;

    // Per-event enables as a revision 0x01 driver writes them
    interrupt_write(IRQ_ENABLE_ADDR, 0, 4'hF, 0, "IRQ_ENABLE cleared by a full word");
    interrupt_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF, 4'hF, 1, "0x01 driver: seventeen enables in one full word");
    if (cfg_irq !== (irq != 0)) fail($sformatf("cfg_irq %0d with IRQ_STATUS %08h fully enabled", cfg_irq, irq));
    reg_expect(IRQ_ENABLE_ADDR, 32'h0001_FFFF);
    interrupt_write(IRQ_ENABLE_ADDR, ~irq, 4'b0111, 0, "only the enables of clear status bits");
    interrupt_write(IRQ_ENABLE_ADDR, lowest, 4'b0111, 1, $sformatf("only the enable of status bit %0d", $clog2(lowest)));

    // Mask with status set
    interrupt_write(IRQ_ENABLE_ADDR, IRQ_MASK, 4'b1000, 0, "mask set by strobe 3 with status set");
    reg_expect(IRQ_ENABLE_ADDR, IRQ_MASK | lowest);
    irq_masked = 1;
    interrupt_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF, 4'b0111, 0, "enables written under the mask");
    reg_expect(IRQ_ENABLE_ADDR, IRQ_ENABLE_BITS);
    irq_masked = 0;
    interrupt_write(IRQ_ENABLE_ADDR, 32'h7FFF_FFFF, 4'b1000, 1, "mask cleared by strobe 3");
    reg_expect(IRQ_ENABLE_ADDR, 32'h0001_FFFF);

    // A write of all ones sets the mask with every enable
    interrupt_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF, 4'hF, 0, "all ones written");
    reg_expect(IRQ_ENABLE_ADDR, IRQ_ENABLE_BITS);
    irq_masked = 1;
    interrupt_write(IRQ_ENABLE_ADDR, 32'h0000_0000, 4'b0111, 0, "enables cleared under the mask");
    irq_masked = 0;
    interrupt_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF, 4'hF, 1, "mask cleared by a full word of enables");

    interrupt_write(IRQ_ENABLE_ADDR, 0, 4'hF, 0, "IRQ_ENABLE cleared");
    if (cfg_irq !== 1'b0) fail("cfg_irq high with IRQ_ENABLE clear");
    interrupt_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF, 4'hF, 1, "every enable");
    interrupt_write(IRQ_STATUS_ADDR, irq, 4'hF, 0, "IRQ_STATUS cleared");
    reg_expect(IRQ_STATUS_ADDR, 0, irq);
    interrupt_write(IRQ_ENABLE_ADDR, 0, 4'hF, 0, "IRQ_ENABLE cleared with IRQ_STATUS empty");
  endtask

  // RUNS
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("mismatches=%d", mismatches_allowed));
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    reset_register_view();
    foreach (carrier_on[c]) carrier_on[c] = 0;
    foreach (reason_seen[r]) reason_seen[r] = 0;
    for (int c = 0; c < 8; c++) allow_reasons(c, 8'h00);
    tracker_clear();
    east_epoch();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "drops": run_drops();
      "tables": run_tables();
      "reset_alone": run_reset_alone();
      "reset_min": run_reset_min();
      "cases": run_cases();
      "settings": run_settings();
      "rx_timing": run_rx_timing();
      default: fail({"unknown test ", test_name});
    endcase
    pass();
  end

  // PLAYER CONTROL
  task automatic play_forever();
    play_stop = 64'h3FFF_FFFF_FFFF_FFFF;
    play_on = 1;
  endtask

  task automatic wait_line(input longint g);
    while (play_next < g) rx_edge();
  endtask

  function automatic longint slot_start(input int n);
    return slot_line(n / body_slots, n % body_slots);
  endfunction

  function automatic longint slot_symbol(input int n, input int symbol);
    return slot_start(n) + 8 * symbol;
  endfunction

  function automatic longint line_of_carrier(input longint group_line, input int c);
    for (longint g = group_line; g < group_line + 8; g++)
      if (line_carrier(g) == c) return g;
    return -1;
  endfunction

  task automatic finish_at_slot(input int n);
    play_until(slot_start(n) + COMPLETION_LINES);
  endtask

  task automatic wait_burst_running(input int max_polls = 10000);
    logic [31:0] status;
    for (int i = 0; i < max_polls; i++) begin
      reg_read(STATUS_ADDR, status);
      if (status[4]) return;
    end
    fail("no burst seen running");
  endtask

  task automatic wait_record_part(input int words);
    while (record_words_seen < words) core_edge();
  endtask

  // First access after a release
  task automatic access_after_cfg_release(input longint release_cycle);
    logic [31:0] data;
    reg_read(ID_ADDR, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h after a cfg reset", data));
    if (last_read_accept > release_cycle + 4)
      fail($sformatf("read taken %0d clk_cfg cycles after the cfg reset ended", last_read_accept - release_cycle));
  endtask

  task automatic access_after_core_release(input int word);
    logic [31:0] data;
    int resp;
    axi_read(COEF_ADDR + 12'(4 * word), data, resp);
    if (resp == OKAY && data !== coef_image[word]) fail($sformatf("coefficient word %0d reads %08h just after a core reset", word, data));
    if (resp == SLVERR && data !== 0) fail("refused read returned data");
    if (resp != OKAY && resp != SLVERR) fail($sformatf("coefficient read after a core reset: %s", resp_text(resp)));
  endtask

  task automatic pulse_resets(input logic [2:0] mask, input real ns, output longint cfg_release);
    hold_resets(mask[2], mask[1], mask[0], ns);
    cfg_release = cfg_cycle;
  endtask

  task automatic restore_config();
    apply_config();
    reg_write(IRQ_ENABLE_ADDR, irq_enable_value);
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint slot_cycles_max;
    string name;
    if (!$value$plusargs("case=%s", name)) name = "workload";
    bring_up(name);

    // Record events arrive while the interrupt is masked
    reg_write(IRQ_ENABLE_ADDR, IRQ_MASK | 32'h0000_FF00);
    irq_masked = 1;
    phase = "workload";
    play_until(2 * body_length + COMPLETION_LINES);
    drain();
    check_accounts();
    if (records_total == 0) fail("no records");
    irq_masked = 0;
    interrupt_write(IRQ_ENABLE_ADDR, 32'h0000_0000, 4'b1000, 1, "mask cleared after records arrived masked");

    slot_cycles_max = 0;
    for (int w = 0; w < 256; w++) begin
      bit whole;
      longint first;
      longint last;
      whole = 1;
      first = 0;
      last = 0;
      for (int c = 0; c < 8; c++) if (ctrl_value[c]) begin
        if (!record_done[c].exists(w)) whole = 0;
        else begin
          if (seq_done[c][w] > first) first = seq_done[c][w];
          if (record_done[c][w] > last) last = record_done[c][w];
        end
      end
      if (whole && last - first > slot_cycles_max) slot_cycles_max = last - first;
    end
    check_interrupt();
    $display("FIGURE burst_cycles %0d", burst_cycles_max);
    $display("FIGURE slot_cycles %0d", slot_cycles_max);

    // Every phase is issued at the edge after its inputs are ready, so a burst shorter than the
    // schedule started a phase early, and a longer one breaks the margins derived from it.
    if (name == "workload" && burst_cycles_max != BURST_CYCLES)
      fail($sformatf("longest burst took %0d cycles, the schedule gives %0d", burst_cycles_max, BURST_CYCLES));
  endtask

  // CASES
  task automatic run_cases();
    string list;
    string name;
    if (!$value$plusargs("cases=%s", list)) list = "levels,payload,lastbit,offsets";
    list = {list, ","};
    name = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] != ",") begin
        name = {name, string'(list[i])};
      end else if (name.len() > 0) begin
        bring_up(name);
        ready_random = 1;
        ready_percent = 70;
        phase = {"case ", name};
        play_until(body_length + COMPLETION_LINES);
        drain();
        ready_random = 0;
        sb_ready = 1;
        check_accounts();
        check_interrupt();
        name = "";
      end
    end
  endtask

  // EAST BACKPRESSURE
  task automatic run_backpressure();
    real slot_ns;
    slot_ns = 156.25 * SYMBOL_RX_CYCLES * RX_PERIOD;
    bring_up("workload");
    for (int c = 0; c < 8; c++) allow_reasons(c, 8'b0000_0010);
    play_forever();

    phase = "sb_ready low 0.3 ms";
    wait_line(slot_symbol(1, 8));
    core_edge();
    sb_ready = 0;
    #(0.3e6);
    core_edge();
    sb_ready = 1;

    phase = "sb_ready low 1 ms";
    wait_line(slot_symbol(2, 0));
    core_edge();
    sb_ready = 0;
    #(1.0e6);
    core_edge();
    sb_ready = 1;

    phase = "sb_ready low ten slots";
    wait_line(slot_symbol(4, 0));
    core_edge();
    sb_ready = 0;
    #(10.0 * slot_ns);
    core_edge();
    sb_ready = 1;

    phase = "backpressure drain";
    finish_at_slot(15);
    drain();
    check_accounts();
    if (!reason_seen[1]) fail("no drop for want of room");
    check_interrupt();
  endtask

  // DROPS WITH EACH REASON
  task automatic run_drops();
    int table_off;
    int carrier_table;
    bit table_shared;
    longint g;
    int pumped;
    bring_up("workload");
    for (int c = 0; c < 8; c++) allow_reasons(c, 8'b0000_0010);

    // Table off for carrier 2
    carrier_table = carrier_cfg_value[2][1:0];
    table_off = -1;
    for (int t = 0; t < 4; t++) begin
      bit used;
      used = 0;
      for (int c = 0; c < 8; c++) if (c != 2 && ctrl_value[c] && carrier_cfg_value[c][1:0] == t) used = 1;
      if (!used && table_off < 0) table_off = t;
    end
    table_shared = (table_off < 0);
    if (table_shared) table_off = carrier_table;
    reg_write(CARRIER_CFG_ADDR + 12'(4 * 2), (carrier_cfg_value[2] & ~32'h3) | table_off);
    reg_write(TABLE_EN_ADDR, table_en_value & ~(32'h1 << table_off));
    for (int c = 0; c < 8; c++) if (carrier_cfg_value[c][1:0] == table_off) allow_more(c, 8'b0001_0000);
    allow_more(5, 8'b0000_1000);
    allow_more(6, 8'b0000_1000);
    allow_more(7, 8'b0000_0100);
    if (!ctrl_value[2] || !ctrl_value[5] || !ctrl_value[6] || !ctrl_value[7]) fail("the drops run needs carriers 2, 5, 6 and 7 enabled");

    // Third burst start
    extra_start[line_of_carrier(slot_symbol(1, 50), 6)] = 1;
    play_forever();

    // Carrier 7 gets 90 samples early while its window waits last in the queue, so that window
    // is too late when its turn comes. The order of each carrier's samples is kept.
    phase = "too late";
    wait_line(slot_symbol(1, 6));
    pumped = 0;
    g = play_next + 1;
    while (pumped < 90) begin
      if (line_carrier(g) == 7) begin
        if (line_starts(g)) fail("early samples reach a burst start");
        pump_line.push_back(body_line(g));
        pump_index.push_back(g);
        sent_early[g] = 1;
        pumped++;
      end
      g++;
    end

    phase = "carrier disabled";
    wait_line(slot_symbol(1, 80));
    reg_write(CTRL_ADDR, ctrl_value & ~32'h20);
    wait_line(slot_symbol(1, 120));
    reg_write(CTRL_ADDR, ctrl_value | 32'h20);

    phase = "third burst start";
    wait_line(slot_symbol(2, 20));
    reg_write(CTRL_ADDR, ctrl_value & ~32'h40);
    core_edge();
    sb_ready = 0;
    wait_line(slot_symbol(2, 100));
    reg_write(CTRL_ADDR, ctrl_value | 32'h40);

    phase = "no room";
    wait_line(slot_symbol(3, 60));
    core_edge();
    sb_ready = 1;
    finish_at_slot(4);
    drain();
    check_accounts();
    for (int r = 1; r <= 4; r++) if (!reason_seen[r]) fail($sformatf("no drop with reason %0d", r));

    // Counter clear
    for (int c = 0; c < 8; c++) begin
      reg_write(DROP_COUNT_ADDR + 12'(4 * c), 32'hFFFF_FFFF);
      reg_expect(DROP_COUNT_ADDR + 12'(4 * c), 0, 32'h0000_00FF);
    end
    check_interrupt();
  endtask

  // REGISTERS AND COEFFICIENT TABLES DURING BURSTS
  task automatic run_tables();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] old_word;
    int resp;
    int used;
    int other;
    bit in_use_before;
    bit in_use_after;
    bring_up("workload");
    play_forever();

    phase = "refused coefficient writes";
    wait_line(slot_symbol(1, 5));
    wait_burst_running();
    reg_read(STATUS_ADDR, status);
    used = -1;
    for (int t = 0; t < 4; t++) if (status[t]) used = t;
    if (used < 0 || $countones(status[3:0]) != 1) fail($sformatf("STATUS %08h during a burst", status));
    if (!table_en_value[used]) fail($sformatf("burst runs on table %0d, which is disabled", used));
    reg_write(COEF_ADDR + 12'(4 * (used * 128 + 5)), ~coef_image[used * 128 + 5], SLVERR);
    reg_expect(COEF_ADDR + 12'(4 * (used * 128 + 5)), coef_image[used * 128 + 5]);
    other = -1;
    for (int t = 0; t < 4; t++) if (t != used && table_en_value[t]) other = t;
    if (other >= 0) begin
      reg_write(COEF_ADDR + 12'(4 * (other * 128 + 7)), 32'h1234_5678, SLVERR);
      reg_expect(COEF_ADDR + 12'(4 * (other * 128 + 7)), coef_image[other * 128 + 7]);
    end

    // Disabled table still in use
    for (int c = 0; c < 8; c++) allow_reasons(c, (carrier_cfg_value[c][1:0] == used) ? 8'b0001_0000 : 8'b0000_0000);
    reg_write(TABLE_EN_ADDR, table_en_value & ~(32'h1 << used));
    reg_read(STATUS_ADDR, status);
    in_use_before = status[used];
    old_word = coef_image[used * 128 + 9];
    axi_write(COEF_ADDR + 12'(4 * (used * 128 + 9)), 32'hA5A5_5A5A, 4'hF, resp);
    reg_read(STATUS_ADDR, status);
    in_use_after = status[used];
    if (in_use_before && in_use_after && resp != SLVERR) fail($sformatf("write to table %0d in use: %s", used, resp_text(resp)));
    if (!in_use_before && resp != OKAY) fail($sformatf("write to disabled idle table %0d: %s", used, resp_text(resp)));
    if (resp == OKAY) coef_image[used * 128 + 9] = 32'hA5A5_5A5A;
    reg_expect(COEF_ADDR + 12'(4 * (used * 128 + 9)), coef_image[used * 128 + 9]);

    phase = "register checks";
    reg_expect(ID_ADDR, ID_VALUE);
    axi_write(ID_ADDR, 32'h0, 4'hF, resp);
    if (resp != OKAY && resp != SLVERR) fail($sformatf("write to ID: %s", resp_text(resp)));
    reg_expect(ID_ADDR, ID_VALUE);
    begin
      logic [11:0] holes [5];
      holes = '{12'h018, 12'h03C, 12'h060, 12'h100, 12'h7FC};
      foreach (holes[i]) begin
        reg_write(holes[i], 32'hFFFF_FFFF, DECERR);
        reg_read(holes[i], data, DECERR);
      end
    end
    reg_expect(IRQ_ENABLE_ADDR, IRQ_ENABLE_RESET);
    reg_write(IRQ_ENABLE_ADDR, 32'h8001_FFFF, OKAY, 4'b0001);
    reg_expect(IRQ_ENABLE_ADDR, 32'h0000_00FF);
    reg_write(IRQ_ENABLE_ADDR, 32'h8001_0000, OKAY, 4'b0100);
    reg_expect(IRQ_ENABLE_ADDR, 32'h0001_00FF);
    reg_write(IRQ_ENABLE_ADDR, 32'h8000_0000, OKAY, 4'b1000);
    reg_expect(IRQ_ENABLE_ADDR, 32'h8001_00FF);
    reg_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF, OKAY, 4'b0111);
    reg_expect(IRQ_ENABLE_ADDR, 32'h8001_FFFF);
    reg_write(IRQ_ENABLE_ADDR, 32'h7FFF_FFFF, OKAY, 4'b1000);
    reg_expect(IRQ_ENABLE_ADDR, 32'h0001_FFFF);
    reg_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
    reg_expect(IRQ_ENABLE_ADDR, 32'h8001_FFFF);
    reg_write(IRQ_ENABLE_ADDR, 32'h0000_0000, OKAY, 4'b0011);
    reg_expect(IRQ_ENABLE_ADDR, 32'h8001_0000);

    // Writes elsewhere with bit 31 at 0 leave the mask set. Their data comes
    // first, while the held address is still that of IRQ_ENABLE.
    axi_write(IRQ_STATUS_ADDR, 32'h0000_0000, 4'hF, resp, 1);
    if (resp != OKAY) fail($sformatf("IRQ_STATUS write of zero: %s", resp_text(resp)));
    axi_write(CARRIER_CFG_ADDR + 12'd20, carrier_cfg_value[5], 4'hF, resp, 1);
    if (resp != OKAY) fail($sformatf("CARRIER_CFG 5 rewritten: %s", resp_text(resp)));
    reg_expect(IRQ_ENABLE_ADDR, 32'h8001_0000);

    reg_write(IRQ_ENABLE_ADDR + 12'd2, 32'h0000_0000);
    reg_expect(IRQ_ENABLE_ADDR + 12'd3, 32'h0000_0000);
    reg_expect(CTRL_ADDR + 12'd1, ctrl_value);
    for (int c = 0; c < 8; c++) reg_expect(CARRIER_CFG_ADDR + 12'(4 * c), carrier_cfg_value[c]);

    // Register write against read
    for (int i = 0; i < 6; i++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] seen;
      int read_resp;
      longint write_cycle;
      longint read_cycle;
      old_value = irq_enable_value;
      new_value = old_value ^ 32'h8000_0F0F;
      fork
        begin
          axi_write(IRQ_ENABLE_ADDR, new_value, 4'hF, resp, i % 3);
          write_cycle = last_write_accept;
        end
        begin
          cfg_edge(i / 3);
          axi_read(IRQ_ENABLE_ADDR, seen, read_resp);
          read_cycle = last_read_accept;
        end
      join
      if (resp != OKAY || read_resp != OKAY) fail("IRQ_ENABLE write and read refused");
      note_write(IRQ_ENABLE_ADDR, new_value, 4'hF);
      if (read_cycle <= write_cycle && seen !== old_value)
        fail($sformatf("read taken with the write returned %08h, expected the old %08h", seen, old_value));
      if (seen !== old_value && seen !== new_value) fail($sformatf("IRQ_ENABLE read %08h, neither old nor new", seen));
    end
    reg_write(IRQ_ENABLE_ADDR, 0);

    phase = "table reload";
    do begin
      reg_read(STATUS_ADDR, status);
    end while (status[used]);
    for (int w = 0; w < 128; w++) begin
      int word;
      word = used * 128 + w;
      if (w < 16) begin
        reg_write(COEF_ADDR + 12'(4 * word), ~case_tables[word]);
        reg_write(COEF_ADDR + 12'(4 * word), case_tables[word], OKAY, 4'b0011);
        reg_write(COEF_ADDR + 12'(4 * word), case_tables[word], OKAY, 4'b1100);
      end else begin
        reg_write(COEF_ADDR + 12'(4 * word), case_tables[word]);
      end
    end

    // Coefficient write against read
    for (int i = 0; i < 4; i++) begin
      int word;
      logic [31:0] seen;
      int read_resp;
      word = used * 128 + 120 + i;
      fork
        axi_write(COEF_ADDR + 12'(4 * word), ~case_tables[word], 4'hF, resp, i % 3);
        axi_read(COEF_ADDR + 12'(4 * word), seen, read_resp);
      join
      if (resp != OKAY || read_resp != OKAY) fail("coefficient write and read refused on a disabled table");
      if (seen !== case_tables[word] && seen !== ~case_tables[word]) fail($sformatf("coefficient word %0d read %08h, neither old nor new", word, seen));
      reg_write(COEF_ADDR + 12'(4 * word), case_tables[word]);
    end
    read_back_tables("after reload");
    reg_write(TABLE_EN_ADDR, table_en_value | (32'h1 << used));

    phase = "records after re-enable";
    wait_line(slot_symbol(2, 10));
    for (int c = 0; c < 8; c++) allow_reasons(c, 8'h00);
    finish_at_slot(3);
    drain();
    check_accounts();
    check_interrupt();
  endtask

  // EACH RESET ALONE IN MID-TRAFFIC
  task automatic reset_at_edge(input logic [2:0] mask, input int core_edge_in_cfg, input real ns, output longint cfg_release);
    @(posedge clk_cfg);
    if (core_edge_in_cfg == 1) @(posedge clk_core);
    #0.5;
    pulse_resets(mask, ns, cfg_release);
  endtask

  task automatic run_reset_alone();
    longint release_cycle;
    bring_up("workload");
    reg_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF);
    for (int c = 0; c < 8; c++) allow_reasons(c, 8'b0001_1000);
    play_forever();

    phase = "cfg reset during a burst, first clk_core edge";
    wait_line(slot_symbol(1, 5));
    wait_burst_running();
    reset_at_edge(3'b010, 0, 1000.0, release_cycle);
    access_after_cfg_release(release_cycle);
    check_reset_values(0);
    restore_config();

    phase = "cfg reset during a burst, second clk_core edge";
    reg_write(IRQ_ENABLE_ADDR, IRQ_MASK, OKAY, 4'b1000);
    reg_expect(IRQ_ENABLE_ADDR, IRQ_MASK);
    wait_burst_running();
    reset_at_edge(3'b010, 1, 1000.0, release_cycle);
    access_after_cfg_release(release_cycle);
    check_reset_values(0);
    restore_config();
    read_back_tables("after cfg resets during bursts");

    phase = "core reset in mid-record, first clk_core edge";
    wait_record_part(20);
    reset_at_edge(3'b100, 0, 1000.0, release_cycle);
    access_after_core_release(3);
    cfg_edge(10);
    check_counters_zero();
    read_back_tables("after a core reset during a burst");
    restore_config();

    phase = "rx reset in mid-window";
    wait_line(slot_symbol(3, 20));
    wait_burst_running();
    rx_edge();
    hold_resets(0, 0, 1, 1000.0);
    play_gap = 0;

    phase = "core reset in mid-record, second clk_core edge";
    wait_record_part(20);
    reset_at_edge(3'b100, 1, 1000.0, release_cycle);
    access_after_core_release(4);
    cfg_edge(10);
    check_counters_zero();
    read_back_tables("after a core reset during a burst");

    phase = "records after the resets";
    for (int c = 0; c < 8; c++) allow_reasons(c, 8'h00);
    finish_at_slot(6);
    drain();
    check_accounts();
    check_interrupt();

    // The windows opened by slot 6 are still open, and a cfg reset disables
    // every carrier, which drops them with reason 3. The drops then raise
    // cfg_irq through the per-event enables alone, since the reset clears
    // the mask.
    phase = "interrupt mask across a cfg reset";
    for (int c = 0; c < 8; c++) allow_reasons(c, 8'b0000_1000);
    reg_expect(IRQ_ENABLE_ADDR, 0);
    reg_write(IRQ_ENABLE_ADDR, IRQ_MASK | 32'h0000_00FF);
    reg_expect(IRQ_ENABLE_ADDR, IRQ_MASK | 32'h0000_00FF);
    pulse_resets(3'b010, RESET_MIN_NS, release_cycle);
    access_after_cfg_release(release_cycle);
    check_reset_values(0);
    drain();
    begin
      logic [31:0] irq;
      reg_read(IRQ_STATUS_ADDR, irq);
      if (irq[7:0] == 0) fail("no drop after the cfg reset");
      interrupt_write(IRQ_ENABLE_ADDR, 32'h0000_00FF, 4'b0001, 1, "drop enables after a cfg reset");
      interrupt_write(IRQ_ENABLE_ADDR, 0, 4'hF, 0, "IRQ_ENABLE cleared");
      reg_write(IRQ_STATUS_ADDR, irq);
      reg_expect(IRQ_STATUS_ADDR, 0, irq);
    end

    phase = "resets during coefficient writes";
    reg_write(TABLE_EN_ADDR, 0);
    coefficient_write_resets(3'b010, 1000.0);
    coefficient_write_resets(3'b100, 1000.0);
    read_back_tables("after resets during coefficient writes");
  endtask

  // Resets across a coefficient write
  task automatic coefficient_write_resets(input logic [2:0] mask, input real ns);
    for (int k = 0; k < 12; k++) begin
      int word;
      int resp;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] seen;
      longint release_cycle;
      word = (k * 37 + mask * 11) % 512;
      old_value = coef_image[word];
      new_value = old_value ^ (32'h0101_0101 << (k % 8));
      fork
        axi_write(COEF_ADDR + 12'(4 * word), new_value, 4'hF, resp, k % 3);
        begin
          cfg_edge(k / 2);
          reset_at_edge(mask, k % 2, ns, release_cycle);
        end
      join
      if (mask[1]) begin
        access_after_cfg_release(release_cycle);
      end else begin
        access_after_core_release(word);
      end
      cfg_edge(10);
      reg_read(COEF_ADDR + 12'(4 * word), seen);
      if (seen !== old_value && seen !== new_value)
        fail($sformatf("coefficient word %0d reads %08h after a reset during its write (old %08h, new %08h)", word, seen, old_value, new_value));
      if (seen === new_value && resp == SLVERR) fail("refused coefficient write changed the word");
      coef_image[word] = seen;
      if (mask[1]) reg_write(TABLE_EN_ADDR, 0);
    end
  endtask

  // RESETS AT MINIMUM LENGTH
  task automatic run_reset_min();
    longint release_cycle;
    logic [31:0] data;
    phase = "all resets at minimum length from the start state";
    load_case("workload");
    sb_ready = 1;
    #($urandom_range(30));
    pulse_resets(3'b111, RESET_MIN_NS, release_cycle);
    access_after_cfg_release(release_cycle);
    check_reset_values();
    check_counters_zero();
    write_tables();
    foreach (coef_image[w]) coef_image[w] = case_tables[w];

    phase = "minimum resets across coefficient transfers";
    begin
      logic [2:0] masks [4];
      masks = '{3'b100, 3'b010, 3'b001, 3'b111};
      foreach (masks[i]) begin
        coefficient_write_resets(masks[i], RESET_MIN_NS);
        coefficient_read_resets(masks[i]);
      end
    end
    read_back_tables("after minimum resets");

    phase = "traffic after minimum resets";
    write_tables();
    foreach (coef_image[w]) coef_image[w] = case_tables[w];
    apply_config();
    for (int c = 0; c < 8; c++) allow_reasons(c, 8'b0000_1000);
    play_next = 0;
    play_forever();

    // Receive reset around a FIFO write
    for (int k = 0; k < 8; k++) begin
      longint target;
      phase = $sformatf("rx reset %0d cycles from a FIFO write", k - 2);
      wait_line(slot_symbol(1, 20 + 12 * k));
      target = last_send_cycle + play_spacing + k - 2;
      while (rx_cycle < target) rx_edge();
      hold_resets(0, 0, 1, RESET_MIN_NS);
    end

    // Burst start right after release
    phase = "burst start in the first clk_rx cycle after an rx reset";
    begin
      longint g;
      g = slot_start(2);
      play_stop = g;
      wait_line(g);
      rx_edge(play_spacing);
      uncertain[line_carrier(g)] = 1;
      rst_rx_n = 0;
      #(RESET_MIN_NS);
      @(posedge clk_rx);
      #0.5;
      rst_rx_n = 1;
      play_gap = 0;
      play_forever();
    end

    phase = "records after minimum resets";
    wait_line(slot_symbol(2, 10));
    finish_at_slot(3);
    drain();
    check_accounts();
    reg_read(STATUS_ADDR, data);
    if (data[6:5] != 0) fail($sformatf("STATUS %08h shows a reset", data));
  endtask

  // Resets across a coefficient read
  task automatic coefficient_read_resets(input logic [2:0] mask);
    for (int k = 0; k < 10; k++) begin
      int word;
      int resp;
      logic [31:0] seen;
      longint release_cycle;
      word = (k * 53 + 5) % 512;
      fork
        axi_read(COEF_ADDR + 12'(4 * word), seen, resp);
        begin
          cfg_edge(k / 2);
          reset_at_edge(mask, k % 2, RESET_MIN_NS, release_cycle);
        end
      join
      if (resp == OKAY && seen !== coef_image[word]) fail($sformatf("coefficient word %0d read %08h around a reset", word, seen));
      if (resp == SLVERR && seen !== 0) fail("refused read returned data");
      if (resp == DECERR) fail("coefficient read decoded as unmapped");
      if (mask[1]) access_after_cfg_release(release_cycle);
      else access_after_core_release(word);
    end
  endtask

  // SETTINGS ACROSS BURSTS AND STATUS IN RESET
  task automatic run_settings();
    int c;
    int records_before;
    logic [31:0] ctrl_kept;
    logic [31:0] cfg_kept;
    bring_up("workload");
    idle_random = 1;

    phase = "STATUS during each reset";
    status_in_reset(3'b001, 32'h0000_0040);
    status_in_reset(3'b100, 32'h0000_0020);
    status_in_reset(3'b101, 32'h0000_0060);

    // One carrier alone, so the idle time between its bursts is a whole slot
    phase = "settings changed during a burst";
    c = case_samples[0][34:32];
    reg_write(CTRL_ADDR, (ctrl_value & ~32'hFF) | (32'h1 << c));
    play_forever();
    for (int n = 1; n <= 2; n++) begin
      wait_line(slot_symbol(n, 0));
      wait_burst_running();
      records_before = records[c];
      ctrl_kept = ctrl_value;
      cfg_kept = carrier_cfg_value[c];
      reg_write(CTRL_ADDR, ctrl_value ^ 32'h0000_1700);
      reg_write(CARRIER_CFG_ADDR + 12'(4 * c), carrier_cfg_value[c] ^ 32'h0000_003D);
      while (records[c] == records_before) core_edge();
      reg_write(CTRL_ADDR, ctrl_kept);
      reg_write(CARRIER_CFG_ADDR + 12'(4 * c), cfg_kept);
    end
    play_until(slot_start(3));
    for (int k = 0; k < 8; k++) allow_reasons(k, 8'b0000_1000);
    reg_write(CTRL_ADDR, ctrl_value & ~32'hFF);
    drain();
    check_accounts();

    // Cases one after another with no reset between them
    chain_case("levels");
    chain_case("offsets");
    chain_case("lastbit");
    chain_case("fallback");
    check_interrupt();
  endtask

  task automatic status_in_reset(input logic [2:0] mask, input logic [31:0] want);
    fork
      hold_resets(mask[2], mask[1], mask[0], 1500.0);
      begin
        #600;
        reg_expect(STATUS_ADDR, want, 32'h0000_007F);
      end
    join
    cfg_edge(10);
    reg_expect(STATUS_ADDR, 0, 32'h0000_007F);
  endtask

  // The open windows of the last wrap are dropped when the carriers are disabled.
  task automatic chain_case(input string name);
    phase = {"case ", name, " after the previous case"};
    reg_write(TABLE_EN_ADDR, 0);
    load_case(name);
    write_tables();
    foreach (coef_image[w]) coef_image[w] = case_tables[w];
    apply_config();
    for (int k = 0; k < 8; k++) allow_reasons(k, 8'h00);
    play_next = 0;
    play_until(body_length + COMPLETION_LINES);
    drain();
    for (int k = 0; k < 8; k++) allow_reasons(k, 8'b0000_1000);
    reg_write(CTRL_ADDR, ctrl_value & ~32'hFF);
    drain();
    check_accounts();
  endtask

  // RX INPUTS AT THE LIMITS OF THEIR TIMING
  // The interface gives clk_rx no duty cycle and lets the rx inputs change up to 8.7 ns after
  // the rising edge, so this run keeps clk_rx high for 40% of its period and holds the inputs
  // at random values until 8.7 ns. A receive side that took them at another time sees those.

  // Values before the inputs settle
  // This process stands last, so that the random draws of the processes above stay as they were.
  initial begin
    forever begin
      @(posedge clk_rx);
      #0.5;
      if (rx_late) begin
        rx_valid = 1'($urandom);
        rx_burst_start = 1'($urandom);
        rx_carrier = 3'($urandom);
        rx_data = $urandom;
      end
    end
  end

  task automatic run_rx_timing();
    rx_high_ns = 0.4 * RX_PERIOD;
    rx_late = 1;
    bring_up("workload");
    phase = "rx inputs settling at the input delay, clk_rx high for 40% of its period";
    finish_at_slot(1);
    drain();
    check_accounts();
    if (records_total == 0) fail("no records");
  endtask

endmodule
