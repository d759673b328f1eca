// Unit bench of the equalizer chain against vectors from the reference model.
`timescale 1ns/1ps

module tb_equalizer;

  localparam int HEADER = 12;
  localparam int CASE_WORDS = HEADER + 4 + 148 + 5 + 160 + 148 + 116 + 160;
  localparam int MAX_CASES = 200;

  // CASE LAYOUT
  localparam int AT_USER = 0;
  localparam int AT_EMIT = 1;
  localparam int AT_SHIFT = 2;
  localparam int AT_GAP = 3;
  localparam int AT_CANCEL = 4;
  localparam int AT_OFFSET = 5;
  localparam int AT_BASE = 6;
  localparam int AT_RESTART = 7;
  localparam int AT_SS = HEADER;
  localparam int AT_ZS = AT_SS + 4;
  localparam int AT_TAPS = AT_ZS + 148;
  localparam int AT_Y = AT_TAPS + 5;
  localparam int AT_BITS = AT_Y + 160;
  localparam int AT_SOFT = AT_BITS + 148;
  localparam int AT_RESIDUAL = AT_SOFT + 116;

  logic [31:0] vectors [MAX_CASES * CASE_WORDS];
  int          base_word;

  function automatic logic [31:0] word(input int offset);
    return vectors[base_word + offset];
  endfunction

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6 clk = ~clk;

  // DUT SIGNALS
  logic         det_start = 1'b0;
  logic         det_user = 1'b0;
  logic         det_emit = 1'b0;
  logic [63:0]  det_ss = 64'd0;
  logic [5:0]   det_shift = 6'd0;
  logic         det_done;
  logic         mf_valid = 1'b0;
  logic [15:0]  mf_z = 16'd0;
  logic         tb_valid;
  logic [7:0]   tb_index;
  logic         tb_bit;
  logic         soft_valid;
  logic         soft_user;
  logic [6:0]   soft_index;
  logic [7:0]   soft_value;
  logic [147:0] dec0;
  logic [147:0] dec1;
  logic         cancel_start = 1'b0;
  logic         cancel_done;
  logic         strong_user = 1'b0;
  logic [7:0]   base = 8'd0;
  logic [1:0]   offset0 = 2'd0;
  logic [1:0]   offset1 = 2'd0;
  logic [319:0] taps = 320'd0;
  logic         sample_rd_en;
  logic [7:0]   sample_rd_index;
  logic [31:0]  sample_rd_data;
  logic         residual_wr_en;
  logic [7:0]   residual_wr_index;
  logic [31:0]  residual_wr_data;
  logic         residual_rd_en = 1'b0;
  logic [7:0]   residual_rd_index = 8'd0;
  logic [31:0]  residual_rd_data;

  trellis u_trellis (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .det_start  (det_start),
    .det_user   (det_user),
    .det_emit   (det_emit),
    .det_ss     (det_ss),
    .det_shift  (det_shift),
    .det_done   (det_done),
    .mf_valid   (mf_valid),
    .mf_z       (mf_z),
    .tb_valid   (tb_valid),
    .tb_index   (tb_index),
    .tb_bit     (tb_bit),
    .soft_valid (soft_valid),
    .soft_user  (soft_user),
    .soft_index (soft_index),
    .soft_value (soft_value)
  );

  decision_store u_decision_store (
    .clk      (clk),
    .tb_valid (tb_valid),
    .tb_index (tb_index),
    .tb_bit   (tb_bit),
    .user     (det_user),
    .dec0     (dec0),
    .dec1     (dec1)
  );

  cancel u_cancel (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (cancel_start),
    .done        (cancel_done),
    .strong_user (strong_user),
    .base        (base),
    .offset0     (offset0),
    .offset1     (offset1),
    .taps        (taps),
    .dec0        (dec0),
    .dec1        (dec1),
    .rd_en       (sample_rd_en),
    .rd_index    (sample_rd_index),
    .rd_data     (sample_rd_data),
    .wr_en       (residual_wr_en),
    .wr_index    (residual_wr_index),
    .wr_data     (residual_wr_data)
  );

  residual_store u_residual_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .wr_en     (residual_wr_en),
    .wr_index  (residual_wr_index),
    .wr_data   (residual_wr_data),
    .rd_en     (residual_rd_en),
    .rd_index  (residual_rd_index),
    .rd_data   (residual_rd_data)
  );

  // SAMPLE STORE
  // Same latency as the sample store: data two cycles after the request flops.
  logic [31:0] samples [256];
  logic [31:0] sample_macro;

  always @(posedge clk) begin
    sample_macro <= sample_rd_en ? samples[sample_rd_index] : $urandom;
    sample_rd_data <= sample_macro;
  end

  // CHECKS
  int errors = 0;
  int tb_count;
  int soft_count;
  int write_count;
  int done_count;
  int cancel_done_count;
  int next_tb_index;
  bit soft_seen [116];
  bit residual_seen [160];
  bit checking = 1'b0;
  int cycle = 0;
  int start_cycle;
  int first_decision_cycle;
  int done_cycle;
  int cancel_cycle;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("case %0d: %s", base_word / CASE_WORDS, text);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (checking && tb_valid && next_tb_index == 147) begin
      first_decision_cycle = cycle;
    end
    if (checking && det_done) begin
      done_cycle = cycle;
    end
    if (checking && cancel_done) begin
      cancel_cycle = cycle;
    end
    if (checking && tb_valid) begin
      if (tb_index != 8'(next_tb_index)) begin
        fail($sformatf("traceback index %0d, expected %0d", tb_index, next_tb_index));
      end
      if (tb_bit != word(AT_BITS + int'(tb_index))[0]) begin
        fail($sformatf("decision %0d is %0d", tb_index, tb_bit));
      end
      if (done_count != 0) begin
        fail("traceback output after det_done");
      end
      next_tb_index--;
      tb_count++;
    end
    if (checking && soft_valid) begin
      if (!word(AT_EMIT)[0]) begin
        fail("soft value without det_emit");
      end else if (soft_index > 7'd115 || soft_seen[soft_index]) begin
        fail($sformatf("soft index %0d repeated or out of range", soft_index));
      end else begin
        soft_seen[soft_index] = 1'b1;
        if (soft_value != word(AT_SOFT + int'(soft_index))[7:0]) begin
          fail($sformatf("soft value %0d is %0d, expected %0d", soft_index, $signed(soft_value), $signed(word(AT_SOFT + int'(soft_index))[7:0])));
        end
      end
      if (soft_user != word(AT_USER)[0]) begin
        fail("soft_user differs from det_user");
      end
      if (done_count != 0) begin
        fail("soft value after det_done");
      end
      soft_count++;
    end
    if (checking && det_done) begin
      done_count++;
    end
    if (checking && residual_wr_en) begin
      if (residual_wr_index > 8'd159 || residual_seen[residual_wr_index]) begin
        fail($sformatf("residual index %0d repeated or out of range", residual_wr_index));
      end else begin
        residual_seen[residual_wr_index] = 1'b1;
        if (residual_wr_data != word(AT_RESIDUAL + int'(residual_wr_index))) begin
          fail($sformatf("residual %0d is %08x, expected %08x", residual_wr_index, residual_wr_data, word(AT_RESIDUAL + int'(residual_wr_index))));
        end
      end
      write_count++;
    end
    if (checking && cancel_done) begin
      cancel_done_count++;
    end
  end

  // STIMULUS
  // The bench drives and samples at the falling edge, away from the DUT's edge.
  task automatic stream(input int count, input int gap, input bit random_values);
    for (int n = 0; n < count; n++) begin
      mf_valid = 1'b1;
      mf_z = random_values ? 16'($urandom) : word(AT_ZS + n)[15:0];
      @(negedge clk);
      mf_valid = 1'b0;
      mf_z = 16'($urandom);
      if (gap == 1) begin
        @(negedge clk);
      end else if (gap == 2) begin
        repeat ($urandom_range(0, 3)) @(negedge clk);
      end
    end
  endtask

  task automatic start_detection();
    det_start = 1'b1;
    det_user = word(AT_USER)[0];
    det_emit = word(AT_EMIT)[0];
    det_shift = word(AT_SHIFT)[5:0];
    det_ss = {word(AT_SS + 3)[15:0], word(AT_SS + 2)[15:0], word(AT_SS + 1)[15:0], word(AT_SS)[15:0]};
    @(negedge clk);
    det_start = 1'b0;
    det_emit = 1'($urandom);
    det_shift = 6'($urandom);
    det_ss = {$urandom, $urandom};
  endtask

  task automatic pulse_cancel();
    cancel_start = 1'b1;
    @(negedge clk);
    cancel_start = 1'b0;
  endtask

  task automatic run_case(input int index);
    int user;
    int cycles;

    base_word = index * CASE_WORDS;
    user = int'(word(AT_USER)[0]);
    tb_count = 0;
    soft_count = 0;
    write_count = 0;
    done_count = 0;
    cancel_done_count = 0;
    next_tb_index = 147;
    soft_seen = '{default: 1'b0};
    residual_seen = '{default: 1'b0};

    // Window and the other user's settings
    base = word(AT_BASE)[7:0];
    for (int n = 0; n < 160; n++) begin
      samples[8'(int'(base) + n)] = word(AT_Y + n);
    end
    strong_user = 1'(user);
    offset0 = (user == 0) ? word(AT_OFFSET)[1:0] : 2'($urandom);
    offset1 = (user == 1) ? word(AT_OFFSET)[1:0] : 2'($urandom);
    for (int k = 0; k < 5; k++) begin
      taps[(user * 5 + k) * 32 +: 32] = word(AT_TAPS + k);
      taps[((1 - user) * 5 + k) * 32 +: 32] = $urandom;
    end

    // A restart case first runs part of a detection on junk
    if (word(AT_RESTART)[0]) begin
      start_detection();
      stream(100, 0, 1'b1);
    end

    checking = 1'b1;
    start_cycle = cycle + 1;
    start_detection();
    cycles = 0;
    fork
      stream(148, int'(word(AT_GAP)), 1'b0);
    join_none

    // Cancel starts with the first decision or after det_done
    while (!tb_valid) begin
      @(negedge clk);
      cycles++;
    end
    if (word(AT_CANCEL)[0]) begin
      pulse_cancel();
    end else begin
      while (!det_done) begin
        @(negedge clk);
      end
      pulse_cancel();
    end
    while (cancel_done_count == 0 || done_count == 0) begin
      @(negedge clk);
      cycles++;
      if (cycles > 3000) begin
        fail("no det_done or cancel done");
        break;
      end
    end
    repeat (3) @(negedge clk);
    checking = 1'b0;

    // Counts and the decision store
    if (tb_count != 148) begin
      fail($sformatf("%0d traceback outputs", tb_count));
    end
    if (soft_count != (word(AT_EMIT)[0] ? 116 : 0)) begin
      fail($sformatf("%0d soft values", soft_count));
    end
    if (write_count != 160) begin
      fail($sformatf("%0d residual writes", write_count));
    end
    if (done_count != 1 || cancel_done_count != 1) begin
      fail("done pulses");
    end
    for (int m = 0; m < 148; m++) begin
      if ((user == 0 ? dec0[m] : dec1[m]) != word(AT_BITS + m)[0]) begin
        fail($sformatf("decision store bit %0d", m));
      end
    end

    // Residual read back
    for (int n = 0; n < 162; n++) begin
      if (n >= 2 && residual_rd_data != word(AT_RESIDUAL + n - 2)) begin
        fail($sformatf("residual store word %0d is %08x", n - 2, residual_rd_data));
      end
      residual_rd_en = n < 160;
      residual_rd_index = 8'(n);
      @(negedge clk);
    end
    residual_rd_en = 1'b0;
    $display("case %0d: cycles from det_start to first decision %0d, det_done %0d, cancel done %0d",
             index, first_decision_cycle - start_cycle, done_cycle - start_cycle, cancel_cycle - start_cycle);
  endtask

  initial begin
    string path;
    int cases;

    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("cases=%d", cases)) begin
      $display("BENCH FAIL: +vectors and +cases are needed");
      $finish;
    end
    $readmemh(path, vectors, 0, cases * CASE_WORDS - 1);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int i = 0; i < cases; i++) begin
      run_case(i);
    end
    $display("%0d cases, %0d errors", cases, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
