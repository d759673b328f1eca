`timescale 1ns/1ps
// Testbench of windows dropped while open, driven at the ports.
module window_drops_tb;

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
  logic        sb_ready = 1;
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
  localparam real CORE_PERIOD = 12.0;
  localparam real CFG_PERIOD = 24.0;
  localparam real RX_PERIOD = 19.23;
  localparam int WINDOW = 160;
  localparam int RECORD_WORDS = 59;
  localparam int SAMPLE_SPACING = 24;      // clk_rx cycles between carriers at the GSM rate
  localparam int SLOT_CLEAR_CYCLES = 29538;
  localparam int QUIET_CYCLES = 4000;      // longer than a burst with its record
  localparam int DRAIN_LIMIT = 120000;
  localparam int AXI_TIMEOUT = 200;

  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] TABLE_EN_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h010;
  localparam logic [11:0] DROP_COUNT_ADDR = 12'h080;
  localparam logic [11:0] RECORD_COUNT_ADDR = 12'h0C0;
  localparam logic [11:0] COEF_ADDR = 12'h800;
  localparam logic [31:0] CTRL_ALL = 32'h0000_02FF;   // eight carriers, two passes, gain 0

  localparam int REASON_LOST = 3;

  // CLOCKS
  // clk_cfg toggles in the same process as clk_core, so their rising edges share a time step.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
      if (clk_core) clk_cfg = ~clk_cfg;
    end
  end

  initial begin
    #3.7;
    forever #(RX_PERIOD / 2.0) clk_rx = ~clk_rx;
  end

  longint core_cycle = 0;

  always @(posedge clk_core) core_cycle++;

  task automatic core_edge(input int n = 1);
    repeat (n) @(posedge clk_core);
    #1;
  endtask

  task automatic cfg_edge(input int n = 1);
    repeat (n) @(posedge clk_cfg);
    #1;
  endtask

  task automatic rx_edge(input int n = 1);
    repeat (n) @(posedge clk_rx);
    #1;
  endtask

  // FAILURES
  string case_name = "";
  string part_name = "";
  int case_errors = 0;
  string first_error = "";
  string failed_cases = "";
  string first_failure = "";

  function automatic void error(input string what);
    string text;
    text = (part_name == "") ? what : {part_name, ": ", what};
    case_errors++;
    if (case_errors == 1) first_error = text;
    $display("ERROR case %s: %s (%0.1f ns)", case_name, text, $realtime);
  endfunction

  // Progress line in the log
  function automatic void phase_note(input string what);
    $display("%0d case %s: %s", core_cycle, case_name, what);
  endfunction

  // CASE DATA
  // Every complete window is window 0 of its carrier in the workload case, so its
  // record is known from the model.
  logic [35:0] workload_samples [$];
  logic [31:0] workload_tables [$];
  logic [43:0] workload_config [$];
  logic [39:0] workload_expect [$];
  bit tables_written = 0;

  task automatic read_hex(input string path, input int width);
    int fd;
    logic [43:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $fatal(1, "missing case file");
    end
    while ($fscanf(fd, "%h\n", value) == 1) begin
      case (width)
        36: workload_samples.push_back(value[35:0]);
        32: workload_tables.push_back(value[31:0]);
        44: workload_config.push_back(value);
        default: workload_expect.push_back(value[39:0]);
      endcase
    end
    $fclose(fd);
  endtask

  task automatic load_workload();
    read_hex("tests/cases/workload/samples.hex", 36);
    read_hex("tests/cases/workload/tables.hex", 32);
    read_hex("tests/cases/workload/config.hex", 44);
    read_hex("tests/cases/workload/expect.hex", 40);
    if (workload_tables.size() != 512 || workload_expect.size() % RECORD_WORDS != 0 || workload_samples.size() < 8 * 313) begin
      $display("BENCH FAIL tests/cases/workload is not as expected");
      $fatal(1, "bad case files");
    end
  endtask

  // Sample k of carrier c in the workload stream
  function automatic logic [31:0] workload_sample(input int c, input int k);
    logic [35:0] line;
    line = workload_samples[(8 * k + c) % workload_samples.size()];
    return line[31:0];
  endfunction

  function automatic int model_record(input int c);
    for (int i = 0; i < workload_expect.size(); i += RECORD_WORDS)
      if (workload_expect[i][29:27] == 3'(c) && workload_expect[i][15:8] == 8'd0) return i;
    return -1;
  endfunction

  // SAMPLE PLAYER
  // Each queued sample goes out its gap of clk_rx cycles after the one before.
  logic [35:0] play_line [$];
  int play_gap [$];
  int queued = 0;
  int played = 0;
  longint played_cycle [$];       // core cycle at which each sample was driven

  function automatic void send(input int c, input int k, input bit start, input int gap);
    play_line.push_back({start, 3'(c), workload_sample(c, k)});
    play_gap.push_back(gap);
    queued++;
  endfunction

  initial begin
    int since;
    logic [35:0] line;
    since = 1000;
    forever begin
      @(posedge clk_rx);
      #1;
      rx_valid = 0;
      rx_burst_start = 0;
      since++;
      if (play_line.size() > 0 && since >= play_gap[0]) begin
        line = play_line.pop_front();
        void'(play_gap.pop_front());
        rx_valid = 1;
        rx_burst_start = line[35];
        rx_carrier = line[34:32];
        rx_data = line[31:0];
        since = 0;
        played++;
        played_cycle.push_back(core_cycle);
      end
    end
  end

  task automatic wait_played(input int n);
    while (played < n) rx_edge();
  endtask

  // Samples reach the core through the FIFO and its synchronizers
  task automatic wait_stored();
    wait_played(queued);
    rx_edge(12);
    core_edge(8);
  endtask

  // EAST MONITOR
  bit east_armed = 0;
  int record_words = 0;
  logic [39:0] record [RECORD_WORDS];
  longint last_east_cycle = 0;
  bit fallback_seen = 0;
  int seen_records [8][$];        // window sequence numbers
  longint seen_record_done [8][$];
  int seen_drops [8][$];          // reason, count and sequence number as in the header
  int model_base [8];

  function automatic string word_text(input logic [39:0] w);
    return $sformatf("%02h_%08h", w[39:32], w[31:0]);
  endfunction

  function automatic string drop_text(input int drop);
    return $sformatf("reason %0d count %0d window %0d", drop[18:16], drop[15:8], drop[7:0]);
  endfunction

  function automatic int drop_fields(input int reason, input int count, input int seq);
    return (reason << 16) | (count << 8) | seq;
  endfunction

  function automatic void check_model(input int c, input int seq);
    int base;
    base = model_base[c];
    if (base < 0) begin
      error($sformatf("carrier %0d window %0d has no model record", c, seq));
      return;
    end
    for (int w = 0; w < RECORD_WORDS; w++) begin
      logic [39:0] want;
      logic [39:0] got;
      want = workload_expect[base + w];
      got = record[w];
      if (w == 0) begin
        want[15:8] = 0;
        got[15:8] = 0;
      end
      if (got !== want) begin
        error($sformatf("carrier %0d window %0d word %0d is %s, the model gives %s", c, seq, w, word_text(record[w]),
                        word_text(workload_expect[base + w])));
        return;
      end
    end
  endfunction

  function automatic void east_word(input logic [39:0] word);
    last_east_cycle = core_cycle;
    if (record_words == 0) begin
      if (word[39] !== 1'b1 || word[37:32] !== 6'd0) begin
        error({"record does not start with a header: ", word_text(word)});
      end else if (word[31:30] == 2'b10) begin
        if (word[38] !== 1'b1 || word[7:0] !== 8'd0) error({"malformed drop header ", word_text(word)});
        seen_drops[word[29:27]].push_back(drop_fields(word[26:24], word[23:16], word[15:8]));
        $display("%0d east: drop header carrier %0d %s", core_cycle, word[29:27],
                 drop_text(drop_fields(word[26:24], word[23:16], word[15:8])));
      end else if (word[31:30] == 2'b01) begin
        if (word[38] !== 1'b0 || word[22] !== 1'b0 || word[7:0] !== 8'd0) error({"malformed burst header ", word_text(word)});
        record[0] = word;
        record_words = 1;
      end else begin
        error({"header of unknown type: ", word_text(word)});
      end
    end else begin
      logic [7:0] tag;
      tag = {1'b0, record_words == RECORD_WORDS - 1, 6'(record_words)};
      if (word[39:32] !== tag) error($sformatf("word %0d of a record has tag %02h, expected %02h", record_words, word[39:32], tag));
      record[record_words] = word;
      record_words++;
      if (record_words == RECORD_WORDS) begin
        int c;
        int seq;
        record_words = 0;
        c = record[0][29:27];
        seq = record[0][15:8];
        if (record[0][23]) fallback_seen = 1;
        seen_records[c].push_back(seq);
        seen_record_done[c].push_back(core_cycle);
        $display("%0d east: record carrier %0d window %0d", core_cycle, c, seq);
        check_model(c, seq);
      end
    end
  endfunction

  // Outputs are sampled 1 ns before the edge that takes them
  initial begin
    forever begin
      @(posedge clk_core);
      #(CORE_PERIOD - 1.0);
      if (east_armed && rst_core_n) begin
        if ($isunknown(sb_valid)) begin
          error("sb_valid unknown, east monitor stopped");
          east_armed = 0;
        end else if (sb_valid && sb_ready) begin
          if ($isunknown(sb_data)) error("sb_data unknown while sb_valid is high");
          else east_word(sb_data);
        end
      end
    end
  end

  // AXI MASTER
  // Every access comes from the main process, one at a time. Handshakes are sampled 1 ns
  // before the clk_cfg edge and inputs change 1 ns after it.
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_now;
    bit w_now;
    bit b_now;
    logic [1:0] resp;
    int cycles;
    cfg_edge();
    cfg_awaddr = addr;
    cfg_awvalid = 1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_wvalid = 1;
    cfg_bready = 1;
    cycles = 0;
    forever begin
      #(CFG_PERIOD - 2.0);
      aw_now = cfg_awvalid && cfg_awready;
      w_now = cfg_wvalid && cfg_wready;
      b_now = cfg_bvalid && cfg_bready;
      resp = cfg_bresp;
      cfg_edge();
      if (aw_now) cfg_awvalid = 0;
      if (w_now) cfg_wvalid = 0;
      if (b_now) break;
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        error($sformatf("write of %08h to %03h got no response", data, addr));
        break;
      end
    end
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_bready = 0;
    if (b_now && resp !== 2'b00) error($sformatf("write of %08h to %03h answered %02b", data, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit ar_now;
    bit r_now;
    logic [33:0] value;
    int cycles;
    cfg_edge();
    cfg_araddr = addr;
    cfg_arvalid = 1;
    cfg_rready = 1;
    cycles = 0;
    data = 'x;
    forever begin
      #(CFG_PERIOD - 2.0);
      ar_now = cfg_arvalid && cfg_arready;
      r_now = cfg_rvalid && cfg_rready;
      value = {cfg_rresp, cfg_rdata};
      cfg_edge();
      if (ar_now) cfg_arvalid = 0;
      if (r_now) break;
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        error($sformatf("read of %03h got no response", addr));
        break;
      end
    end
    cfg_arvalid = 0;
    cfg_rready = 0;
    if (r_now) begin
      if (value[33:32] !== 2'b00) error($sformatf("read of %03h answered %02b", addr, value[33:32]));
      data = value[31:0];
    end
  endtask

  function automatic string register_name(input logic [11:0] addr);
    if (addr >= DROP_COUNT_ADDR && addr < DROP_COUNT_ADDR + 32) return $sformatf("DROP_COUNT %0d", (addr - DROP_COUNT_ADDR) / 4);
    if (addr >= RECORD_COUNT_ADDR && addr < RECORD_COUNT_ADDR + 32) return $sformatf("RECORD_COUNT %0d", (addr - RECORD_COUNT_ADDR) / 4);
    return $sformatf("register %03h", addr);
  endfunction

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] want, input string when);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== want) begin
      if (addr == IRQ_STATUS_ADDR) error($sformatf("IRQ_STATUS reads 0x%05h, expected 0x%05h %s", data, want, when));
      else error($sformatf("%s reads 0x%03h, expected 0x%03h %s", register_name(addr), data, want, when));
    end
  endtask

  task automatic wait_burst_running();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      reg_read(STATUS_ADDR, status);
      if (status[4] === 1'b1) return;
    end
    error("no burst seen running");
  endtask

  // EXPECTED OUTCOME
  int want_records [8][$];
  int want_drops [8][$];
  bit final_drop_count_set [8];
  logic [31:0] final_drop_count [8];
  bit final_irq_set;
  logic [31:0] final_irq;

  function automatic void want_record(input int c, input int seq);
    want_records[c].push_back(seq);
  endfunction

  function automatic void want_drop(input int c, input int reason, input int count, input int seq);
    want_drops[c].push_back(drop_fields(reason, count, seq));
  endfunction

  function automatic string drop_list(input int drops [$]);
    string text;
    text = "";
    foreach (drops[i]) text = {text, (i > 0) ? ", " : "", drop_text(drops[i])};
    return {"[", text, "]"};
  endfunction

  // BRING-UP
  // Each case starts from a reset of all three domains. The coefficient tables survive
  // resets, so they are written once.
  task automatic bring_up(input string part);
    part_name = part;
    east_armed = 0;
    play_line.delete();
    play_gap.delete();
    queued = 0;
    played = 0;
    played_cycle.delete();
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_rx_n = 0;
    #300;
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_rx_n = 1;
    cfg_edge(6);

    record_words = 0;
    fallback_seen = 0;
    last_east_cycle = core_cycle;
    for (int c = 0; c < 8; c++) begin
      seen_records[c].delete();
      seen_record_done[c].delete();
      seen_drops[c].delete();
      want_records[c].delete();
      want_drops[c].delete();
      final_drop_count_set[c] = 0;
      model_base[c] = model_record(c);
    end
    final_irq_set = 0;
    east_armed = 1;

    if (!tables_written) begin
      for (int w = 0; w < 512; w++) reg_write(COEF_ADDR + 12'(4 * w), workload_tables[w]);
      tables_written = 1;
    end
    foreach (workload_config[i]) reg_write(workload_config[i][43:32], workload_config[i][31:0]);
    expect_register(CTRL_ADDR, CTRL_ALL, "after bring-up");
    expect_register(TABLE_EN_ADDR, 32'h0000_000F, "after bring-up");
  endtask

  // Waits until the east port has been quiet for longer than a burst
  task automatic drain();
    longint start;
    wait_played(queued);
    start = core_cycle;
    forever begin
      core_edge(64);
      if (record_words == 0 && core_cycle - last_east_cycle > QUIET_CYCLES && core_cycle - start > QUIET_CYCLES) break;
      if (core_cycle - start > DRAIN_LIMIT) begin
        error("east port still busy at the end of the case");
        break;
      end
    end
  endtask

  // Records, drop headers and registers against the expected outcome
  task automatic final_checks();
    logic [31:0] irq;
    part_name = {part_name, (part_name == "") ? "" : " ", "final"};
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < want_records[c].size(); i++) begin
        int hits;
        hits = 0;
        for (int j = 0; j < seen_records[c].size(); j++) if (seen_records[c][j] == want_records[c][i]) hits++;
        if (hits == 0) error($sformatf("carrier %0d window %0d not detected", c, want_records[c][i]));
        if (hits > 1) error($sformatf("carrier %0d window %0d detected %0d times", c, want_records[c][i], hits));
      end
      for (int j = 0; j < seen_records[c].size(); j++) begin
        bit wanted;
        wanted = 0;
        for (int i = 0; i < want_records[c].size(); i++) if (want_records[c][i] == seen_records[c][j]) wanted = 1;
        if (!wanted) error($sformatf("carrier %0d window %0d detected but not expected", c, seen_records[c][j]));
      end
      if (drop_list(seen_drops[c]) != drop_list(want_drops[c]))
        error($sformatf("carrier %0d drop headers %s, expected %s", c, drop_list(seen_drops[c]), drop_list(want_drops[c])));
    end

    irq = {15'd0, fallback_seen, 16'd0};
    for (int c = 0; c < 8; c++) begin
      int count;
      int reason;
      count = 0;
      reason = 0;
      for (int i = 0; i < want_drops[c].size(); i++) begin
        count += want_drops[c][i][15:8];
        reason = want_drops[c][i][18:16];
      end
      if (!final_drop_count_set[c]) final_drop_count[c] = (count == 0) ? 32'd0 : 32'((reason << 8) | count);
      if (count > 0) irq[c] = 1;
      if (want_records[c].size() > 0) irq[8 + c] = 1;
    end
    if (final_irq_set) irq = final_irq | {15'd0, fallback_seen, 16'd0};

    for (int c = 0; c < 8; c++) expect_register(DROP_COUNT_ADDR + 12'(4 * c), final_drop_count[c], "at the end");
    for (int c = 0; c < 8; c++) expect_register(RECORD_COUNT_ADDR + 12'(4 * c), 32'(want_records[c].size()), "at the end");
    expect_register(IRQ_STATUS_ADDR, irq, "at the end");
  endtask

  // Queues one window of carrier c back to back, from workload sample first
  function automatic void send_window(input int c, input int first, input int samples);
    for (int k = 0; k < samples; k++) send(c, first + k, k == 0, 1);
  endfunction

  function automatic bit record_seen(input int c);
    return seen_records[c].size() > 0;
  endfunction

  // CASE A
  // Carriers 0 to 3 lead carriers 4 to 7 by three symbol periods. The first slot is 156 samples
  // long, so when carrier 3 completes its window with its sample 159, the sample 156 of carriers
  // 6 and 7 has filled 157 samples of their first window and opened the second.
  task automatic run_case_a();
    int lead_lines;
    int last_sample;
    int gap;
    int mark_write;
    int played_at_write;
    int mark_complete [8];
    longint slot_end;
    longint last_done;
    bring_up("");

    lead_lines = 3;
    last_sample = 156 + 157 - 1;
    gap = 1;
    for (int line = 0; line <= last_sample + lead_lines; line++) begin
      for (int c = 0; c < 8; c++) begin
        int k;
        k = (c < 4) ? line : line - lead_lines;
        if (k >= 0 && k <= last_sample) begin
          send(c, k, k == 0 || k == 156, gap);
          gap = 0;
          if (k == WINDOW - 1) mark_complete[c] = queued;
          if (line == WINDOW - 1 && c == 7) mark_write = queued;
        end
        gap += SAMPLE_SPACING;
      end
    end

    wait_played(mark_write);
    phase_note("carriers 0 to 3 complete, carriers 6 and 7 hold two windows each");
    rx_edge(12);
    reg_write(CTRL_ADDR, CTRL_ALL & ~32'hC0);
    played_at_write = played;
    if (played_at_write >= mark_write + 7) error("carrier 6 sent its next sample before the disable");
    core_edge(30);
    expect_register(DROP_COUNT_ADDR + 12'(4 * 6), 32'h0000_0302, "just after the disable");
    expect_register(DROP_COUNT_ADDR + 12'(4 * 7), 32'h0000_0302, "just after the disable");
    expect_register(IRQ_STATUS_ADDR, 32'h0000_00C0, "just after the disable");

    for (int c = 0; c < 6; c++) want_record(c, 0);
    want_drop(6, REASON_LOST, 2, 1);
    want_drop(7, REASON_LOST, 2, 1);

    drain();

    // The six records of the slot leave within 96 symbol periods of its last sample
    slot_end = played_cycle[mark_complete[5] - 1];
    last_done = 0;
    for (int c = 0; c < 6; c++)
      for (int i = 0; i < seen_record_done[c].size(); i++)
        if (seen_record_done[c][i] > last_done) last_done = seen_record_done[c][i];
    phase_note($sformatf("slot cleared %0d cycles after its last sample", last_done - slot_end));
    if (last_done - slot_end > SLOT_CLEAR_CYCLES)
      error($sformatf("the slot cleared %0d cycles after its last sample, more than %0d", last_done - slot_end, SLOT_CLEAR_CYCLES));
    final_checks();
  endtask

  // CASE B
  // Five open windows are dropped while carrier 0's burst runs, then seven complete windows
  // arrive before that burst ends. The drops are made by a carrier disable and again by a
  // receive reset.
  task automatic run_case_b(input bit by_reset);
    bring_up(by_reset ? "receive reset" : "carrier disable");

    send_window(0, 0, WINDOW);
    wait_stored();
    wait_burst_running();

    for (int c = 1; c <= 5; c++) send_window(c, 157, 30);
    wait_stored();
    if (by_reset) begin
      rst_rx_n = 0;
      #210;
      rst_rx_n = 1;
    end else begin
      reg_write(CTRL_ADDR, CTRL_ALL & ~32'h3E);
      core_edge(30);
      reg_write(CTRL_ADDR, CTRL_ALL);
    end
    core_edge(30);
    for (int c = 1; c <= 5; c++) expect_register(DROP_COUNT_ADDR + 12'(4 * c), 32'h0000_0301, "30 cycles after the drops");
    expect_register(IRQ_STATUS_ADDR, 32'h0000_003E, "30 cycles after the drops");

    for (int c = 1; c <= 7; c++) send_window(c, 0, WINDOW);
    wait_stored();
    if (record_seen(0)) error("carrier 0's record left before the seven windows were complete");

    want_record(0, 0);
    for (int c = 1; c <= 5; c++) begin
      want_drop(c, REASON_LOST, 1, 0);
      want_record(c, 1);
    end
    want_record(6, 0);
    want_record(7, 0);

    drain();
    final_checks();
  endtask

  // CASE C
  // A drop counted at the disable is cleared with its counter and status bit 100 cycles later.
  task automatic run_case_c();
    longint disabled;
    bring_up("");

    send_window(0, 0, WINDOW);
    wait_stored();
    wait_burst_running();

    send_window(3, 157, 30);
    wait_stored();
    reg_write(CTRL_ADDR, CTRL_ALL & ~32'h08);
    disabled = core_cycle;
    core_edge(30);
    expect_register(DROP_COUNT_ADDR + 12'(4 * 3), 32'h0000_0301, "after the disable");
    expect_register(IRQ_STATUS_ADDR, 32'h0000_0008, "after the disable");
    while (core_cycle < disabled + 100) core_edge();
    reg_write(DROP_COUNT_ADDR + 12'(4 * 3), 32'h0000_0000);
    reg_write(IRQ_STATUS_ADDR, 32'h0000_0008);
    if (record_seen(0)) error("carrier 0's record left before the clears");

    want_record(0, 0);
    want_drop(3, REASON_LOST, 1, 0);
    final_drop_count_set[3] = 1;
    final_drop_count[3] = 32'h0000_0000;
    final_irq_set = 1;
    final_irq = 32'h0000_0100;

    drain();
    final_checks();
  endtask

  // CASE D
  // Two windows of one carrier dropped together in the last pass of a burst merge into one header.
  task automatic run_case_d();
    int a;
    int c;
    longint burst_start;
    a = 0;
    c = 5;
    bring_up("");

    send_window(a, 0, WINDOW);
    wait_played(queued);
    burst_start = played_cycle[queued - 1];
    while (core_cycle < burst_start + 2600) core_edge();

    send(c, 0, 1, 1);
    send(c, 1, 1, 1);
    wait_stored();
    reg_write(CTRL_ADDR, CTRL_ALL & ~(32'h1 << c));
    core_edge(30);
    expect_register(DROP_COUNT_ADDR + 12'(4 * c), 32'h0000_0302, "after the disable");
    if (record_seen(a)) error($sformatf("carrier %0d's record left before the disable", a));

    want_record(a, 0);
    want_drop(c, REASON_LOST, 2, 1);

    drain();
    final_checks();
  endtask

  // RUNS
  task automatic run_case(input string name);
    realtime started;
    case_name = name;
    case_errors = 0;
    first_error = "";
    started = $realtime;
    $display("CASE %s start at %0.1f us", name, started / 1000.0);
    case (name)
      "A": run_case_a();
      "B": begin
        run_case_b(0);
        run_case_b(1);
      end
      "C": run_case_c();
      "D": run_case_d();
      default: error({"unknown case ", name});
    endcase
    part_name = "";
    if (case_errors == 0) begin
      $display("CASE %s PASS (%0.1f us simulated)", name, ($realtime - started) / 1000.0);
    end else begin
      $display("CASE %s FAIL %s (%0d errors, %0.1f us simulated)", name, first_error, case_errors, ($realtime - started) / 1000.0);
      failed_cases = {failed_cases, (failed_cases == "") ? "" : " ", name};
      if (first_failure == "") first_failure = {"case ", name, ": ", first_error};
    end
  endtask

  // Simulated time limit, about twice what all four cases need
  initial begin
    real limit_ms;
    if (!$value$plusargs("watchdog_ms=%f", limit_ms)) limit_ms = 5.0;
    #(limit_ms * 1.0e6);
    $display("BENCH FAIL watchdog expired in case %s", case_name);
    $fatal(1, "watchdog");
  end

  initial begin
    string list;
    if (!$value$plusargs("case=%s", list)) list = "all";
    if (list == "all") list = "A,B,C,D";
    load_workload();
    list = {list, ","};
    begin
      string name;
      name = "";
      for (int i = 0; i < list.len(); i++) begin
        if (list[i] != ",") name = {name, string'(list[i])};
        else if (name.len() > 0) begin
          run_case(name);
          name = "";
        end
      end
    end
    if (failed_cases == "") begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL cases %s failed, first %s", failed_cases, first_failure);
      $fatal(1, "window drop cases failed");
    end
  end

endmodule
