`timescale 1ns/1ps
module wrappers_tb;

  logic clk = 1'b0;
  logic slow_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  int failures = 0;

  always #6 clk = ~clk;
  always #20 slow_clk = ~slow_clk;

  // MEMORY UNDER TEST
  logic        cs0 = 1'b0;
  logic        we0 = 1'b0;
  logic [3:0]  wmask0 = 4'h0;
  logic [8:0]  addr0 = '0;
  logic [31:0] wdata0 = '0;
  logic [31:0] rdata0;
  logic        cs1 = 1'b0;
  logic [8:0]  addr1 = '0;
  logic [31:0] rdata1;
  logic [31:0] small_rdata0;
  logic [31:0] small_rdata1;

  sram_512x32 u_large (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cs0       (cs0),
    .we0       (we0),
    .wmask0    (wmask0),
    .addr0     (addr0),
    .wdata0    (wdata0),
    .rdata0    (rdata0),
    .cs1       (cs1),
    .addr1     (addr1),
    .rdata1    (rdata1)
  );

  sram_256x32 u_small (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cs0       (cs0),
    .we0       (we0),
    .wmask0    (wmask0),
    .addr0     (addr0[7:0]),
    .wdata0    (wdata0),
    .rdata0    (small_rdata0),
    .cs1       (cs1),
    .addr1     (addr1[7:0]),
    .rdata1    (small_rdata1)
  );

  // CLOCK CELLS UNDER TEST
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;
  logic select = 1'b0;
  logic mux_clk;
  logic sync_d = 1'b0;
  logic sync_q;
  logic port_rst_n = 1'b0;
  logic rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  clock_mux u_mux (
    .clk0    (clk),
    .clk1    (slow_clk),
    .select  (select),
    .clk_out (mux_clk)
  );

  sync_2ff u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (port_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // EDGE COUNTERS
  int gated_edges = 0;
  int mux_edges = 0;

  int port_edges [4] = '{0, 0, 0, 0};
  int selected_edges = 0;

  always @(posedge gclk) gated_edges <= gated_edges + 1;
  always @(posedge mux_clk) mux_edges <= mux_edges + 1;
  always @(posedge u_large.u_macro.clk0) port_edges[0] <= port_edges[0] + 1;
  always @(posedge u_large.u_macro.clk1) port_edges[1] <= port_edges[1] + 1;
  always @(posedge u_small.u_macro.clk0) port_edges[2] <= port_edges[2] + 1;
  always @(posedge u_small.u_macro.clk1) port_edges[3] <= port_edges[3] + 1;
  always @(posedge clk) selected_edges <= selected_edges + int'(cs0) + int'(cs1);

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $error("wrappers: %s", what);
    end
  endtask

  // Stimulus changes on the falling edge to stay clear of the model's sampling.
  // Read data follows the next falling edge and is taken at the rising edge after it.
  task automatic read_both(input logic [8:0] address, output logic [31:0] word0, output logic [31:0] word1);
    @(negedge clk);
    cs0 <= 1'b1;
    we0 <= 1'b0;
    addr0 <= address;
    cs1 <= 1'b1;
    addr1 <= address;
    @(negedge clk);
    cs0 <= 1'b0;
    cs1 <= 1'b0;
    @(posedge clk);
    word0 = rdata0;
    word1 = rdata1;
  endtask

  task automatic write_word(input logic [8:0] address, input logic [3:0] mask, input logic [31:0] data);
    @(negedge clk);
    cs0 <= 1'b1;
    we0 <= 1'b1;
    wmask0 <= mask;
    addr0 <= address;
    wdata0 <= data;
    @(negedge clk);
    cs0 <= 1'b0;
    we0 <= 1'b0;
  endtask

  logic [31:0] word0;
  logic [31:0] word1;
  int start_count;

  initial begin
    // MEMORIES
    write_word(9'd5, 4'hF, 32'h1234_5678);
    write_word(9'd300, 4'hF, 32'hCAFE_F00D);
    read_both(9'd5, word0, word1);
    check(word0 == 32'h1234_5678 && word1 == 32'h1234_5678, "large word 5 read back");
    check(small_rdata0 == 32'h1234_5678, "small word 5 read back");
    write_word(9'd5, 4'b0101, 32'hAAAA_BBBB);
    read_both(9'd5, word0, word1);
    check(word0 == 32'h12AA_56BB, "byte mask on port 0");
    read_both(9'd300, word0, word1);
    check(word1 == 32'hCAFE_F00D, "large word 300 on port 1");
    check(small_rdata1 == 32'hCAFE_F00D, "small memory wraps at 256 words");

    // Test mode blocks a write on port 0.
    test_mode <= 1'b1;
    write_word(9'd5, 4'hF, 32'hDEAD_DEAD);
    test_mode <= 1'b0;
    read_both(9'd5, word0, word1);
    check(word0 == 32'h12AA_56BB, "test mode holds the array");

    // PORT CLOCK GATES
    // Every port clocks on exactly the edges that select it.
    @(negedge clk);
    start_count = port_edges.sum() - 2 * selected_edges;
    repeat (6) @(negedge clk);
    check(port_edges.sum() - 2 * selected_edges == start_count, "ports idle without a select");
    write_word(9'd7, 4'hF, 32'h0BAD_F00D);
    read_both(9'd7, word0, word1);
    check(port_edges.sum() - 2 * selected_edges == start_count, "each access clocks its port once");

    // Back-to-back accesses on both ports lose none.
    for (int i = 0; i < 8; i++) begin
      write_word(9'(40 + i), 4'hF, 32'hA5A5_0000 + 32'(i));
    end
    @(negedge clk);
    cs0 <= 1'b1;
    we0 <= 1'b0;
    cs1 <= 1'b1;
    for (int i = 0; i < 8; i++) begin
      addr0 <= 9'(40 + i);
      addr1 <= 9'(47 - i);
      @(posedge clk);
      if (i > 0) begin
        check(rdata0 == 32'hA5A5_0000 + 32'(i - 1) && rdata1 == 32'hA5A5_0000 + 32'(8 - i), "back-to-back reads");
      end
      @(negedge clk);
    end
    cs0 <= 1'b0;
    cs1 <= 1'b0;
    @(posedge clk);
    check(rdata0 == 32'hA5A5_0007 && rdata1 == 32'hA5A5_0000, "last back-to-back read");

    // A stopped port keeps its last read word.
    repeat (5) begin
      @(posedge clk);
      check(rdata0 == 32'hA5A5_0007 && rdata1 == 32'hA5A5_0000, "read data held while the port is stopped");
      check(small_rdata0 == 32'hA5A5_0007 && small_rdata1 == 32'hA5A5_0000, "small memory holds read data");
    end

    // A write right after a read of the other port, and a read of that word at the next edge.
    @(negedge clk);
    cs1 <= 1'b1;
    addr1 <= 9'd41;
    @(negedge clk);
    cs1 <= 1'b0;
    cs0 <= 1'b1;
    we0 <= 1'b1;
    wmask0 <= 4'hF;
    addr0 <= 9'd41;
    wdata0 <= 32'h5555_AAAA;
    @(negedge clk);
    cs0 <= 1'b0;
    we0 <= 1'b0;
    cs1 <= 1'b1;
    @(negedge clk);
    cs1 <= 1'b0;
    @(posedge clk);
    check(rdata1 == 32'h5555_AAAA, "read after a write on the other port");

    // Shift opens both port clocks and the held selects keep the array.
    @(negedge clk);
    test_mode <= 1'b1;
    scan_en <= 1'b1;
    start_count = port_edges.sum();
    repeat (4) @(negedge clk);
    check(port_edges.sum() == start_count + 16, "scan enable opens every port clock");
    write_word(9'd41, 4'hF, 32'hDEAD_DEAD);
    test_mode <= 1'b0;
    scan_en <= 1'b0;
    read_both(9'd41, word0, word1);
    check(word0 == 32'h5555_AAAA, "shift holds the array");

    // CLOCK GATE
    @(negedge clk);
    start_count = gated_edges;
    repeat (4) @(negedge clk);
    check(gated_edges == start_count, "gate closed");
    enable <= 1'b1;
    @(negedge clk);
    start_count = gated_edges;
    repeat (4) @(negedge clk);
    check(gated_edges == start_count + 4, "gate open");
    enable <= 1'b0;
    test_enable <= 1'b1;
    @(negedge clk);
    start_count = gated_edges;
    repeat (4) @(negedge clk);
    check(gated_edges == start_count + 4, "test enable opens the gate");
    test_enable <= 1'b0;

    // CLOCK MUX
    start_count = mux_edges;
    #240;
    check(mux_edges - start_count == 20, "mux passes clk0");
    select <= 1'b1;
    #1;
    start_count = mux_edges;
    #240;
    check(mux_edges - start_count == 6, "mux passes clk1");
    select <= 1'b0;

    // SYNCHRONIZER
    @(negedge clk);
    sync_d <= 1'b1;
    @(posedge clk);
    #1;
    check(sync_q == 1'b0, "sync holds for one edge");
    @(posedge clk);
    #1;
    check(sync_q == 1'b1, "sync passes after two edges");

    // RESET SYNCHRONIZER
    repeat (3) @(posedge clk);
    #1;
    check(rst_n == 1'b0, "reset held");
    port_rst_n <= 1'b1;
    @(posedge clk);
    #1;
    check(rst_n == 1'b0, "release after one edge");
    @(posedge clk);
    #1;
    check(rst_n == 1'b1, "release after two edges");
    #3;
    port_rst_n <= 1'b0;
    @(posedge clk);
    #1;
    check(rst_n == 1'b1, "assertion waits for the clock");
    @(posedge clk);
    #1;
    check(rst_n == 1'b0, "assertion after two edges");
    test_mode <= 1'b1;
    #1;
    check(rst_n == 1'b1, "test mode forces reset off");
    test_mode <= 1'b0;

    if (failures == 0) begin
      $display("BENCH PASS wrappers");
    end else begin
      $display("BENCH FAIL wrappers %0d", failures);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("wrappers: watchdog");
    $finish;
  end

endmodule
