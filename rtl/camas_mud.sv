// VAMOS paired-user uplink detector for eight GSM carriers.
module camas_mud (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_rx,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_rx_n,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // SAMPLES (clk_rx)
  input  logic [31:0] rx_data,
  input  logic [2:0]  rx_carrier,
  input  logic        rx_burst_start,
  input  logic        rx_valid,

  // SOFT BITS (clk_core)
  output logic [39:0] sb_data,
  output logic        sb_valid,
  input  logic        sb_ready,

  // AXI4-LITE (clk_cfg)
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq
);

endmodule
