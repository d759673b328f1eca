`timescale 1ns/1ps

module formatter_tb;

  logic        clk;
  logic        rst_n;
  logic        rec_open;
  logic        rec_close;
  logic [2:0]  rec_carrier;
  logic [7:0]  rec_seq;
  logic        rec_strong;
  logic [1:0]  rec_passes;
  logic        rec_fallback;
  logic [5:0]  rec_noise;
  logic        drop_valid;
  logic [2:0]  drop_carrier;
  logic [2:0]  drop_reason;
  logic [7:0]  drop_merged;
  logic [7:0]  drop_seq;
  logic [8:0]  free_words;
  logic        sent_valid;
  logic [2:0]  sent_carrier;
  logic        soft_valid;
  logic        soft_user;
  logic [6:0]  soft_index;
  logic [7:0]  soft_value;
  logic [39:0] sb_data;
  logic        sb_valid;
  logic        sb_ready;

  formatter dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .rec_open     (rec_open),
    .rec_close    (rec_close),
    .rec_carrier  (rec_carrier),
    .rec_seq      (rec_seq),
    .rec_strong   (rec_strong),
    .rec_passes   (rec_passes),
    .rec_fallback (rec_fallback),
    .rec_noise    (rec_noise),
    .drop_valid   (drop_valid),
    .drop_carrier (drop_carrier),
    .drop_reason  (drop_reason),
    .drop_merged  (drop_merged),
    .drop_seq     (drop_seq),
    .free_words   (free_words),
    .sent_valid   (sent_valid),
    .sent_carrier (sent_carrier),
    .soft_valid   (soft_valid),
    .soft_user    (soft_user),
    .soft_index   (soft_index),
    .soft_value   (soft_value),
    .sb_data      (sb_data),
    .sb_valid     (sb_valid),
    .sb_ready     (sb_ready)
  );

  initial clk = 1'b0;
  always #6 clk = ~clk;

  // SCOREBOARD
  logic [39:0] expected [$];
  logic [2:0]  expected_sent [$];
  int          errors = 0;
  int          received = 0;
  int          ready_percent = 100;
  logic [39:0] held_data;
  logic        held_valid = 1'b0;
  longint      cycle = 0;
  longint      first_cycle;
  longint      last_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !(sb_valid && sb_data == held_data)) begin
        $display("FAIL word changed or withdrawn before acceptance: %h", held_data);
        errors++;
      end
      held_valid <= sb_valid && !sb_ready;
      held_data <= sb_data;
      if (sb_valid && sb_ready) begin
        if (expected.size() == 0) begin
          $display("FAIL unexpected word %h", sb_data);
          errors++;
        end else begin
          if (sb_data !== expected[0]) begin
            $display("FAIL word %0d got %h expected %h", received, sb_data, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        if (received == 0) begin
          first_cycle = cycle;
        end
        last_cycle = cycle;
        received++;
      end
      if (sent_valid) begin
        if (expected_sent.size() == 0 || sent_carrier !== expected_sent[0]) begin
          $display("FAIL record sent for carrier %0d not expected", sent_carrier);
          errors++;
        end else begin
          void'(expected_sent.pop_front());
        end
      end
    end
  end

  always @(negedge clk) begin
    sb_ready <= ($urandom_range(99) < ready_percent);
  end

  // DRIVERS
  task automatic idle(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic open_record();
    @(negedge clk);
    rec_open <= 1'b1;
    @(negedge clk);
    rec_open <= 1'b0;
    @(negedge clk);
  endtask

  task automatic fill_record(input logic [2:0] carrier, input logic [7:0] seq, input int gaps);
    logic [7:0] values [232];
    int         order [232];
    logic [5:0] noise;
    logic       strong_user;
    logic [1:0] passes;
    logic       fallback;

    for (int p = 0; p < 232; p++) begin
      values[p] = 8'($urandom);
      order[p] = p;
    end
    order.shuffle();
    foreach (order[i]) begin
      @(negedge clk);
      soft_valid <= 1'b1;
      soft_user <= order[i] >= 116;
      soft_index <= 7'(order[i] % 116);
      soft_value <= values[order[i]];
      if (gaps != 0 && $urandom_range(gaps) == 0) begin
        @(negedge clk);
        soft_valid <= 1'b0;
      end
    end
    @(negedge clk);
    soft_valid <= 1'b0;

    noise = 6'($urandom);
    strong_user = 1'($urandom);
    passes = 2'($urandom_range(2));
    fallback = 1'($urandom);
    rec_close <= 1'b1;
    rec_carrier <= carrier;
    rec_seq <= seq;
    rec_strong <= strong_user;
    rec_passes <= passes;
    rec_fallback <= fallback;
    rec_noise <= noise;
    @(negedge clk);
    rec_close <= 1'b0;
    rec_carrier <= 3'($urandom);
    rec_seq <= 8'($urandom);
    @(negedge clk);

    expected.push_back({8'h80, 2'b01, carrier, strong_user, passes, fallback, 1'b0, noise, seq, 8'h00});
    for (int w = 1; w <= 58; w++) begin
      expected.push_back({1'b0, w == 58, 6'(w), values[4 * w - 1], values[4 * w - 2], values[4 * w - 3], values[4 * w - 4]});
    end
    expected_sent.push_back(carrier);
  endtask

  task automatic send_drop(input logic [2:0] carrier, input logic [2:0] reason, input logic [7:0] merged, input logic [7:0] seq);
    @(negedge clk);
    drop_valid <= 1'b1;
    drop_carrier <= carrier;
    drop_reason <= reason;
    drop_merged <= merged;
    drop_seq <= seq;
    @(negedge clk);
    drop_valid <= 1'b0;
    drop_carrier <= 3'($urandom);
    @(negedge clk);
    expected.push_back({8'hC0, 2'b10, carrier, reason, merged, seq, 8'h00});
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while ((expected.size() != 0 || sb_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      $display("FAIL %0d words never arrived", expected.size());
      errors++;
    end
    idle(4);
  endtask

  task automatic check_free(int want, string where);
    if (free_words != 9'(want)) begin
      $display("FAIL free words %0d, expected %0d (%s)", free_words, want, where);
      errors++;
    end
  endtask

  // TESTS
  logic [39:0] late_drop;

  initial begin
    rst_n = 1'b0;
    rec_open = 1'b0;
    rec_close = 1'b0;
    drop_valid = 1'b0;
    soft_valid = 1'b0;
    soft_user = 1'b0;
    soft_index = '0;
    soft_value = '0;
    rec_carrier = '0;
    rec_seq = '0;
    rec_strong = 1'b0;
    rec_passes = '0;
    rec_fallback = 1'b0;
    rec_noise = '0;
    drop_carrier = '0;
    drop_reason = '0;
    drop_merged = '0;
    drop_seq = '0;
    idle(4);
    if (sb_valid !== 1'b0) begin
      $display("FAIL sb_valid not low in reset");
      errors++;
    end
    rst_n = 1'b1;
    idle(2);
    check_free(256, "after reset");

    // one record at full rate
    open_record();
    check_free(256 - 59, "after open");
    fill_record(3'd5, 8'd17, 0);
    drain(200);
    if (last_cycle - first_cycle != 58) begin
      $display("FAIL 59 words took %0d cycles", last_cycle - first_cycle + 1);
      errors++;
    end
    check_free(256, "after first record");

    // drops around records, with gaps and back-pressure
    ready_percent = 60;
    send_drop(3'd2, 3'd1, 8'd1, 8'd40);
    send_drop(3'd7, 3'd4, 8'd255, 8'd3);
    open_record();
    fill_record(3'd0, 8'd200, 3);
    send_drop(3'd1, 3'd2, 8'd9, 8'd77);
    drain(2000);
    check_free(256, "after drops");

    // a drop handed in while a record is open follows that record
    open_record();
    send_drop(3'd4, 3'd3, 8'd2, 8'd5);
    late_drop = expected.pop_back();
    fill_record(3'd6, 8'd1, 5);
    expected.push_back(late_drop);
    drain(2000);

    // east stalled while the buffer fills and wraps
    ready_percent = 0;
    for (int r = 0; r < 4; r++) begin
      open_record();
      fill_record(3'(r), 8'(r + 100), 0);
      send_drop(3'(r), 3'd1, 8'(r + 1), 8'(r + 50));
    end
    idle(20);

    // Words already read into the output stage are free again.
    if (free_words < 9'(256 - 4 * 60) || free_words > 9'(256 - 4 * 60 + 6)) begin
      $display("FAIL free words %0d while stalled", free_words);
      errors++;
    end
    if (!sb_valid) begin
      $display("FAIL nothing offered while stalled");
      errors++;
    end
    ready_percent = 30;
    drain(4000);
    ready_percent = 100;
    check_free(256, "after wrap");
    for (int r = 0; r < 3; r++) begin
      open_record();
      fill_record(3'(r + 3), 8'(r), 0);
    end
    drain(1000);

    // east stalled until drop headers take the last free word
    ready_percent = 0;
    for (int r = 0; r < 4; r++) begin
      open_record();
      fill_record(3'(r), 8'(r + 30), 0);
    end
    idle(20);
    for (int n = 0; free_words != 9'd0; n++) begin
      send_drop(3'd5, 3'd3, 8'd1, 8'(n));
    end
    idle(20);
    check_free(0, "buffer full");
    ready_percent = 50;
    drain(4000);
    ready_percent = 100;
    check_free(256, "after a full buffer");

    // reset while a record is being sent
    // The synchronized reset changes just after an edge, and sb_valid must fall with it.
    ready_percent = 20;
    open_record();
    fill_record(3'd2, 8'd9, 0);
    idle(40);
    do begin
      @(posedge clk);
    end while (!sb_valid);
    #1;
    rst_n = 1'b0;
    #1;
    if (sb_valid !== 1'b0) begin
      $display("FAIL sb_valid high in the first cycle of reset");
      errors++;
    end
    @(posedge clk);
    #1;
    if (sb_valid !== 1'b0) begin
      $display("FAIL sb_valid high in reset");
      errors++;
    end
    expected.delete();
    expected_sent.delete();
    idle(16);
    rst_n = 1'b1;
    idle(4);
    check_free(256, "after reset in mid-record");
    if (sb_valid !== 1'b0) begin
      $display("FAIL buffer not empty after reset");
      errors++;
    end
    ready_percent = 100;
    open_record();
    fill_record(3'd3, 8'd0, 1);
    drain(1000);

    if (expected_sent.size() != 0) begin
      $display("FAIL %0d records never reported as sent", expected_sent.size());
      errors++;
    end
    $display("words received %0d", received);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
