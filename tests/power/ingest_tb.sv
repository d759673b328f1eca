`timescale 1ns/1ps
// Ingest-only stimulus, with samples on every carrier and every burst dropped at its start.
module ingest_tb;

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

  camas_mud dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_rx         (clk_rx),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_rx_n       (rst_rx_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_data        (rx_data),
    .rx_carrier     (rx_carrier),
    .rx_burst_start (rx_burst_start),
    .rx_valid       (rx_valid),
    .sb_data        (sb_data),
    .sb_valid       (sb_valid),
    .sb_ready       (sb_ready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_bresp      (cfg_bresp),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_irq        (cfg_irq)
  );

  // SETTINGS
  localparam real CORE_PERIOD = 12.0;
  localparam real RX_PERIOD = 19.23;
  localparam int RX_CYCLES_PER_SAMPLE = 24;   // eight carriers in one symbol period of 48/13 us
  localparam int CARRIERS = 8;
  localparam logic [31:0] ID_VALUE = 32'h4D55_4403;
  localparam logic [31:0] CTRL_PASSES = 32'h0000_0200;

  real warmup_us = 600.0;
  real measure_us = 2308.0;                  // four slots of 577 us
  logic [7:0]  carriers = 8'hFF;
  logic [31:0] table_enable = 0;             // a set bit admits bursts (a bad case)
  int failures = 0;

  // CLOCKS
  // clk_cfg toggles in the same step as a rising clk_core edge, so both
  // rising edges are aligned.
  always #(CORE_PERIOD / 2.0) begin
    clk_core = ~clk_core;
    if (clk_core) clk_cfg = ~clk_cfg;
  end

  initial begin
    #4.1;
    forever #(RX_PERIOD / 2.0) clk_rx = ~clk_rx;
  end

  // AXI4-LITE
  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    @(posedge clk_cfg);
    #1;
    cfg_awaddr = address;
    cfg_awvalid = 1;
    cfg_wdata = value;
    cfg_wstrb = 4'hF;
    cfg_wvalid = 1;
    cfg_bready = 1;
    while (cfg_awvalid || cfg_wvalid) begin
      @(posedge clk_cfg);
      if (cfg_awready) cfg_awvalid <= 0;
      if (cfg_wready) cfg_wvalid <= 0;
      #1;
    end
    while (!cfg_bvalid) begin
      @(posedge clk_cfg);
      #1;
    end
    if (cfg_bresp != 2'b00) begin
      $display("ERROR: write of 0x%03h answered %0d", address, cfg_bresp);
      failures++;
    end
    @(posedge clk_cfg);
    #1;
    cfg_bready = 0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    @(posedge clk_cfg);
    #1;
    cfg_araddr = address;
    cfg_arvalid = 1;
    cfg_rready = 1;
    while (cfg_arvalid) begin
      @(posedge clk_cfg);
      if (cfg_arready) cfg_arvalid <= 0;
      #1;
    end
    while (!cfg_rvalid) begin
      @(posedge clk_cfg);
      #1;
    end
    value = cfg_rdata;
    if (cfg_rresp != 2'b00) begin
      $display("ERROR: read of 0x%03h answered %0d", address, cfg_rresp);
      failures++;
    end
    @(posedge clk_cfg);
    #1;
    cfg_rready = 0;
  endtask

  // SAMPLES
  // One sample every 24 clk_rx cycles, carriers in turn, and a burst start
  // on every carrier at each slot boundary of 156, 156, 156 and 157 symbols.
  // I and Q are random within +-4095, about -20 dBFS.
  int symbol = 0;
  int slot_start = 0;
  int slot_index = 0;
  longint samples_sent = 0;

  function automatic logic [15:0] random_part();
    int value;
    value = int'($urandom_range(8190)) - 4095;
    return value[15:0];
  endfunction

  bit sending = 0;

  initial begin
    int carrier = 0;
    wait (sending);
    forever begin
      repeat (RX_CYCLES_PER_SAMPLE - 1) @(posedge clk_rx);
      #1;
      rx_valid = 1;
      rx_carrier = carrier[2:0];
      rx_burst_start = symbol == slot_start;
      rx_data = {random_part(), random_part()};
      samples_sent++;
      @(posedge clk_rx);
      #1;
      rx_valid = 0;
      rx_burst_start = 0;
      carrier++;
      if (carrier == CARRIERS) begin
        carrier = 0;
        symbol++;
        if (symbol == slot_start + (slot_index % 4 == 3 ? 157 : 156)) begin
          slot_start = symbol;
          slot_index++;
        end
      end
    end
  end

  // SOFT BITS
  // Only drop headers may leave: one word each, tag 0xC0, reason 4 (table
  // disabled).
  int drop_headers = 0;
  int other_words = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && sb_valid !== 1'b0 && sb_ready) begin
      if (sb_valid === 1'b1 && sb_data[39:32] === 8'hC0 && sb_data[31:30] === 2'b10 && sb_data[26:24] === 3'd4) begin
        drop_headers++;
      end else begin
        other_words++;
      end
    end
  end

  // RUN
  initial begin
    logic [31:0] value;
    void'($value$plusargs("warmup_us=%f", warmup_us));
    void'($value$plusargs("measure_us=%f", measure_us));
    void'($value$plusargs("carriers=%h", carriers));
    void'($value$plusargs("table_enable=%h", table_enable));

    #400;
    rst_cfg_n = 1;
    rst_rx_n = 1;
    rst_core_n = 1;
    repeat (8) @(posedge clk_cfg);

    read_register(12'h000, value);
    if (value != ID_VALUE) begin
      $display("ERROR: ID reads 0x%08h", value);
      failures++;
    end
    write_register(12'h004, CTRL_PASSES | carriers);
    write_register(12'h008, table_enable);
    sending = 1;

    #(warmup_us * 1000.0);
    $display("MEASURE FROM %0.1f ns", $realtime);
    #(measure_us * 1000.0);
    $display("MEASURE TO %0.1f ns", $realtime);

    for (int c = 0; c < CARRIERS; c++) begin
      read_register(12'h080 + 12'(4 * c), value);
      if (value[7:0] === 8'd0 || value[10:8] !== 3'd4) begin
        $display("ERROR: carrier %0d DROP_COUNT 0x%08h, expected drops of reason 4", c, value);
        failures++;
      end
      read_register(12'h0C0 + 12'(4 * c), value);
      if (value[15:0] !== 16'd0) begin
        $display("ERROR: carrier %0d RECORD_COUNT 0x%08h, expected no record", c, value);
        failures++;
      end
    end
    $display("samples %0d, symbols %0d, slots %0d, drop headers %0d, other words %0d",
             samples_sent, symbol, slot_index, drop_headers, other_words);
    if (drop_headers == 0 || other_words != 0) failures++;
    if (failures == 0) $display("INGEST PASS");
    else $display("INGEST FAIL %0d", failures);
    $finish;
  end

endmodule
