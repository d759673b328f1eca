// Access counter bound to each SRAM macro for the duty run.
module sram_duty (
  input logic clk0,
  input logic csb0,
  input logic web0,
  input logic clk1,
  input logic csb1
);

  longint unsigned edges0 = 0;
  longint unsigned accesses0 = 0;
  longint unsigned writes0 = 0;
  longint unsigned edges1 = 0;
  longint unsigned accesses1 = 0;

  always @(posedge clk0) begin
    edges0 <= edges0 + 1;
    if (csb0 === 1'b0) accesses0 <= accesses0 + 1;
    if (csb0 === 1'b0 && web0 === 1'b0) writes0 <= writes0 + 1;
  end

  always @(posedge clk1) begin
    edges1 <= edges1 + 1;
    if (csb1 === 1'b0) accesses1 <= accesses1 + 1;
  end

  final $display("SRAM_DUTY %m %0d %0d %0d %0d %0d", edges0, accesses0, writes0, edges1, accesses1);

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_duty u_duty (.*);
bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_duty u_duty (.*);
