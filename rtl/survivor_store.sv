// Survivor words of the running detection in one 256x32 SRAM.
module survivor_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // WRITE
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  // READ
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        read_pending;
  logic [31:0] macro_data;
  logic [31:0] unused_data;

  sram_256x32 u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cs0       (wr_en),
    .we0       (wr_en),
    .wmask0    (4'hF),
    .addr0     (wr_addr),
    .wdata0    (wr_data),
    .rdata0    (unused_data),
    .cs1       (rd_en),
    .addr1     (rd_addr),
    .rdata1    (macro_data)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_data;
    end
  end

endmodule
