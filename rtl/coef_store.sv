// Pseudo-inverse table memory, loaded over the register port and read by the estimator.
module coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // ESTIMATOR PORT
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] table_data;
  logic        data_due;
  logic        cs_seen;
  logic        port_select;

  // REGISTER PORT SELECT
  // The clk_cfg select spans two clk_core edges, and the register block takes
  // the read word at the second. The macro is clocked at the first alone, so
  // the word holds through that capture at any clk_cfg phase in its window.
  // Register accesses are at least two clk_cfg cycles apart.
  always_ff @(posedge clk) begin
    cs_seen <= cs;
  end

  assign port_select = cs & ~cs_seen;

  sram_512x32 u_table (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cs0       (port_select),
    .we0       (we),
    .wmask0    (wmask),
    .addr0     (addr),
    .wdata0    (wdata),
    .rdata0    (rdata),
    .cs1       (rd_en),
    .addr1     (rd_addr),
    .rdata1    (table_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_due <= 1'b0;
    end else begin
      data_due <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (data_due) begin
      rd_data <= table_data;
    end
  end

endmodule
