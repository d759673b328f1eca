`timescale 1ns/1ps
// Four-state run of the top in which no control output may be unknown once the resets have acted.
module xprop_tb;

  localparam real RX_PERIOD = 19.23;
  localparam int MAX_LINES = 4096;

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
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] rx_data = '0;
  logic [2:0]  rx_carrier = '0;
  logic        rx_burst_start = 0;
  logic        rx_valid = 0;
  logic [39:0] sb_data;
  logic        sb_valid;
  logic        sb_ready = 1;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_awvalid = 0;
  logic        cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_wvalid = 0;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready = 0;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_arvalid = 0;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready = 0;
  logic        cfg_irq;

  camas_mud dut (.*);

  // CLOCKS
  // Both rising edges of clk_core and clk_cfg fall in one time step.
  initial begin
    forever begin
      #6;
      clk_core = ~clk_core;
      if (clk_core) clk_cfg = ~clk_cfg;
    end
  end

  initial begin
    #3.7;
    forever #(RX_PERIOD / 2.0) clk_rx = ~clk_rx;
  end

  always #20 scan_clk = ~scan_clk;

  // OUTPUT CHECKS
  // clk_cfg edges are clk_core edges, so one sampling point covers both.
  bit checking = 0;
  int unknown_edges = 0;
  int unknown_sb_data = 0;
  int unknown_rdata = 0;
  int sb_words = 0;
  int sb_records = 0;
  int reads_done = 0;
  int core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (checking) begin
      if ($isunknown({sb_valid, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq, scan_out})) begin
        unknown_edges++;
        if (unknown_edges <= 8) begin
          $display("%t unknown control output: sb_valid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b scan_out %b",
                   $realtime, sb_valid, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq, scan_out);
        end
      end
      if (sb_valid === 1'b1 && $isunknown(sb_data)) begin
        unknown_sb_data++;
        if (unknown_sb_data <= 8) $display("%t sb_data %h while sb_valid", $realtime, sb_data);
      end
      if ((cfg_rvalid === 1'b1 && $isunknown({cfg_rdata, cfg_rresp})) || (cfg_bvalid === 1'b1 && $isunknown(cfg_bresp))) begin
        unknown_rdata++;
        if (unknown_rdata <= 8) $display("%t cfg_rdata %h rresp %b bresp %b", $realtime, cfg_rdata, cfg_rresp, cfg_bresp);
      end
      if (sb_valid === 1'b1 && sb_ready) begin
        sb_words++;
        if (sb_data[38] === 1'b1) sb_records++;
      end
    end
  end

  // East side stalls one cycle in five.
  always @(posedge clk_core) begin
    #1 sb_ready = (core_cycle % 5) != 0;
  end

  // AXI MASTER
  // Every wait is bounded, because a reset may drop a transfer in flight.
  // COEF words are read only once the tables are written, since an unwritten
  // SRAM word reads as unknown.
  logic [11:0] register_list [] = '{12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014,
                                    12'h040, 12'h080, 12'h0c0};
  logic [11:0] coef_list [] = '{12'h800, 12'h9fc, 12'hffc};

  task automatic cfg_edge(input int count = 1);
    repeat (count) @(posedge clk_cfg);
    #1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    int wait_cycles = 0;
    cfg_awaddr = address;
    cfg_awvalid = 1;
    cfg_wdata = data;
    cfg_wstrb = 4'hf;
    cfg_wvalid = 1;
    cfg_bready = 1;
    while (!(address_done && data_done) && wait_cycles < 64) begin
      @(posedge clk_cfg);
      if (cfg_awready === 1'b1) address_done = 1;
      if (cfg_wready === 1'b1) data_done = 1;
      #1;
      if (address_done) cfg_awvalid = 0;
      if (data_done) cfg_wvalid = 0;
      wait_cycles++;
    end
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    while (wait_cycles < 64) begin
      @(posedge clk_cfg);
      wait_cycles++;
      if (cfg_bvalid === 1'b1) break;
    end
    #1 cfg_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int wait_cycles = 0;
    cfg_araddr = address;
    cfg_arvalid = 1;
    cfg_rready = 1;
    while (wait_cycles < 64) begin
      @(posedge clk_cfg);
      wait_cycles++;
      if (cfg_arready === 1'b1) break;
    end
    #1 cfg_arvalid = 0;
    while (wait_cycles < 64) begin
      @(posedge clk_cfg);
      wait_cycles++;
      if (cfg_rvalid === 1'b1) begin
        reads_done++;
        break;
      end
    end
    #1 cfg_rready = 0;
  endtask

  task automatic read_registers(input bit coef = 1);
    foreach (register_list[i]) axi_read(register_list[i]);
    if (coef) foreach (coef_list[i]) axi_read(coef_list[i]);
  endtask

  // CASE FILES
  string case_dir = "tests/cases/lastbit";
  logic [35:0] samples [MAX_LINES];
  logic [31:0] tables [512];
  logic [43:0] config_lines [64];
  int sample_count = 0;
  int pace = 24;
  int line = 0;

  task automatic load_case();
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("pace=%d", pace));
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/tables.hex"}, tables);
    $readmemh({case_dir, "/config.hex"}, config_lines);
    while (sample_count < MAX_LINES && !$isunknown(samples[sample_count])) sample_count++;
    if (sample_count == 0 || $isunknown(tables[511])) begin
      $error("case %s could not be read", case_dir);
      $finish;
    end
  endtask

  task automatic configure();
    for (int i = 0; i < 512; i++) axi_write(12'h800 + 12'(4 * i), tables[i]);
    for (int i = 0; i < 64 && !$isunknown(config_lines[i]); i++) axi_write(config_lines[i][43:32], config_lines[i][31:0]);
  endtask

  // SAMPLES
  // One line every pace clk_rx cycles, 24 being the channelizer's rate.
  bit playing = 0;
  int gap = 0;

  initial begin
    forever begin
      @(posedge clk_rx);
      #1;
      rx_valid = 0;
      rx_burst_start = 0;
      if (gap > 0) begin
        gap--;
      end else if (playing && line < sample_count) begin
        rx_valid = 1;
        rx_burst_start = samples[line][35];
        rx_carrier = samples[line][34:32];
        rx_data = samples[line][31:0];
        line++;
        gap = pace - 1;
      end
    end
  end

  task automatic wait_line(input int target);
    while (line < target) @(posedge clk_rx);
  endtask

  task automatic wait_records(input int target, input int limit_cycles);
    int start = core_cycle;
    while (sb_records < target && core_cycle - start < limit_cycles) @(posedge clk_core);
  endtask

  task automatic wait_words(input int target, input int limit_cycles);
    int start = core_cycle;
    while (sb_words < target && core_cycle - start < limit_cycles) @(posedge clk_core);
  endtask

  // SEQUENCE
  // Resets are held for the specified minimum of 200 ns. The core reset
  // lands inside a record, the cfg reset inside a read, the rx reset inside
  // a window, and all three come once more together at the end.
  initial begin
    load_case();
    #200;
    checking = 1;
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_rx_n = 1;
    cfg_edge(8);
    read_registers(0);
    configure();
    read_registers();

    playing = 1;
    wait_records(1, 400000);
    wait_words(sb_words + 30, 20000);
    rst_core_n = 0;
    #200 rst_core_n = 1;
    cfg_edge(8);
    read_registers();

    fork
      axi_read(12'h0c0);
      begin
        cfg_edge(1);
        rst_cfg_n = 0;
        #200 rst_cfg_n = 1;
      end
    join
    cfg_edge(8);
    configure();
    read_registers();

    wait_line(sample_count - 400);
    rst_rx_n = 0;
    #200 rst_rx_n = 1;
    wait_line(sample_count);
    wait_words(sb_words + 1, 40000);
    read_registers();

    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_rx_n = 0;
    #200;
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_rx_n = 1;
    cfg_edge(8);
    read_registers();
    cfg_edge(8);
    finish();
  end

  // FIGURES
  task automatic finish();
    bit ok;
    ok = unknown_edges == 0 && unknown_sb_data == 0 && unknown_rdata == 0 && sb_records > 0 && reads_done > 0;
    $display("xprop_unknown_control_edges %0d 0 %s", unknown_edges, unknown_edges == 0 ? "PASS" : "FAIL");
    $display("xprop_unknown_sb_data %0d 0 %s", unknown_sb_data, unknown_sb_data == 0 ? "PASS" : "FAIL");
    $display("xprop_unknown_cfg_response %0d 0 %s", unknown_rdata, unknown_rdata == 0 ? "PASS" : "FAIL");
    $display("xprop_sb_records %0d 1 %s", sb_records, sb_records > 0 ? "PASS" : "FAIL");
    $display("xprop_cfg_reads %0d 1 %s", reads_done, reads_done > 0 ? "PASS" : "FAIL");
    if (!ok) $error("four-state check failed");
    $finish;
  endtask

endmodule
