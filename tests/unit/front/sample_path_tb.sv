`timescale 1ns/1ps
module sample_path_tb;

  // CLOCKS
  logic    clk_rx = 1'b0;
  logic    clk_core = 1'b0;
  realtime core_half = 6.0;

  always #9.615 clk_rx = ~clk_rx;
  always #(core_half) clk_core = ~clk_core;

  // RESETS
  logic rst_rx_port_n = 1'b0;
  logic rst_core_port_n = 1'b0;
  logic rx_rst_n;
  logic core_rst_n;
  logic core_in_reset_rx;
  logic rx_in_reset_core;

  reset_sync u_rx_reset (
    .clk       (clk_rx),
    .rst_n_in  (rst_rx_port_n),
    .test_mode (1'b0),
    .rst_n_out (rx_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_port_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  sync_2ff u_core_to_rx (
    .clk (clk_rx),
    .d   (~core_rst_n),
    .q   (core_in_reset_rx)
  );

  sync_2ff u_rx_to_core (
    .clk (clk_core),
    .d   (~rx_rst_n),
    .q   (rx_in_reset_core)
  );

  // DESIGN
  logic [31:0] rx_data = '0;
  logic [2:0]  rx_carrier = '0;
  logic        rx_burst_start = 1'b0;
  logic        rx_valid = 1'b0;
  logic        rd_en;
  logic        rd_valid;
  logic [35:0] rd_entry;
  logic        overflow;
  logic [7:0]  carrier_enable = 8'hFF;
  logic        wr_en;
  logic [2:0]  wr_carrier;
  logic [7:0]  wr_index;
  logic [31:0] wr_data;
  logic        win_done;
  logic [2:0]  win_carrier;
  logic [7:0]  win_base;
  logic        win_lost;
  logic [63:0] carrier_wp;
  logic        rd0_en = 1'b0;
  logic [7:0]  rd0_index = '0;
  logic        rd1_en = 1'b0;
  logic [7:0]  rd1_index = '0;
  logic [2:0]  rd_carrier = '0;
  logic [31:0] rd_data;

  rx_front u_rx_front (
    .clk_rx           (clk_rx),
    .rst_rx_n         (rx_rst_n),
    .core_in_reset_rx (core_in_reset_rx),
    .rx_data          (rx_data),
    .rx_carrier       (rx_carrier),
    .rx_burst_start   (rx_burst_start),
    .rx_valid         (rx_valid),
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .rx_in_reset_core (rx_in_reset_core),
    .rd_en            (rd_en),
    .rd_valid         (rd_valid),
    .rd_entry         (rd_entry),
    .overflow         (overflow)
  );

  ingest u_ingest (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .rd_en          (rd_en),
    .rd_valid       (rd_valid),
    .rd_entry       (rd_entry),
    .overflow       (overflow),
    .carrier_enable (carrier_enable),
    .rx_reset_seen  (rx_in_reset_core),
    .wr_en          (wr_en),
    .wr_carrier     (wr_carrier),
    .wr_index       (wr_index),
    .wr_data        (wr_data),
    .win_done       (win_done),
    .win_carrier    (win_carrier),
    .win_base       (win_base),
    .win_lost       (win_lost),
    .carrier_wp     (carrier_wp)
  );

  sample_store u_sample_store (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .wr_en      (wr_en),
    .wr_carrier (wr_carrier),
    .wr_index   (wr_index),
    .wr_data    (wr_data),
    .rd0_en     (rd0_en),
    .rd0_index  (rd0_index),
    .rd1_en     (rd1_en),
    .rd1_index  (rd1_index),
    .rd_carrier (rd_carrier),
    .rd_data    (rd_data)
  );

  int failures = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $error("sample path: %s", what);
    end
  endtask

  // REFERENCE WINDOWS
  int          stored [8];
  int          since_start [8];
  int          opens [8][$];
  logic [31:0] stream [8][int];
  int          expect_first [8][$];
  bit          expect_lost [8][$];

  function automatic logic [15:0] negate(input logic [15:0] x);
    return (x == 16'h8000) ? 16'h7FFF : 16'(-x);
  endfunction

  function automatic logic [31:0] derotate(input logic [31:0] d, input int k);
    case (k % 4)
      0: return d;
      1: return {d[15:0], negate(d[31:16])};
      2: return {negate(d[31:16]), negate(d[15:0])};
      default: return {negate(d[15:0]), d[31:16]};
    endcase
  endfunction

  function automatic void reference_sample(input bit bs, input int c, input logic [31:0] d);
    int first;
    if (!carrier_enable[c]) begin
      return;
    end
    if (bs) begin
      if (opens[c].size() == 2) begin
        first = opens[c].pop_front();
        expect_first[c].push_back(first);
        expect_lost[c].push_back(1'b1);
      end
      opens[c].push_back(stored[c]);
      since_start[c] = 0;
    end
    if (opens[c].size() == 0) begin
      return;
    end
    stream[c][stored[c]] = derotate(d, since_start[c]);
    stored[c]++;
    since_start[c]++;
    if (stored[c] - opens[c][0] == 160) begin
      first = opens[c].pop_front();
      expect_first[c].push_back(first);
      expect_lost[c].push_back(1'b0);
    end
  endfunction

  function automatic void reference_kill(input int c);
    while (opens[c].size() > 0) begin
      expect_first[c].push_back(opens[c].pop_front());
      expect_lost[c].push_back(1'b1);
    end
  endfunction

  // The reference forgets its windows and takes the write pointer from the design.
  function automatic void reference_restart(input bit from_zero);
    for (int c = 0; c < 8; c++) begin
      opens[c].delete();
      expect_first[c].delete();
      expect_lost[c].delete();
      if (from_zero) begin
        stored[c] = ((stored[c] >> 8) + 1) << 8;
      end else begin
        stored[c] = (((stored[c] >> 8) + 1) << 8) + int'(carrier_wp[8*c +: 8]);
      end
    end
  endfunction

  // EVENT MONITOR
  bit ignore_events = 1'b1;      // until the first reset has acted
  int ignored_lost [8];
  int good_windows = 0;
  int lost_windows = 0;
  int readback_carrier [$];
  int readback_first [$];

  always @(posedge clk_core) begin
    int c;
    int first;
    if (win_done) begin
      c = int'(win_carrier);
      if (ignore_events) begin
        if (win_lost) begin
          ignored_lost[c]++;
        end
      end else if (expect_first[c].size() == 0) begin
        check(1'b0, $sformatf("unexpected event carrier %0d base %0d lost %0d", c, win_base, win_lost));
      end else begin
        first = expect_first[c].pop_front();
        check(win_lost == expect_lost[c].pop_front(), $sformatf("lost flag carrier %0d got %0d base %0d want first %0d", c, win_lost, win_base, 8'(first)));
        check(win_base == 8'(first), $sformatf("base carrier %0d got %0d want %0d", c, win_base, 8'(first)));
        if (win_lost) begin
          lost_windows++;
        end else begin
          good_windows++;
          readback_carrier.push_back(c);
          readback_first.push_back(first);
        end
      end
    end
  end

  int overflows = 0;
  bit overflow_seen = 1'b0;

  always @(posedge clk_core) begin
    if (rd_valid && overflow && !ignore_events) begin
      overflows++;
    end
    if (rd_valid && overflow) begin
      overflow_seen = 1'b1;
    end
  end

  // READBACK
  // Odd windows are read on the second port, and even ones on the first with
  // a wrong request on the second, which the first must win.
  int readbacks = 0;

  initial begin
    int c;
    int first;
    forever begin
      @(negedge clk_core);
      if (readback_carrier.size() > 0) begin
        c = readback_carrier.pop_front();
        first = readback_first.pop_front();
        rd_carrier <= 3'(c);
        for (int j = 0; j < 162; j++) begin
          @(negedge clk_core);
          if (j < 160 && readbacks % 2 == 0) begin
            rd0_en <= 1'b1;
            rd0_index <= 8'(first + j);
            rd1_en <= 1'b1;
            rd1_index <= 8'(first + j + 77);
          end else if (j < 160) begin
            rd1_en <= 1'b1;
            rd1_index <= 8'(first + j);
          end else begin
            rd0_en <= 1'b0;
            rd1_en <= 1'b0;
          end
          if (j >= 2 && !ignore_events) begin
            check(rd_data == stream[c][first + j - 2], $sformatf("sample %0d of window at %0d carrier %0d: %h want %h", j - 2, first, c, rd_data, stream[c][first + j - 2]));
          end
        end
        readbacks++;
      end
    end
  end

  // TRAFFIC
  int   slot_position [8];
  int   slot_number [8];
  int   gap_max = 0;
  bit   feed_reference = 1'b1;
  bit   hold_starts = 1'b0;
  int   third_carrier = -1;

  function automatic int slot_length(input int n);
    return (n % 4 == 0) ? 157 : 156;
  endfunction

  function automatic logic [31:0] random_sample();
    logic [31:0] d;
    d = $urandom;
    if ($urandom_range(15) == 0) begin
      d[31:16] = 16'h8000;
    end
    if ($urandom_range(15) == 0) begin
      d[15:0] = 16'h8000;
    end
    return d;
  endfunction

  task automatic send(input bit bs, input int c, input logic [31:0] d);
    @(negedge clk_rx);
    rx_valid <= 1'b1;
    rx_burst_start <= bs;
    rx_carrier <= 3'(c);
    rx_data <= d;
    if (feed_reference) begin
      reference_sample(bs, c, d);
    end
    if (gap_max > 0) begin
      @(negedge clk_rx);
      rx_valid <= 1'b0;
      repeat ($urandom_range(gap_max - 1)) @(negedge clk_rx);
    end
  endtask

  task automatic stop_traffic();
    @(negedge clk_rx);
    rx_valid <= 1'b0;
  endtask

  // One symbol period: a sample of every carrier in turn.
  task automatic symbol();
    bit bs;
    for (int c = 0; c < 8; c++) begin
      bs = (slot_position[c] == 0) || (c == third_carrier && slot_position[c] == 2);
      send(bs && !hold_starts, c, random_sample());
      slot_position[c]++;
      if (slot_position[c] == slot_length(slot_number[c])) begin
        slot_position[c] = 0;
        slot_number[c]++;
      end
    end
  endtask

  task automatic stagger(input int first_carrier);
    for (int c = 0; c < 8; c++) begin
      slot_position[c] = ((c - first_carrier + 8) % 8 == 0) ? 0 : 157 - 9 * ((c - first_carrier + 8) % 8);
      slot_number[c] = c;
    end
  endtask

  task automatic drain();
    stop_traffic();
    repeat (60) @(posedge clk_core);
  endtask

  task automatic wait_readback();
    while (readback_carrier.size() > 0) begin
      @(posedge clk_core);
    end
    repeat (170) @(posedge clk_core);
  endtask

  // Open windows that cannot complete within the reset's own latency must be reported lost.
  int must_lose [8];

  function automatic void note_open_windows();
    for (int c = 0; c < 8; c++) begin
      must_lose[c] = 0;
      ignored_lost[c] = 0;
      if (opens[c].size() > 0 && stored[c] - opens[c][0] < 150) begin
        must_lose[c] = 1;
      end
    end
  endfunction

  task automatic check_lost(input string what);
    for (int c = 0; c < 8; c++) begin
      if (must_lose[c] > 0) begin
        check(ignored_lost[c] > 0, $sformatf("%s: no lost event on carrier %0d", what, c));
      end
    end
  endtask

  // RESET SEQUENCES
  // A port reset is held for 200 ns or more while samples keep arriving. Then
  // the first burst start comes in the given clk_rx cycle after the release.
  bit released;

  task automatic samples_until_release();
    int c;
    c = 0;
    hold_starts = 1'b1;
    while (!released) begin
      send(1'b0, c, random_sample());
      c = (c + 1) % 8;
    end
    hold_starts = 1'b0;
  endtask

  task automatic restart_traffic(input int start_cycle, input bit from_zero);
    repeat (start_cycle - 2) send(1'b0, 7, random_sample());
    reference_restart(from_zero);
    ignore_events = 1'b0;
    feed_reference = 1'b1;
    stagger(0);
  endtask

  task automatic rx_reset_at(input int offset);
    repeat (3) symbol();
    note_open_windows();
    ignore_events = 1'b1;
    feed_reference = 1'b0;
    released = 1'b0;
    fork
      begin
        repeat (offset) @(posedge clk_rx);
        #1;
        rst_rx_port_n = 1'b0;
        repeat (11) @(posedge clk_rx);
        #1;
        rst_rx_port_n = 1'b1;
        released = 1'b1;
      end
      samples_until_release();
    join
    check_lost($sformatf("receive reset at %0d", offset));
    restart_traffic(4, 1'b0);
  endtask

  // With a slow core clock the FIFO still holds a burst start of every
  // carrier when the receive reset arrives, and all of them must be discarded.
  task automatic rx_reset_with_backlog();
    repeat (3) symbol();
    note_open_windows();
    ignore_events = 1'b1;
    feed_reference = 1'b0;
    core_half = 40.0;
    for (int c = 0; c < 8; c++) begin
      send(1'b1, c, random_sample());
    end
    stop_traffic();
    released = 1'b0;
    fork
      begin
        rst_rx_port_n = 1'b0;
        repeat (20) @(posedge clk_rx);
        #1;
        rst_rx_port_n = 1'b1;
        released = 1'b1;
      end
      begin
        repeat (3) @(posedge clk_core);
        core_half = 6.0;
      end
      samples_until_release();
    join
    check_lost("receive reset with a backlog");
    restart_traffic(4, 1'b0);
  endtask

  task automatic core_reset_at(input int offset);
    repeat (3) symbol();
    ignore_events = 1'b1;
    feed_reference = 1'b0;
    released = 1'b0;
    fork
      begin
        repeat (offset) @(posedge clk_core);
        #1;
        rst_core_port_n = 1'b0;
        repeat (17) @(posedge clk_core);
        #1;
        rst_core_port_n = 1'b1;
        released = 1'b1;
      end
      samples_until_release();
    join
    check(carrier_wp == 64'd0, "write pointers return to zero on a core reset");
    restart_traffic(8, 1'b1);
  endtask

  task automatic both_resets(input int skew);
    repeat (3) symbol();
    ignore_events = 1'b1;
    feed_reference = 1'b0;
    released = 1'b0;
    fork
      begin
        #3;
        rst_rx_port_n = 1'b0;
        #(skew);
        rst_core_port_n = 1'b0;
        #230;
        rst_rx_port_n = 1'b1;
        #(skew);
        rst_core_port_n = 1'b1;
        released = 1'b1;
      end
      samples_until_release();
    join
    restart_traffic(8, 1'b1);
  endtask

  // MAIN SEQUENCE
  initial begin
    for (int c = 0; c < 8; c++) begin
      stored[c] = 0;
      since_start[c] = 0;
    end
    stagger(0);
    #250;
    rst_rx_port_n = 1'b1;
    rst_core_port_n = 1'b1;
    repeat (10) @(posedge clk_rx);
    ignore_events = 1'b0;

    // Traffic with gaps, then back to back, with one third burst start
    gap_max = 12;
    repeat (170) symbol();
    gap_max = 0;
    third_carrier = 5;
    repeat (170) symbol();
    third_carrier = -1;

    // Carrier disable while its windows are open
    drain();
    @(negedge clk_core);
    carrier_enable[2] <= 1'b0;
    reference_kill(2);
    repeat (40) symbol();
    drain();
    @(negedge clk_core);
    carrier_enable[2] <= 1'b1;
    repeat (170) symbol();
    drain();
    wait_readback();
    check(good_windows >= 16, $sformatf("only %0d windows completed", good_windows));
    check(lost_windows >= 2, "third start and disable give lost windows");

    // Receive reset alone, at several phases of a FIFO transfer
    for (int offset = 0; offset < 8; offset++) begin
      rx_reset_at(offset);
      repeat (20) symbol();
    end
    rx_reset_with_backlog();
    repeat (170) symbol();

    // Core reset alone
    for (int offset = 0; offset < 8; offset++) begin
      core_reset_at(offset);
      repeat (20) symbol();
    end
    repeat (170) symbol();

    // Both together
    both_resets(0);
    repeat (170) symbol();
    both_resets(29);
    repeat (170) symbol();

    // FIFO overflow with a slow core clock and no burst starts
    check(overflows == 0, "no overflow at the full core rate");
    drain();
    overflow_seen = 1'b0;
    wait_readback();
    note_open_windows();
    ignore_events = 1'b1;
    feed_reference = 1'b0;
    hold_starts = 1'b1;
    core_half = 40.0;
    repeat (20) symbol();
    stop_traffic();
    core_half = 6.0;
    repeat (100) @(posedge clk_core);
    hold_starts = 1'b0;
    check_lost("overflow");
    check(overflow_seen, "the slow core clock overflows the FIFO");
    wait_readback();
    reference_restart(1'b0);
    ignore_events = 1'b0;
    feed_reference = 1'b1;
    stagger(2);
    repeat (170) symbol();

    drain();
    wait_readback();
    for (int c = 0; c < 8; c++) begin
      check(expect_first[c].size() == 0, $sformatf("carrier %0d: %0d events missing", c, expect_first[c].size()));
    end
    $display("sample path: %0d good windows, %0d lost, %0d read back", good_windows, lost_windows, readbacks);
    if (failures == 0) begin
      $display("BENCH PASS sample_path");
    end else begin
      $display("BENCH FAIL sample_path %0d", failures);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("sample path: watchdog");
    $finish;
  end

endmodule
