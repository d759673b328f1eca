// Bench models of the two SRAM macros with the read timing of the kit's macros.
module sram_macro_model #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk0,
  input  logic                    csb0,
  input  logic                    web0,
  input  logic [3:0]              wmask0,
  input  logic [ADDRESS_BITS-1:0] addr0,
  input  logic [31:0]             din0,
  output logic [31:0]             dout0,
  input  logic                    clk1,
  input  logic                    csb1,
  input  logic [ADDRESS_BITS-1:0] addr1,
  output logic [31:0]             dout1
);

  logic [31:0] memory [1 << ADDRESS_BITS];
  logic                    csb0_q = 1'b1;
  logic                    web0_q = 1'b1;
  logic [3:0]              wmask0_q;
  logic [ADDRESS_BITS-1:0] addr0_q;
  logic [31:0]             din0_q;
  logic                    csb1_q = 1'b1;
  logic [ADDRESS_BITS-1:0] addr1_q;

  initial begin
    for (int i = 0; i < (1 << ADDRESS_BITS); i++) begin
      memory[i] = $urandom;
    end
  end

  // Inputs are taken at the rising edge and the outputs hold junk until the
  // falling edge, so a consumer that samples early reads junk.
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    dout0 <= $urandom;
    if (!csb0 && !web0 && !csb1 && addr0 == addr1) begin
      $error("write and read of word %0d in one cycle", addr0);
    end
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    dout1 <= $urandom;
  end

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0_q[b]) begin
          memory[addr0_q][8*b +: 8] <= din0_q[8*b +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= memory[addr0_q];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= memory[addr1_q];
    end
  end

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  sram_macro_model #(.ADDRESS_BITS(8)) u_model (.*);

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  sram_macro_model #(.ADDRESS_BITS(9)) u_model (.*);

endmodule
