`timescale 1ns/1ps

module smoke_tb;

  logic        clk_core;
  logic        clk_cfg;
  logic        clk_rx;
  logic        scan_clk;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        rst_rx_n;
  logic [7:0]  scan_out;
  logic [31:0] rx_data;
  logic [2:0]  rx_carrier;
  logic        rx_burst_start;
  logic        rx_valid;
  logic [39:0] sb_data;
  logic        sb_valid;
  logic        sb_ready;
  logic [11:0] cfg_awaddr;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [11:0] cfg_araddr;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic        cfg_irq;

  camas_mud dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_rx         (clk_rx),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_rx_n       (rst_rx_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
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

  // CLOCKS
  // clk_cfg rises with every second clk_core edge, as the divided clock does on the chip.
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    #6;
    forever begin
      clk_core = 1'b1;
      clk_cfg = 1'b1;
      #6;
      clk_core = 1'b0;
      #6;
      clk_core = 1'b1;
      #6;
      clk_core = 1'b0;
      clk_cfg = 1'b0;
      #6;
    end
  end

  initial clk_rx = 1'b0;
  always #9.615 clk_rx = ~clk_rx;

  initial scan_clk = 1'b0;

  // CASE FILES
  string       case_name;
  int          records_wanted;
  logic [43:0] config_lines [64];
  logic [31:0] table_words [512];
  logic [35:0] sample_lines [8192];
  logic [39:0] expect_lines [8192];
  int          config_count;
  int          sample_count;
  int          expect_count;
  int          errors = 0;

  function automatic int count_lines(string path);
    int    handle;
    int    lines = 0;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(text, handle) != 0) begin
      if (text.len() > 1) begin
        lines++;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  // AXI WRITES
  // The clock muxes put the design's edge a delta after the bench clock, so the bench drives and samples between edges.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    logic       aw_fire;
    logic       w_fire;
    logic       b_fire;
    logic [1:0] response;

    @(negedge clk_cfg);
    cfg_awaddr = addr;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    forever begin
      aw_fire = cfg_awvalid && cfg_awready;
      w_fire = cfg_wvalid && cfg_wready;
      b_fire = cfg_bvalid && cfg_bready;
      response = cfg_bresp;
      @(posedge clk_cfg);
      #1;
      if (aw_fire) begin
        cfg_awvalid = 1'b0;
      end
      if (w_fire) begin
        cfg_wvalid = 1'b0;
      end
      if (b_fire) begin
        break;
      end
      @(negedge clk_cfg);
    end
    cfg_bready = 1'b0;
    if (response != 2'b00) begin
      $display("FAIL write to %h answered %b", addr, response);
      errors++;
    end
  endtask

  // SAMPLES
  bit samples_started = 1'b0;

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
    rx_carrier = '0;
    rx_burst_start = 1'b0;
    wait (samples_started);
    for (int i = 0; i < sample_count; i++) begin
      @(negedge clk_rx);
      rx_valid = 1'b1;
      {rx_burst_start, rx_carrier, rx_data} = sample_lines[i];
      @(negedge clk_rx);
      rx_valid = 1'b0;
      repeat (22) @(negedge clk_rx);
    end
  end

  // RECORDS
  logic [39:0] record [59];
  int          record_words = 0;
  int          records_matched = 0;
  longint      core_cycles = 0;

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
  end

  task automatic check_record();
    int found = -1;
    for (int r = 0; r + 59 <= expect_count; r += 59) begin
      if (expect_lines[r][29:27] == record[0][29:27] && expect_lines[r][15:8] == record[0][15:8]) begin
        found = r;
      end
    end
    if (found < 0) begin
      $display("FAIL record of carrier %0d window %0d not in the case", record[0][29:27], record[0][15:8]);
      errors++;
      return;
    end
    for (int w = 0; w < 59; w++) begin
      if (record[w] !== expect_lines[found + w]) begin
        $display("FAIL carrier %0d window %0d word %0d got %h expected %h",
                 record[0][29:27], record[0][15:8], w, record[w], expect_lines[found + w]);
        errors++;
      end
    end
    records_matched++;
    $display("record of carrier %0d window %0d checked at core cycle %0d", record[0][29:27], record[0][15:8], core_cycles);
  endtask

  always @(negedge clk_core) begin
    if (sb_valid && sb_ready) begin
      if (sb_data[39] && sb_data[31:30] == 2'b10) begin
        $display("FAIL drop header %h", sb_data);
        errors++;
      end else begin
        record[record_words] = sb_data;
        record_words++;
        if (record_words == 59) begin
          check_record();
          record_words = 0;
        end
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "lastbit";
    end
    if (!$value$plusargs("records=%d", records_wanted)) begin
      records_wanted = 1;
    end
    config_count = count_lines({"tests/cases/", case_name, "/config.hex"});
    sample_count = count_lines({"tests/cases/", case_name, "/samples.hex"});
    expect_count = count_lines({"tests/cases/", case_name, "/expect.hex"});
    $readmemh({"tests/cases/", case_name, "/config.hex"}, config_lines, 0, config_count - 1);
    $readmemh({"tests/cases/", case_name, "/tables.hex"}, table_words);
    $readmemh({"tests/cases/", case_name, "/samples.hex"}, sample_lines, 0, sample_count - 1);
    $readmemh({"tests/cases/", case_name, "/expect.hex"}, expect_lines, 0, expect_count - 1);
    $display("case %s: %0d register writes, %0d samples, %0d expected records", case_name, config_count, sample_count, expect_count / 59);

    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_rx_n = 1'b0;
    sb_ready = 1'b1;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    cfg_awaddr = '0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_araddr = '0;
    #300;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_rx_n = 1'b1;
    repeat (8) @(posedge clk_cfg);

    for (int w = 0; w < 512; w++) begin
      axi_write(12'h800 + 12'(w * 4), table_words[w]);
    end
    for (int i = 0; i < config_count; i++) begin
      axi_write(config_lines[i][43:32], config_lines[i][31:0]);
    end
    samples_started = 1'b1;

    wait (records_matched >= records_wanted || errors != 0);
    repeat (10) @(posedge clk_core);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
