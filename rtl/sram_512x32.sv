// Dual-port 512x32 memory on the kit's OpenRAM macro.
module sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,

  // READ-WRITE PORT
  input  logic        cs0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,

  // READ PORT
  input  logic        cs1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic select0_n;
  logic select1_n;
  logic write0_n;
  logic port0_clk;
  logic port1_clk;

  // Both selects are held off in test mode so that scan shift never reaches the array.
  assign select0_n = ~(cs0 & ~test_mode);
  assign select1_n = ~(cs1 & ~test_mode);
  assign write0_n = ~we0;

  // PORT CLOCK GATES
  // A port is clocked only in the cycles that select it. Every select comes
  // from a register or a one-gate decode of registers, so it settles well
  // ahead of the gate's clock pin, which leads the macro's.
  clock_gate u_cg_port0 (
    .clk         (clk),
    .enable      (cs0),
    .test_enable (scan_en),
    .gclk        (port0_clk)
  );

  clock_gate u_cg_port1 (
    .clk         (clk),
    .enable      (cs1),
    .test_enable (scan_en),
    .gclk        (port1_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (select0_n),
    .web0   (write0_n),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (port1_clk),
    .csb1   (select1_n),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule
