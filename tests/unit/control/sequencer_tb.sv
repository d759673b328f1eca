`timescale 1ns/1ps

module sequencer_tb;

  logic         clk;
  logic         rst_n;
  logic         win_done;
  logic [2:0]   win_carrier;
  logic [7:0]   win_base;
  logic         win_lost;
  logic [63:0]  carrier_wp;
  logic [1:0]   cfg_passes;
  logic [2:0]   cfg_gain;
  logic [3:0]   cfg_table_enable;
  logic [47:0]  cfg_carrier;
  logic         cfg_in_reset;
  logic [3:0]   table_in_use;
  logic         burst_running;
  logic [63:0]  stat_drop_count;
  logic [23:0]  stat_drop_reason;
  logic [127:0] stat_record_count;
  logic [16:0]  stat_events;
  logic [16:0]  event_clear;
  logic [7:0]   drop_count_clear;
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic         cmd_user;
  logic         cmd_source;
  logic         cmd_done;
  logic [2:0]   burst_carrier;
  logic [7:0]   burst_base;
  logic [1:0]   burst_table;
  logic [1:0]   burst_offset0;
  logic [1:0]   burst_offset1;
  logic [2:0]   burst_gain;
  logic         strong_user;
  logic         fallback;
  logic [5:0]   noise_exp;
  logic [127:0] ss_bus;
  logic [11:0]  soft_shift;
  logic         det_start;
  logic         det_user;
  logic         det_emit;
  logic [63:0]  det_ss;
  logic [5:0]   det_shift;
  logic         det_done;
  logic         tb_valid;
  logic         cancel_start;
  logic         cancel_done;
  logic         rec_open;
  logic         rec_close;
  logic [7:0]   rec_seq;
  logic         rec_strong;
  logic [1:0]   rec_passes;
  logic         rec_fallback;
  logic [5:0]   rec_noise;
  logic         drop_valid;
  logic [2:0]   drop_carrier;
  logic [2:0]   drop_reason;
  logic [7:0]   drop_merged;
  logic [7:0]   drop_seq;
  logic [8:0]   free_words;
  logic         sent_valid;
  logic [2:0]   sent_carrier;
  logic         est_clock_en;
  logic         trellis_clock_en;

  sequencer dut (.*);

  initial clk = 1'b0;
  always #6 clk = ~clk;

  int errors = 0;

  task automatic fail(string text);
    $display("FAIL %0t %s", $time, text);
    errors++;
  endtask

  // ESTIMATOR STUB
  int  est_latency = 30;
  bit  est_hang = 1'b0;
  bit  est_busy = 1'b0;
  int  est_count;
  bit  next_strong = 1'b0;
  bit  fallback_plan [3];
  int  est_pass;
  logic [1:0] est_op;

  always @(posedge clk) begin
    cmd_done <= 1'b0;
    if (rst_n && (cmd_valid || est_busy || cmd_done) && !est_clock_en) begin
      fail("estimator works with its clock gated");
    end
    if (est_busy && !est_hang) begin
      if (est_count == 0) begin
        est_busy <= 1'b0;
        cmd_done <= 1'b1;
        if (est_op != 2'd1) begin
          ss_bus <= {$urandom, $urandom, $urandom, $urandom};
          soft_shift <= 12'($urandom);
        end
        if (est_op == 2'd0) begin
          strong_user <= next_strong;
          noise_exp <= 6'($urandom);
          est_pass = 0;
        end else if (est_op == 2'd2) begin
          est_pass++;
          fallback <= fallback_plan[est_pass];
        end
      end else begin
        est_count--;
      end
    end
    if (cmd_valid) begin
      if (est_busy) begin
        fail("command while the estimator is busy");
      end
      est_busy <= 1'b1;
      est_count = $urandom_range(est_latency, est_latency / 2);
      est_op <= cmd_op;
    end
    if (!rst_n) begin
      est_busy <= 1'b0;
    end
  end

  // TRELLIS AND CANCEL STUBS
  // Traceback starts once the matched filter has finished, as in the trellis.
  bit det_busy = 1'b0;
  bit det_tracing = 1'b0;
  bit det_strong = 1'b0;
  int det_count;
  bit tb_started = 1'b0;
  bit tb_first_q = 1'b0;
  bit cancel_busy = 1'b0;
  int cancel_count;

  always @(posedge clk) begin
    det_done <= 1'b0;
    tb_valid <= 1'b0;
    cancel_done <= 1'b0;
    tb_first_q <= tb_valid && !tb_started;
    if (tb_valid) begin
      tb_started <= 1'b1;
    end
    if (rst_n && (det_start || det_busy || det_done) && !trellis_clock_en) begin
      fail("trellis works with its clock gated");
    end
    if (det_busy && !det_tracing && !est_busy) begin
      det_tracing <= 1'b1;
      det_count = $urandom_range(60, 10);
    end
    if (det_tracing) begin
      if (det_count == 0) begin
        det_busy <= 1'b0;
        det_tracing <= 1'b0;
        det_done <= 1'b1;
      end else begin
        det_count--;
        tb_valid <= 1'b1;
      end
    end
    if (det_start) begin
      det_busy <= 1'b1;
      det_strong <= !cmd_source;
      tb_started <= 1'b0;
      if (det_ss !== ss_bus[det_user * 64 +: 64] || det_shift !== soft_shift[det_user * 6 +: 6]) begin
        fail("trellis got the other user's scaling");
      end
      if (!cmd_valid || cmd_op != 2'd1 || cmd_user != det_user) begin
        fail("detection started without its matched filter command");
      end
    end
    if (cancel_busy) begin
      if (cancel_count == 0) begin
        cancel_busy <= 1'b0;
        cancel_done <= 1'b1;
      end else begin
        cancel_count--;
      end
    end
    if (cancel_busy && !det_busy && !det_done && (est_clock_en || trellis_clock_en)) begin
      fail("a clock gate is open while only cancel runs");
    end
    if (est_busy && est_op != 2'd1 && trellis_clock_en) begin
      fail("trellis clock open during estimation");
    end
    if (cancel_start) begin
      cancel_busy <= 1'b1;
      cancel_count = $urandom_range(80, 5);
      if (est_busy || !det_strong || !det_busy) begin
        fail("cancel started outside the stronger user's traceback");
      end
      if (!tb_first_q) begin
        fail("cancel did not start with the first traceback output");
      end
    end
    if (cmd_valid && cmd_source && cancel_busy) begin
      fail("weaker user's filter started before cancel finished");
    end
    if (!rst_n) begin
      det_busy <= 1'b0;
      det_tracing <= 1'b0;
      cancel_busy <= 1'b0;
    end
  end

  // PHASE GAPS
  // Every command after the first, and the close, must follow the event that
  // allows it by exactly one cycle.
  longint gap_cycle = 0;
  longint ready_at = -1;
  bit     pass_det_done = 1'b0;
  bit     pass_cancel_done = 1'b0;

  always @(posedge clk) begin
    gap_cycle++;
    if (cmd_done && est_op != 2'd1) begin
      ready_at = gap_cycle;
    end
    if (det_done) begin
      pass_det_done = 1'b1;
      if (!det_strong || pass_cancel_done) begin
        ready_at = gap_cycle;
      end
    end
    if (cancel_done) begin
      pass_cancel_done = 1'b1;
      if (pass_det_done) begin
        ready_at = gap_cycle;
      end
    end
    if (rst_n && ((cmd_valid && cmd_op != 2'd0) || rec_close)) begin
      if (ready_at < 0 || gap_cycle - ready_at != 1) begin
        fail($sformatf("%0d idle cycles before a phase", gap_cycle - ready_at - 1));
      end
      ready_at = -1;
    end
    if (det_start && !cmd_source) begin
      pass_det_done = 1'b0;
      pass_cancel_done = 1'b0;
    end
    if (!rst_n) begin
      ready_at = -1;
    end
  end

  // FORMATTER STUB AND TRACE
  int    free_count = 256;
  string trace [$];
  int    drops_merged [8];
  int    records_closed [8];
  int    windows_sent [8];
  int    last_seq [8];

  always @(posedge clk) begin
    if (!rst_n) begin
      free_count = 256;
    end else begin
      if (rec_open) begin
        free_count -= 59;
        trace.push_back($sformatf("open c%0d", burst_carrier));
        if (table_in_use != 4'b0001 << burst_table || !burst_running) begin
          fail("status does not show the running burst");
        end
      end
      if (cmd_valid) begin
        trace.push_back($sformatf("cmd %0d u%0d s%0d", cmd_op, cmd_op == 2'd1 ? cmd_user : 1'b0, cmd_source));
      end
      if (det_start) begin
        trace.push_back($sformatf("det u%0d e%0d", det_user, det_emit));
      end
      if (cancel_start) begin
        trace.push_back("cancel");
      end
      if (rec_close) begin
        free_count += 59;
        trace.push_back($sformatf("close c%0d q%0d s%0d p%0d f%0d", burst_carrier, rec_seq, rec_strong, rec_passes, rec_fallback));
        records_closed[burst_carrier]++;
        if (rec_noise !== noise_exp) begin
          fail("header noise exponent differs from the estimate");
        end
      end
      if (drop_valid) begin
        if (free_count == 0) begin
          fail("drop header handed to a full buffer");
        end
        trace.push_back($sformatf("drop c%0d r%0d n%0d q%0d", drop_carrier, drop_reason, drop_merged, drop_seq));
        drops_merged[drop_carrier] += drop_merged;
      end
    end
  end

  assign free_words = 9'(free_count);

  // WINDOW SOURCE
  logic [7:0] wp [8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      carrier_wp[c * 8 +: 8] = wp[c];
    end
  end

  task automatic window(input int carrier, input int base, input bit lost, input int age);
    @(negedge clk);
    win_done <= 1'b1;
    win_carrier <= 3'(carrier);
    win_base <= 8'(base);
    win_lost <= lost;
    wp[carrier] = 8'(base + 160 + age);
    windows_sent[carrier]++;
    @(negedge clk);
    win_done <= 1'b0;
    win_carrier <= 3'($urandom);
  endtask

  // Idle means no burst and no stub busy for 16 cycles in a row.
  task automatic wait_idle(int limit);
    int waited = 0;
    int quiet = 0;
    while (quiet < 16 && waited < limit) begin
      @(negedge clk);
      waited++;
      quiet = (burst_running || est_busy || det_busy || cancel_busy) ? 0 : quiet + 1;
    end
    if (waited >= limit) begin
      fail("sequencer never returned to idle");
    end
  endtask

  task automatic expect_trace(string want [$], string name);
    if (trace.size() != want.size()) begin
      fail($sformatf("%s: %0d events, expected %0d", name, trace.size(), want.size()));
    end
    for (int i = 0; i < want.size() && i < trace.size(); i++) begin
      if (trace[i] != want[i]) begin
        fail($sformatf("%s: event %0d is '%s', expected '%s'", name, i, trace[i], want[i]));
      end
    end
    if (errors != 0) begin
      foreach (trace[i]) $display("  %s", trace[i]);
    end
    trace.delete();
  endtask

  function automatic void burst_events(ref string want [$], input int carrier, input int seq, input int passes, input bit strong_first, input bit fallback_seen);
    want.push_back($sformatf("open c%0d", carrier));
    want.push_back("cmd 0 u0 s0");
    for (int p = 0; p <= passes; p++) begin
      if (p != 0) begin
        want.push_back("cmd 2 u0 s0");
      end
      want.push_back($sformatf("cmd 1 u%0d s0", strong_first));
      want.push_back($sformatf("det u%0d e%0d", strong_first, p == passes));
      want.push_back("cancel");
      want.push_back($sformatf("cmd 1 u%0d s1", !strong_first));
      want.push_back($sformatf("det u%0d e%0d", !strong_first, p == passes));
    end
    want.push_back($sformatf("close c%0d q%0d s%0d p%0d f%0d", carrier, seq, strong_first, passes, fallback_seen));
  endfunction

  function automatic logic [7:0] status_count(int carrier);
    return stat_drop_count[carrier * 8 +: 8];
  endfunction

  function automatic logic [2:0] status_reason(int carrier);
    return stat_drop_reason[carrier * 3 +: 3];
  endfunction

  task automatic reset_all();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    trace.delete();
    for (int c = 0; c < 8; c++) begin
      drops_merged[c] = 0;
      records_closed[c] = 0;
      windows_sent[c] = 0;
    end
  endtask

  // TESTS
  string want [$];

  initial begin
    rst_n = 1'b0;
    win_done = 1'b0;
    win_carrier = '0;
    win_base = '0;
    win_lost = 1'b0;
    for (int c = 0; c < 8; c++) begin
      wp[c] = '0;
    end
    cfg_passes = 2'd2;
    cfg_gain = 3'd5;
    cfg_table_enable = 4'b1111;
    cfg_carrier = '0;
    cfg_in_reset = 1'b0;
    event_clear = '0;
    drop_count_clear = '0;
    strong_user = 1'b0;
    fallback = 1'b0;
    noise_exp = '0;
    ss_bus = '0;
    soft_shift = '0;
    sent_valid = 1'b0;
    sent_carrier = '0;
    fallback_plan[1] = 1'b0;
    fallback_plan[2] = 1'b1;
    reset_all();

    // full burst, two passes, configuration copied at start
    for (int c = 0; c < 8; c++) begin
      cfg_carrier[c * 6 +: 6] = 6'($urandom);
    end
    next_strong = 1'b1;
    window(3, 10, 1'b0, 0);
    repeat (4) @(negedge clk);
    if (burst_carrier != 3'd3 || burst_base != 8'd10 || burst_gain != 3'd5 || burst_table != cfg_carrier[19:18]
        || burst_offset0 != cfg_carrier[21:20] || burst_offset1 != cfg_carrier[23:22]) begin
      fail("burst parameters differ from the configuration at start");
    end
    cfg_carrier = ~cfg_carrier;
    cfg_gain = 3'd1;
    cfg_passes = 2'd0;
    repeat (4) @(negedge clk);
    if (burst_base != 8'd10 || burst_gain != 3'd5 || burst_table != ~cfg_carrier[19:18]) begin
      fail("burst parameters followed a configuration change");
    end
    wait_idle(20000);
    burst_events(want, 3, 0, 2, 1'b1, 1'b1);
    expect_trace(want, "two passes");
    if (table_in_use != 4'd0 || burst_running) begin
      fail("status still shows a burst");
    end
    if (!stat_events[16]) begin
      fail("pivot fallback event not set");
    end

    // pass counts 0, 1 and 3 (acts as 2)
    fallback_plan[2] = 1'b0;
    for (int passes = 0; passes < 4; passes++) begin
      cfg_passes = 2'(passes);
      next_strong = 1'(passes);
      want.delete();
      window(passes, 0, 1'b0, passes * 20);
      wait_idle(20000);
      burst_events(want, passes, passes == 3 ? 1 : 0, passes == 3 ? 2 : passes, 1'(passes), 1'b0);
      expect_trace(want, $sformatf("passes %0d", passes));
    end
    cfg_passes = 2'd0;
    next_strong = 1'b0;

    // drop reasons and their order of precedence
    cfg_carrier = '0;
    cfg_table_enable = 4'b1110;
    window(1, 0, 1'b1, 0);
    window(2, 0, 1'b0, 0);
    window(4, 0, 1'b0, 90);
    window(5, 0, 1'b1, 200);
    wait_idle(1000);
    want.delete();
    want.push_back("drop c1 r3 n1 q1");
    want.push_back("drop c2 r4 n1 q1");
    want.push_back("drop c5 r3 n1 q0");
    want.push_back("drop c4 r4 n1 q0");
    expect_trace(want, "lost and table");
    cfg_table_enable = 4'b1111;
    cfg_in_reset = 1'b1;
    window(6, 0, 1'b0, 0);
    wait_idle(1000);
    cfg_in_reset = 1'b0;
    want.delete();
    want.push_back("drop c6 r4 n1 q0");
    expect_trace(want, "configuration in reset");

    // age limit at 83 and 84 samples, and an overwritten window
    window(2, 100, 1'b0, 84);
    wait_idle(1000);
    window(2, 30, 1'b0, 96);
    wait_idle(1000);
    window(2, 200, 1'b0, 83);
    wait_idle(20000);
    want.delete();
    want.push_back("drop c2 r2 n1 q2");
    want.push_back("drop c2 r2 n1 q3");
    burst_events(want, 2, 4, 0, 1'b0, 1'b0);
    expect_trace(want, "age limit");

    // room limit at 67 words
    free_count = 66;
    window(7, 0, 1'b0, 90);
    wait_idle(1000);
    window(7, 0, 1'b0, 0);
    wait_idle(1000);
    free_count = 67;
    window(7, 0, 1'b0, 0);
    wait_idle(20000);
    free_count = 256;
    want.delete();
    want.push_back("drop c7 r2 n1 q0");
    want.push_back("drop c7 r1 n1 q1");
    burst_events(want, 7, 2, 0, 1'b0, 1'b0);
    expect_trace(want, "room limit");
    if (status_count(7) != 8'd2 || status_reason(7) != 3'd1 || status_count(2) != 8'd3 || status_reason(2) != 3'd2) begin
      fail("drop status counts or reasons wrong");
    end

    // pending drops merge while the buffer is full
    free_count = 0;
    window(5, 0, 1'b1, 0);
    window(5, 0, 1'b0, 150);
    wait_idle(1000);
    window(0, 0, 1'b1, 0);
    window(5, 0, 1'b0, 0);
    wait_idle(1000);
    if (trace.size() != 0) begin
      fail("drop header handed with no free word");
    end
    free_count = 2;
    wait_idle(1000);
    want.delete();
    want.push_back("drop c0 r3 n1 q1");
    want.push_back("drop c5 r1 n3 q3");
    expect_trace(want, "merge");

    // saturation of the merged and status counts
    free_count = 0;
    for (int i = 0; i < 300; i++) begin
      window(6, 0, 1'b1, 0);
      repeat (3) @(negedge clk);
    end
    wait_idle(1000);
    if (status_count(6) != 8'hFF) begin
      fail("drop status count did not saturate");
    end
    free_count = 1;
    wait_idle(1000);
    want.delete();
    want.push_back($sformatf("drop c6 r3 n255 q%0d", 300 % 256));
    expect_trace(want, "saturation");

    // DROP_COUNT clear as a two-cycle pulse that meets a drop in its first cycle
    free_count = 256;
    @(negedge clk);
    win_done <= 1'b1;
    win_carrier <= 3'd6;
    win_lost <= 1'b1;
    drop_count_clear[6] <= 1'b1;
    @(negedge clk);
    win_done <= 1'b0;
    @(negedge clk);
    drop_count_clear[6] <= 1'b0;
    wait_idle(1000);
    if (status_count(6) != 8'd1 || status_reason(6) != 3'd3) begin
      fail($sformatf("drop count after clear is %0d", status_count(6)));
    end
    drop_count_clear[6] <= 1'b1;
    repeat (6) @(negedge clk);
    if (status_count(6) != 8'd0 || status_reason(6) != 3'd0) begin
      fail("drop count not cleared");
    end
    window(6, 0, 1'b1, 0);
    wait_idle(1000);
    drop_count_clear[6] <= 1'b0;
    if (status_count(6) != 8'd1) begin
      fail("a held clear acted more than once");
    end
    trace.delete();

    // event bits, their clears and record counts
    if (stat_events[7:0] != 8'b1111_0111 || stat_events[15:8] != 8'd0) begin
      fail($sformatf("drop events %b", stat_events[7:0]));
    end
    for (int c = 0; c < 8; c++) begin
      for (int n = 0; n <= c; n++) begin
        @(negedge clk);
        sent_valid <= 1'b1;
        sent_carrier <= 3'(c);
        @(negedge clk);
        sent_valid <= 1'b0;
      end
    end
    @(negedge clk);
    for (int c = 0; c < 8; c++) begin
      if (stat_record_count[c * 16 +: 16] != 16'(c + 1)) begin
        fail($sformatf("record count of carrier %0d is %0d", c, stat_record_count[c * 16 +: 16]));
      end
    end
    if (stat_events[15:8] != 8'hFF) begin
      fail("record events not set");
    end
    event_clear <= 17'h1_FFFF;
    @(negedge clk);
    sent_valid <= 1'b1;
    sent_carrier <= 3'd4;
    @(negedge clk);
    event_clear <= '0;
    sent_valid <= 1'b0;
    @(negedge clk);
    if (stat_events != 17'h0_1000) begin
      fail($sformatf("events after clear %h", stat_events));
    end
    @(negedge clk);
    event_clear[12] <= 1'b1;
    sent_valid <= 1'b1;
    @(negedge clk);
    event_clear[12] <= 1'b0;
    sent_valid <= 1'b0;
    @(negedge clk);
    if (stat_events != 17'h0_1000) begin
      fail("an event in the cycle of its clear was lost");
    end
    event_clear[12] <= 1'b1;
    sent_valid <= 1'b1;
    @(negedge clk);
    sent_valid <= 1'b0;
    @(negedge clk);
    event_clear[12] <= 1'b0;
    @(negedge clk);
    if (stat_events != 17'h0_1000) begin
      fail("an event in the first cycle of a two-cycle clear was lost");
    end
    for (int n = 0; n < 65536; n++) begin
      @(negedge clk);
      sent_valid <= 1'b1;
      sent_carrier <= 3'd1;
    end
    @(negedge clk);
    sent_valid <= 1'b0;
    @(negedge clk);
    if (stat_record_count[31:16] != 16'd2) begin
      fail("record count did not wrap");
    end

    // queue overflow while a burst holds the sequencer
    reset_all();
    est_hang = 1'b1;
    window(0, 0, 1'b0, 0);
    for (int i = 0; i < 9; i++) begin
      window(i % 8, 0, 1'b0, 0);
    end
    repeat (4) @(negedge clk);
    if (status_count(0) != 8'd1 || status_reason(0) != 3'd1) begin
      fail("queue overflow not counted");
    end
    est_hang = 1'b0;
    wait_idle(200000);
    if (records_closed[0] != 2 || drops_merged[0] != 1) begin
      fail($sformatf("carrier 0 closed %0d records and dropped %0d", records_closed[0], drops_merged[0]));
    end
    trace.delete();

    // lost and disabled windows that meet a full queue keep their reasons
    reset_all();
    est_hang = 1'b1;
    for (int i = 0; i < 9; i++) begin
      window(i % 8, 0, 1'b0, 0);
    end
    window(2, 0, 1'b1, 0);
    cfg_table_enable = 4'b1110;
    window(3, 0, 1'b0, 0);
    cfg_table_enable = 4'b1111;
    repeat (4) @(negedge clk);
    if (status_count(2) != 8'd1 || status_reason(2) != 3'd3 || status_count(3) != 8'd1 || status_reason(3) != 3'd4) begin
      fail($sformatf("full queue drops with reasons %0d and %0d", status_reason(2), status_reason(3)));
    end
    est_hang = 1'b0;
    wait_idle(200000);
    trace.delete();

    // a window arriving as the full queue pops must be queued
    reset_all();
    est_hang = 1'b1;
    window(3, 0, 1'b0, 0);
    for (int i = 0; i < 8; i++) begin
      window(i, 0, 1'b0, 0);
    end
    est_hang = 1'b0;
    do begin
      @(negedge clk);
    end while (!rec_close);
    @(negedge clk);
    win_done <= 1'b1;
    win_carrier <= 3'd5;
    win_lost <= 1'b0;
    windows_sent[5]++;
    @(negedge clk);
    win_done <= 1'b0;
    wait_idle(200000);
    if (status_count(5) != 8'd0 || records_closed[5] != 2) begin
      fail("window lost when the full queue popped");
    end
    trace.delete();

    // reset during a burst
    window(3, 0, 1'b0, 0);
    repeat (100) @(negedge clk);
    reset_all();
    if (burst_running || table_in_use != 4'd0 || stat_events != 17'd0 || stat_record_count != '0 || stat_drop_count != '0) begin
      fail("status not cleared by reset");
    end
    window(3, 0, 1'b0, 0);
    wait_idle(20000);
    want.delete();
    burst_events(want, 3, 0, 0, 1'b0, 1'b0);
    expect_trace(want, "after reset");

    // random traffic, checked by counts
    reset_all();
    for (int i = 0; i < 400; i++) begin
      automatic int carrier = $urandom_range(7);
      cfg_passes = 2'($urandom);
      cfg_table_enable = ($urandom_range(7) == 0) ? 4'($urandom) : 4'hF;
      free_count = ($urandom_range(7) == 0) ? $urandom_range(70) : 256;
      next_strong = 1'($urandom);
      est_latency = $urandom_range(40, 2);
      window(carrier, $urandom, $urandom_range(9) == 0, $urandom_range(90));
      repeat ($urandom_range(1500)) @(negedge clk);
    end
    free_count = 256;
    wait_idle(400000);
    for (int c = 0; c < 8; c++) begin
      if (windows_sent[c] != records_closed[c] + drops_merged[c]) begin
        fail($sformatf("carrier %0d: %0d windows, %0d records, %0d drops", c, windows_sent[c], records_closed[c], drops_merged[c]));
      end
      if (status_count(c) != 8'(drops_merged[c] > 255 ? 255 : drops_merged[c])) begin
        fail($sformatf("carrier %0d: status count %0d, drops %0d", c, status_count(c), drops_merged[c]));
      end
    end
    foreach (records_closed[c]) begin
      $display("carrier %0d windows %0d records %0d drops %0d", c, windows_sent[c], records_closed[c], drops_merged[c]);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
