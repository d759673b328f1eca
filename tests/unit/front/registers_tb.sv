`timescale 1ns/1ps
module registers_tb;

  // CLOCKS
  // clk_cfg is clk_core halved with rising edges aligned. Both are driven from
  // one process so that their common edges fall in the same step.
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    forever begin
      #6;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #6;
      clk_core = 1'b0;
    end
  end

  // RESETS
  logic rst_cfg_port_n = 1'b0;
  logic rst_core_port_n = 1'b0;
  logic rx_in_reset = 1'b0;
  logic cfg_rst_n;
  logic core_rst_n;
  logic core_in_reset_cfg;
  logic rx_in_reset_cfg;

  reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_port_n),
    .test_mode (1'b0),
    .rst_n_out (cfg_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_port_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  sync_2ff u_core_to_cfg (
    .clk (clk_cfg),
    .d   (~core_rst_n),
    .q   (core_in_reset_cfg)
  );

  sync_2ff u_rx_to_cfg (
    .clk (clk_cfg),
    .d   (rx_in_reset),
    .q   (rx_in_reset_cfg)
  );

  // DESIGN
  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [11:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;
  logic         irq;
  logic         coef_cs;
  logic         coef_we;
  logic [3:0]   coef_wmask;
  logic [8:0]   coef_addr;
  logic [31:0]  coef_wdata;
  logic [31:0]  coef_rdata;
  logic [7:0]   carrier_enable;
  logic [1:0]   reestimate_passes;
  logic [2:0]   soft_gain;
  logic [3:0]   table_enable;
  logic [47:0]  carrier_cfg;
  logic [3:0]   table_in_use = '0;
  logic         burst_running = 1'b0;
  logic [63:0]  drop_count;
  logic [23:0]  drop_reason;
  logic [127:0] record_count;
  logic [16:0]  irq_status;
  logic [16:0]  irq_clear;
  logic [7:0]   drop_clear;
  logic         est_rd_en = 1'b0;
  logic [8:0]   est_rd_addr = '0;
  logic [31:0]  est_rd_data;

  cfg_regs u_cfg_regs (
    .clk               (clk_cfg),
    .rst_n             (cfg_rst_n),
    .cfg_awaddr        (awaddr),
    .cfg_awvalid       (awvalid),
    .cfg_awready       (awready),
    .cfg_wdata         (wdata),
    .cfg_wstrb         (wstrb),
    .cfg_wvalid        (wvalid),
    .cfg_wready        (wready),
    .cfg_bresp         (bresp),
    .cfg_bvalid        (bvalid),
    .cfg_bready        (bready),
    .cfg_araddr        (araddr),
    .cfg_arvalid       (arvalid),
    .cfg_arready       (arready),
    .cfg_rdata         (rdata),
    .cfg_rresp         (rresp),
    .cfg_rvalid        (rvalid),
    .cfg_rready        (rready),
    .cfg_irq           (irq),
    .coef_cs           (coef_cs),
    .coef_we           (coef_we),
    .coef_wmask        (coef_wmask),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_rdata        (coef_rdata),
    .carrier_enable    (carrier_enable),
    .reestimate_passes (reestimate_passes),
    .soft_gain         (soft_gain),
    .table_enable      (table_enable),
    .carrier_cfg       (carrier_cfg),
    .table_in_use      (table_in_use),
    .burst_running     (burst_running),
    .drop_count        (drop_count),
    .drop_reason       (drop_reason),
    .record_count      (record_count),
    .irq_status        (irq_status),
    .irq_clear         (irq_clear),
    .drop_clear        (drop_clear),
    .core_in_reset_cfg (core_in_reset_cfg),
    .rx_in_reset_cfg   (rx_in_reset_cfg)
  );

  coef_store u_coef_store (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .cs        (coef_cs),
    .we        (coef_we),
    .wmask     (coef_wmask),
    .addr      (coef_addr),
    .wdata     (coef_wdata),
    .rdata     (coef_rdata),
    .rd_en     (est_rd_en),
    .rd_addr   (est_rd_addr),
    .rd_data   (est_rd_data)
  );

  int failures = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $error("registers: %s", what);
    end
  endtask

  // INTERRUPT EDGES
  // The response and the interrupt are sampled in the middle of each clk_cfg
  // cycle and stamped with the number of the edge that set them.
  longint cfg_edges = 0;
  longint bvalid_edge = 0;
  longint irq_edge = 0;
  int     irq_changes = 0;
  logic   bvalid_seen = 1'b0;
  logic   irq_seen = 1'b0;

  always @(posedge clk_cfg) begin
    cfg_edges++;
  end

  always @(negedge clk_cfg) begin
    if (bvalid && !bvalid_seen) begin
      bvalid_edge = cfg_edges;
    end
    if (irq !== irq_seen) begin
      irq_edge = cfg_edges;
      irq_changes++;
    end
    bvalid_seen = bvalid;
    irq_seen = irq;
  end

  // CORE SIDE STAND-IN
  // Sticky events and counters as the sequencer keeps them, cleared once per
  // command on the rising edge of each clear.
  logic [16:0] event_pulse = '0;
  logic [7:0]  drop_pulse = '0;
  logic [16:0] irq_clear_q;
  logic [7:0]  drop_clear_q;
  logic [7:0]  drops [8];
  logic [15:0] records [8];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      irq_status <= '0;
      irq_clear_q <= '0;
      drop_clear_q <= '0;
      for (int c = 0; c < 8; c++) begin
        drops[c] <= '0;
        records[c] <= 16'(c * 1000 + 7);
      end
    end else begin
      irq_clear_q <= irq_clear;
      drop_clear_q <= drop_clear;
      irq_status <= (irq_status & ~(irq_clear & ~irq_clear_q)) | event_pulse;
      for (int c = 0; c < 8; c++) begin
        if (drop_clear[c] && !drop_clear_q[c]) begin
          drops[c] <= 8'(drop_pulse[c]);
        end else if (drop_pulse[c]) begin
          drops[c] <= drops[c] + 8'd1;
        end
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_status
    assign drop_count[8*c +: 8] = drops[c];
    assign drop_reason[3*c +: 3] = 3'(c);
    assign record_count[16*c +: 16] = records[c];
  end

  // Each clear must be high for exactly two core cycles.
  int clear_edges = 0;
  int clear_widths [$];

  always @(negedge clk_core) begin
    if ((|irq_clear) || (|drop_clear)) begin
      clear_edges++;
    end else if (clear_edges > 0) begin
      clear_widths.push_back(clear_edges);
      clear_edges = 0;
    end
  end

  // AXI MASTER
  // Stimulus changes on the falling edge of clk_cfg.
  task automatic cycles(input int n);
    repeat (n) @(negedge clk_cfg);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, input int b_delay, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    aw_done = 1'b0;
    w_done = 1'b0;
    @(negedge clk_cfg);
    if (order != 1) begin
      awvalid <= 1'b1;
      awaddr <= address;
    end
    if (order != 0) begin
      wvalid <= 1'b1;
      wdata <= data;
      wstrb <= strobe;
    end
    while (!(aw_done && w_done)) begin
      @(posedge clk_cfg);
      if (awvalid && awready) begin
        aw_done = 1'b1;
      end
      if (wvalid && wready) begin
        w_done = 1'b1;
      end
      @(negedge clk_cfg);
      if (aw_done) begin
        awvalid <= 1'b0;
      end
      if (w_done) begin
        wvalid <= 1'b0;
      end
      if (order == 0 && aw_done && !w_done && !wvalid) begin
        cycles(2);
        wvalid <= 1'b1;
        wdata <= data;
        wstrb <= strobe;
      end
      if (order == 1 && w_done && !aw_done && !awvalid) begin
        cycles(2);
        awvalid <= 1'b1;
        awaddr <= address;
      end
    end
    cycles(b_delay);
    bready <= 1'b1;
    do begin
      @(posedge clk_cfg);
    end while (!bvalid);
    response = bresp;
    @(negedge clk_cfg);
    bready <= 1'b0;
  endtask

  task automatic read(input logic [11:0] address, input int r_delay, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk_cfg);
    arvalid <= 1'b1;
    araddr <= address;
    do begin
      @(posedge clk_cfg);
    end while (!arready);
    @(negedge clk_cfg);
    arvalid <= 1'b0;
    cycles(r_delay);
    rready <= 1'b1;
    do begin
      @(posedge clk_cfg);
    end while (!rvalid);
    data = rdata;
    response = rresp;
    @(negedge clk_cfg);
    rready <= 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input logic [1:0] want_response, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    read(address, $urandom_range(2), data, response);
    check(response == want_response, $sformatf("%s: response %0d want %0d", what, response, want_response));
    check(data == want, $sformatf("%s: read %h want %h", what, data, want));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] want_response, input string what);
    logic [1:0] response;
    write(address, data, strobe, $urandom_range(2), $urandom_range(2), response);
    check(response == want_response, $sformatf("%s: response %0d want %0d", what, response, want_response));
  endtask

  // The register is written at the edge that raises the response, and the
  // interrupt must follow at the next edge, whichever bit of IRQ_ENABLE moved.
  // A status clear reaches the port at the same edge.
  task automatic irq_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic want,
                           input string what);
    logic level;
    int   changes;
    level = irq;
    changes = irq_changes;
    expect_write(address, data, strobe, 2'b00, what);
    cycles(2);
    check(irq === want, $sformatf("%s: interrupt %b want %b", what, irq, want));
    if (want === level) begin
      check(irq_changes == changes, $sformatf("%s: interrupt moved", what));
    end else begin
      check(irq_changes == changes + 1 && irq_edge == bvalid_edge + 1,
            $sformatf("%s: interrupt moved %0d times, last %0d edges after the response", what, irq_changes - changes, irq_edge - bvalid_edge));
    end
  endtask

  // ESTIMATOR PORT
  task automatic estimator_read(input logic [8:0] address, output logic [31:0] data);
    @(negedge clk_core);
    est_rd_en <= 1'b1;
    est_rd_addr <= address;
    @(negedge clk_core);
    est_rd_en <= 1'b0;
    @(negedge clk_core);
    data = est_rd_data;
  endtask

  // Random words are kept here and compared through both ports at the end.
  logic [31:0] table_copy [512];
  bit          table_known [512];

  task automatic coef_write(input int word, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    expect_write(12'h800 + 12'(word * 4), data, strobe, 2'b00, $sformatf("coefficient word %0d", word));
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    table_copy[word] = (table_copy[word] & ~mask) | (data & mask);
  endtask

  // RESET HELPERS
  task automatic core_reset(input bit level);
    @(negedge clk_core);
    rst_core_port_n <= !level;
    repeat (20) @(posedge clk_core);
  endtask

  // MAIN SEQUENCE
  logic [31:0] data;
  logic [1:0]  response;
  logic [31:0] value;
  int          changes;

  initial begin
    #250;
    rst_cfg_port_n = 1'b1;
    rst_core_port_n = 1'b1;
    cycles(6);

    // RESET VALUES
    expect_read(12'h000, 32'h4D55_4403, 2'b00, "ID");
    expect_read(12'h004, 32'h0000_0200, 2'b00, "CTRL reset");
    expect_read(12'h008, 32'h0, 2'b00, "TABLE_EN reset");
    expect_read(12'h014, 32'h0, 2'b00, "IRQ_ENABLE reset");
    expect_read(12'h05C, 32'h0, 2'b00, "CARRIER_CFG 7 reset");
    expect_read(12'h0C4, 32'd1007, 2'b00, "RECORD_COUNT 1");
    expect_read(12'h003, 32'h4D55_4403, 2'b00, "address bits 1:0 ignored");

    // THREE ORDERS AND STROBES
    for (int order = 0; order < 3; order++) begin
      write(12'h004, 32'h0000_1BA5 + 32'(order), 4'hF, order, order, response);
      check(response == 2'b00, $sformatf("CTRL write order %0d", order));
      expect_read(12'h004, 32'h0000_1BA5 + 32'(order), 2'b00, "CTRL read back");
    end
    check(carrier_enable == 8'hA7 && soft_gain == 3'd6 && reestimate_passes == 2'd2, "CTRL outputs, 3 passes act as 2");
    expect_write(12'h004, 32'hFFFF_FF00, 4'b0001, 2'b00, "CTRL low byte");
    expect_read(12'h004, 32'h0000_1B00, 2'b00, "strobe keeps byte 1");
    expect_write(12'h004, 32'h0000_0500, 4'b0010, 2'b00, "CTRL byte 1");
    expect_read(12'h004, 32'h0000_0500, 2'b00, "strobe keeps byte 0");
    check(reestimate_passes == 2'd1 && soft_gain == 3'd1, "CTRL fields");
    for (int c = 0; c < 8; c++) begin
      expect_write(12'h040 + 12'(4 * c), 32'(c * 9 + 3), 4'hF, 2'b00, "CARRIER_CFG");
    end
    for (int c = 0; c < 8; c++) begin
      check(carrier_cfg[6*c +: 6] == 6'(c * 9 + 3), $sformatf("carrier %0d settings", c));
      expect_read(12'h040 + 12'(4 * c), {26'd0, 6'(c * 9 + 3)}, 2'b00, "CARRIER_CFG read back");
    end
    expect_write(12'h014, 32'hFFFF_FFFF, 4'b0100, 2'b00, "IRQ_ENABLE byte 2");
    expect_read(12'h014, 32'h0001_0000, 2'b00, "IRQ_ENABLE bit 16 alone");
    expect_write(12'h000, 32'h0, 4'hF, 2'b00, "ID write ignored");
    expect_read(12'h000, 32'h4D55_4403, 2'b00, "ID unchanged");

    // UNMAPPED ADDRESSES
    expect_read(12'h018, 32'h0, 2'b11, "0x018");
    expect_read(12'h060, 32'h0, 2'b11, "0x060");
    expect_read(12'h0A0, 32'h0, 2'b11, "0x0A0");
    expect_read(12'h100, 32'h0, 2'b11, "0x100");
    expect_read(12'h7FC, 32'h0, 2'b11, "0x7FC");
    expect_write(12'h0E0, 32'h1, 4'hF, 2'b11, "write 0x0E0");
    expect_write(12'h03C, 32'h1, 4'hF, 2'b11, "write 0x03C");

    // COEFFICIENT TABLES
    for (int word = 0; word < 512; word++) begin
      table_known[word] = 1'b0;
    end
    for (int n = 0; n < 40; n++) begin
      int word;
      word = (n < 4) ? n * 128 + 127 : $urandom_range(511);
      if (!table_known[word]) begin
        coef_write(word, $urandom, 4'hF);
        table_known[word] = 1'b1;
      end
    end
    coef_write(130, 32'h1111_1111, 4'hF);
    table_known[130] = 1'b1;
    coef_write(200, 32'h2000_0000, 4'hF);
    table_known[200] = 1'b1;
    coef_write(130, 32'hAABB_CCDD, 4'b1010);
    expect_read(12'h800 + 12'(130 * 4), 32'hAA11_CC11, 2'b00, "byte-masked word");
    for (int word = 0; word < 512; word++) begin
      if (table_known[word]) begin
        expect_read(12'h800 + 12'(word * 4), table_copy[word], 2'b00, $sformatf("coefficient %0d", word));
        estimator_read(9'(word), value);
        check(value == table_copy[word], $sformatf("estimator port word %0d: %h want %h", word, value, table_copy[word]));
      end
    end

    // REFUSED COEFFICIENT WRITES
    coef_write(256 + 5, 32'h0505_0505, 4'hF);
    coef_write(128 + 6, 32'h0606_0606, 4'hF);
    expect_write(12'h008, 32'h0000_0004, 4'hF, 2'b00, "enable table 2");
    check(table_enable == 4'b0100, "table enable output");
    expect_write(12'h800 + 12'((256 + 5) * 4), 32'hDEAD_BEEF, 4'hF, 2'b10, "write to an enabled table");
    expect_read(12'h800 + 12'((256 + 5) * 4), table_copy[256 + 5], 2'b00, "enabled table unchanged, still readable");
    @(negedge clk_core);
    table_in_use <= 4'b0010;
    expect_write(12'h800 + 12'((128 + 6) * 4), 32'hDEAD_BEEF, 4'hF, 2'b10, "write to the table in use");
    expect_read(12'h800 + 12'((128 + 6) * 4), table_copy[128 + 6], 2'b00, "table in use unchanged");
    burst_running <= 1'b1;
    expect_read(12'h00C, 32'h0000_0012, 2'b00, "STATUS in a burst");
    @(negedge clk_core);
    table_in_use <= 4'b0000;
    burst_running <= 1'b0;
    coef_write(128 + 6, 32'h0606_0607, 4'hF);
    expect_write(12'h008, 32'h0, 4'hF, 2'b00, "disable tables");

    // INTERRUPTS AND CLEARS
    @(negedge clk_core);
    event_pulse <= 17'h1_0201;
    drop_pulse <= 8'h01;
    @(negedge clk_core);
    event_pulse <= '0;
    drop_pulse <= '0;
    expect_read(12'h010, 32'h0001_0201, 2'b00, "IRQ_STATUS");
    expect_read(12'h080, 32'h0000_0001, 2'b00, "DROP_COUNT 0");
    check(irq == 1'b1, "enabled bit 16 raises the interrupt");
    expect_write(12'h010, 32'h0001_0001, 4'b0100, 2'b00, "W1C bit 16 by strobe");
    cycles(2);
    expect_read(12'h010, 32'h0000_0201, 2'b00, "IRQ_STATUS after clear");
    check(irq == 1'b0, "interrupt falls");
    expect_write(12'h014, 32'h0000_0200, 4'hF, 2'b00, "enable bit 9");
    cycles(2);
    check(irq == 1'b1, "bit 9 raises the interrupt");
    expect_write(12'h080, 32'h0, 4'hF, 2'b00, "DROP_COUNT write clears");
    cycles(2);
    expect_read(12'h080, 32'h0, 2'b00, "DROP_COUNT cleared");
    expect_write(12'h010, 32'hFFFF_FFFF, 4'hF, 2'b00, "W1C all");
    cycles(2);
    expect_read(12'h010, 32'h0, 2'b00, "IRQ_STATUS empty");
    check(irq == 1'b0, "interrupt low");
    check(clear_widths.size() == 3, $sformatf("%0d clear commands seen", clear_widths.size()));
    foreach (clear_widths[i]) begin
      check(clear_widths[i] == 2, $sformatf("clear %0d lasted %0d core edges", i, clear_widths[i]));
    end

    // INTERRUPT MASK
    // An event that arrives while bit 31 is set is kept and raises the
    // interrupt when bit 31 is cleared.
    irq_write(12'h014, 32'h8000_0008, 4'hF, 1'b0, "bit 3 enabled under the mask");
    expect_read(12'h014, 32'h8000_0008, 2'b00, "IRQ_ENABLE with the mask set");
    changes = irq_changes;
    @(negedge clk_core);
    event_pulse <= 17'h0_0008;
    @(negedge clk_core);
    event_pulse <= '0;
    cycles(6);
    expect_read(12'h010, 32'h0000_0008, 2'b00, "event taken while masked");
    expect_write(12'h010, 32'h0000_0000, 4'hF, 2'b00, "IRQ_STATUS written with zero under the mask");
    expect_write(12'h054, 32'h0000_0000, 4'hF, 2'b00, "CARRIER_CFG 5 written under the mask");
    expect_write(12'h000, 32'h0000_0000, 4'hF, 2'b00, "ID written under the mask");
    expect_read(12'h014, 32'h8000_0008, 2'b00, "mask kept over writes to other registers");
    check(irq === 1'b0 && irq_changes == changes, "interrupt stays low while masked");
    irq_write(12'h014, 32'h0000_0000, 4'b1000, 1'b1, "mask cleared over a waiting event");
    expect_read(12'h014, 32'h0000_0008, 2'b00, "mask cleared, event enable kept");

    irq_write(12'h014, 32'h0000_0000, 4'b0001, 1'b0, "event enable cleared");
    irq_write(12'h014, 32'h0000_0008, 4'b0001, 1'b1, "event enable set");
    irq_write(12'h014, 32'h8000_0000, 4'b1000, 1'b0, "mask set through strobe 3 with the event enabled");
    expect_read(12'h014, 32'h8000_0008, 2'b00, "event enables kept under the mask");
    expect_read(12'h010, 32'h0000_0008, 2'b00, "event kept under the mask");
    irq_write(12'h014, 32'h0000_0000, 4'b0111, 1'b0, "strobes 2 to 0 leave the mask set");
    expect_read(12'h014, 32'h8000_0000, 2'b00, "mask alone");
    irq_write(12'h014, 32'hFFFF_FFFF, 4'b0111, 1'b0, "event enables written under the mask");
    expect_read(12'h014, 32'h8001_FFFF, 2'b00, "event enables and mask");
    irq_write(12'h014, 32'h7FFF_FFFF, 4'b1000, 1'b1, "mask cleared through strobe 3");
    expect_read(12'h014, 32'h0001_FFFF, 2'b00, "bits 30 to 17 read zero");
    irq_write(12'h014, 32'hFFFF_FFFF, 4'b0111, 1'b1, "strobes 2 to 0 leave the mask clear");
    expect_read(12'h014, 32'h0001_FFFF, 2'b00, "mask still clear");

    // Software for revision 0x01 writes the enables as one word with bit 31
    // at 0, and a write of all ones masks the block.
    irq_write(12'h014, 32'h0000_0000, 4'hF, 1'b0, "IRQ_ENABLE cleared by a full word");
    irq_write(12'h014, 32'h0001_FFFF, 4'hF, 1'b1, "0x01 driver: seventeen enables in one full word");
    expect_read(12'h014, 32'h0001_FFFF, 2'b00, "0x01 driver read-back");
    irq_write(12'h014, 32'hFFFF_FFFF, 4'hF, 1'b0, "all ones mask the block");
    expect_read(12'h014, 32'h8001_FFFF, 2'b00, "all ones read back");
    irq_write(12'h014, 32'h0001_FFFF, 4'hF, 1'b1, "full word with bit 31 at 0 unmasks");
    irq_write(12'h014, 32'h8000_0008, 4'hF, 1'b0, "mask and event enable in one write");
    irq_write(12'h014, 32'h0000_0008, 4'hF, 1'b1, "unmask and event enable in one write");
    irq_write(12'h010, 32'h0000_0008, 4'hF, 1'b0, "W1C bit 3");
    expect_read(12'h010, 32'h0, 2'b00, "IRQ_STATUS empty again");

    // An event set at either clk_core edge of a clk_cfg cycle reaches the
    // port at the next clk_cfg edge, 12 or 24 ns later.
    irq_write(12'h014, 32'h0000_0010, 4'hF, 1'b0, "bit 4 enabled");
    for (int at_cfg_edge = 0; at_cfg_edge < 2; at_cfg_edge++) begin
      realtime status_time;
      realtime irq_time;
      string   place;
      place = at_cfg_edge ? "at a clk_cfg edge" : "between clk_cfg edges";
      @(posedge clk_cfg);
      repeat (at_cfg_edge + 1) @(negedge clk_core);
      event_pulse <= 17'h0_0010;
      fork
        begin
          @(posedge irq_status[4]);
          status_time = $realtime;
        end
        begin
          @(posedge irq);
          irq_time = $realtime;
        end
        begin
          @(negedge clk_core);
          event_pulse <= '0;
        end
      join
      check(irq_time - status_time == (at_cfg_edge ? 24.0 : 12.0),
            $sformatf("event set %s reached the port %0.1f ns later", place, irq_time - status_time));
      cycles(2);
      irq_write(12'h010, 32'h0000_0010, 4'hF, 1'b0, "W1C bit 4");
    end

    // MASK AGAINST AN EVENT
    // The event sets its bit at the clk_core edge that writes bit 31 or at
    // the one 12 ns before. The port follows the written bit from the next
    // clk_cfg edge, and the bit stays set. An event 12 ns before a mask meets
    // the old bit 31 at the write edge, so the interrupt is high for that one
    // cycle.
    for (int n = 0; n < 4; n++) begin
      logic   mask;
      longint accepted;
      int     moves;
      mask = n[1];
      moves = mask ? (n[0] ? 0 : 2) : 1;
      irq_write(12'h014, {~mask, 31'h20}, 4'hF, 1'b0, "bit 5 enabled");
      changes = irq_changes;
      @(negedge clk_cfg);
      awvalid <= 1'b1;
      awaddr <= 12'h014;
      wvalid <= 1'b1;
      wdata <= {mask, 31'h20};
      wstrb <= 4'hF;
      bready <= 1'b1;
      @(posedge clk_cfg);
      @(negedge clk_core);
      accepted = cfg_edges;
      event_pulse <= n[0] ? 17'h0 : 17'h0_0020;
      @(negedge clk_core);
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      event_pulse <= n[0] ? 17'h0_0020 : 17'h0;
      @(negedge clk_core);
      event_pulse <= '0;
      cycles(4);
      bready <= 1'b0;
      check(bvalid_edge == accepted + 1, "write taken at the edge after its acceptance");
      check(irq === !mask && irq_changes - changes == moves && (moves == 0 || irq_edge == bvalid_edge + 1),
            $sformatf("bit 31 written %b with an event %0d ns before: interrupt %b, moved %0d times, last %0d edges after the response",
                      mask, n[0] ? 0 : 12, irq, irq_changes - changes, irq_edge - bvalid_edge));
      expect_read(12'h010, 32'h0000_0020, 2'b00, "event set against a write of bit 31");
      irq_write(12'h010, 32'h0000_0020, 4'hF, 1'b0, "W1C bit 5");
    end
    expect_write(12'h014, 32'h0000_0000, 4'hF, 2'b00, "IRQ_ENABLE cleared");

    // BACK-PRESSURE
    fork
      write(12'h044, 32'h15, 4'hF, 2, 7, response);
      begin
        cycles(4);
        check(bvalid && !awready && !wready, "response held, no second write");
      end
    join
    check(response == 2'b00, "write after back-pressure");
    read(12'h044, 9, data, response);
    check(data == 32'h15 && response == 2'b00, "read after back-pressure");

    // READ AND WRITE OF ONE REGISTER TOGETHER
    @(negedge clk_cfg);
    awvalid <= 1'b1;
    awaddr <= 12'h048;
    wvalid <= 1'b1;
    wdata <= 32'h2A;
    wstrb <= 4'hF;
    arvalid <= 1'b1;
    araddr <= 12'h048;
    rready <= 1'b1;
    bready <= 1'b1;
    @(posedge clk_cfg);
    check(awready && wready && arready, "all three accepted in one cycle");
    @(negedge clk_cfg);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    do begin
      @(posedge clk_cfg);
    end while (!rvalid);
    check(rdata == 32'd21, "read returns the value from before the write");
    cycles(4);
    rready <= 1'b0;
    bready <= 1'b0;
    expect_read(12'h048, 32'h2A, 2'b00, "write lands after the read");

    // READ AND WRITE OF ONE COEFFICIENT WORD TOGETHER
    coef_write(300, 32'h0300_0300, 4'hF);
    table_known[300] = 1'b1;
    @(negedge clk_cfg);
    awvalid <= 1'b1;
    awaddr <= 12'h800 + 12'(300 * 4);
    wvalid <= 1'b1;
    wdata <= 32'h3003_0330;
    wstrb <= 4'hF;
    arvalid <= 1'b1;
    araddr <= 12'h800 + 12'(300 * 4);
    rready <= 1'b1;
    bready <= 1'b1;
    @(posedge clk_cfg);
    @(negedge clk_cfg);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    do begin
      @(posedge clk_cfg);
    end while (!rvalid);
    check(rresp == 2'b00 && (rdata == 32'h3003_0330 || (table_known[300] && rdata == table_copy[300])), $sformatf("coefficient read beside a write: %h", rdata));
    for (int n = 0; n < 6 && !bvalid; n++) begin
      @(posedge clk_cfg);
    end
    check(bvalid && bresp == 2'b00, "coefficient write beside a read completes");
    cycles(2);
    rready <= 1'b0;
    bready <= 1'b0;
    table_copy[300] = 32'h3003_0330;
    expect_read(12'h800 + 12'(300 * 4), 32'h3003_0330, 2'b00, "coefficient written beside a read");

    // CORE RESET
    core_reset(1'b1);
    expect_read(12'h00C, 32'h0000_0020, 2'b00, "STATUS during a core reset");
    rx_in_reset <= 1'b1;
    cycles(3);
    expect_read(12'h00C, 32'h0000_0060, 2'b00, "STATUS with both in reset");
    rx_in_reset <= 1'b0;
    expect_read(12'h800 + 12'((128 + 6) * 4), 32'h0, 2'b10, "COEF read in a core reset");
    expect_write(12'h800 + 12'((128 + 6) * 4), 32'h0, 4'hF, 2'b10, "COEF write in a core reset");
    expect_read(12'h080, 32'h0, 2'b10, "DROP_COUNT in a core reset");
    expect_read(12'h0C0, 32'h0, 2'b10, "RECORD_COUNT in a core reset");
    expect_read(12'h010, 32'h0, 2'b10, "IRQ_STATUS in a core reset");
    expect_write(12'h010, 32'h1, 4'hF, 2'b10, "IRQ_STATUS clear in a core reset");
    expect_write(12'h084, 32'h1, 4'hF, 2'b10, "DROP_COUNT clear in a core reset");
    expect_write(12'h004, 32'h0000_0303, 4'hF, 2'b00, "CTRL in a core reset");
    expect_read(12'h004, 32'h0000_0303, 2'b00, "CTRL read in a core reset");
    core_reset(1'b0);
    cycles(4);
    expect_read(12'h800 + 12'((128 + 6) * 4), 32'h0606_0607, 2'b00, "table kept over a core reset");
    estimator_read(9'(128 + 6), value);
    check(value == 32'h0606_0607, "estimator port after a core reset");

    // CFG RESET WITH RESPONSES WAITING
    @(negedge clk_cfg);
    arvalid <= 1'b1;
    araddr <= 12'h000;
    rready <= 1'b0;
    awvalid <= 1'b1;
    awaddr <= 12'h014;
    wvalid <= 1'b1;
    wdata <= 32'h8000_0000;
    wstrb <= 4'hF;
    bready <= 1'b0;
    repeat (2) @(negedge clk_cfg);
    arvalid <= 1'b0;
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    repeat (6) @(negedge clk_cfg);
    check(bvalid && rvalid, "both responses waiting");
    rst_cfg_port_n = 1'b0;
    repeat (4) @(negedge clk_cfg);
    rst_cfg_port_n = 1'b1;
    repeat (4) @(negedge clk_cfg);
    check(!bvalid && !rvalid, "responses dropped by a cfg reset");
    expect_read(12'h000, 32'h4D55_4403, 2'b00, "ID after a cfg reset with responses waiting");
    expect_read(12'h014, 32'h0, 2'b00, "mask cleared by a cfg reset after it was written 1");

    // CFG RESET DURING A WRITE
    // The reset is asserted at each clk_core edge of a coefficient write. The
    // word must end as the old or the new value, never a mix.
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] old_word;
      logic [31:0] new_word;
      old_word = table_copy[200];
      new_word = ~old_word ^ 32'(offset);
      @(negedge clk_cfg);
      awvalid <= 1'b1;
      awaddr <= 12'h800 + 12'(200 * 4);
      wvalid <= 1'b1;
      wdata <= new_word;
      wstrb <= 4'hF;
      repeat (offset) @(posedge clk_core);
      #1;
      rst_cfg_port_n = 1'b0;
      @(negedge clk_cfg);
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      repeat (3) @(posedge clk_cfg);
      #1;
      check(!awready && !wready && !arready && !bvalid && !rvalid, "ready low in a cfg reset");
      repeat (6) @(posedge clk_cfg);
      #1;
      rst_cfg_port_n = 1'b1;
      // First access the ports take new_word the release
      @(negedge clk_cfg);
      arvalid <= 1'b1;
      araddr <= 12'h800 + 12'(200 * 4);
      rready <= 1'b1;
      for (int n = 0; n < 4 && !arready; n++) begin
        @(posedge clk_cfg);
        #1;
      end
      check(arready, "read accepted within four cycles of the release");
      @(posedge clk_cfg);
      @(negedge clk_cfg);
      arvalid <= 1'b0;
      do begin
        @(posedge clk_cfg);
      end while (!rvalid);
      check(rdata == old_word || rdata == new_word, $sformatf("coefficient after cfg reset at %0d: %h", offset, rdata));
      table_copy[200] = rdata;
      @(negedge clk_cfg);
      rready <= 1'b0;
      check(carrier_enable == 8'h00 && table_enable == 4'h0, "cfg reset clears the settings");
    end
    expect_read(12'h004, 32'h0000_0200, 2'b00, "CTRL back to its reset value");
    expect_read(12'h044, 32'h0, 2'b00, "CARRIER_CFG back to zero");
    expect_read(12'h014, 32'h0, 2'b00, "IRQ_ENABLE back to its reset value");

    // MASK THROUGH A CFG RESET
    @(negedge clk_core);
    event_pulse <= 17'h0_0100;
    @(negedge clk_core);
    event_pulse <= '0;
    irq_write(12'h014, 32'h8000_0100, 4'hF, 1'b0, "record enable under the mask");
    expect_read(12'h014, 32'h8000_0100, 2'b00, "mask set before a cfg reset");
    rst_cfg_port_n = 1'b0;
    repeat (10) @(negedge clk_cfg);
    check(irq == 1'b0, "interrupt low in a cfg reset");
    rst_cfg_port_n = 1'b1;
    repeat (4) @(negedge clk_cfg);
    expect_read(12'h014, 32'h0, 2'b00, "mask cleared by a cfg reset");
    expect_read(12'h010, 32'h0000_0100, 2'b00, "event kept over a cfg reset");
    check(irq == 1'b0, "interrupt low with the event enables at reset");
    irq_write(12'h014, 32'h0000_0100, 4'b0010, 1'b1, "record enable alone after a cfg reset");

    if (failures == 0) begin
      $display("BENCH PASS registers");
    end else begin
      $display("BENCH FAIL registers %0d", failures);
    end
    $finish;
  end

  // Checked in the middle of every clk_cfg cycle, so a handshake output that
  // falls only at the edge after the synchronized reset is caught.
  always @(negedge clk_cfg) begin
    if (cfg_rst_n === 1'b0 && (awready || wready || arready || bvalid || rvalid)) begin
      check(1'b0, "AXI handshake output high while the cfg domain is in reset");
    end
  end

  initial begin
    #5ms;
    $error("registers: watchdog");
    $finish;
  end

endmodule
