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

  // Port 0 pins come straight from clk_cfg registers. The select is held for
  // one clk_cfg cycle, so the macro takes the access on two clk_core edges.
  sram_512x32 u_table (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cs0       (cs),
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
