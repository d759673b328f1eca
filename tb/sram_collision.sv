// Collision check bound to every dual-port SRAM macro under the testbench.
module sram_collision_check #(parameter int ADDR_WIDTH = 9) (
  input logic                  clk1,
  input logic                  csb0,
  input logic                  web0,
  input logic                  csb1,
  input logic [ADDR_WIDTH-1:0] addr0,
  input logic [ADDR_WIDTH-1:0] addr1
);

  // ARMING
  // The start state is random, so collisions count only once a reset of both
  // domains has acted and ended.
  bit cfg_reset_seen = 0;
  bit judged = 0;

  always @(posedge camas_mud_tb.clk_core) begin
    if (camas_mud_tb.cfg_low_edges >= 2) cfg_reset_seen = 1;
    if (camas_mud_tb.core_reset_seen && cfg_reset_seen && camas_mud_tb.rst_core_n && camas_mud_tb.rst_cfg_n) judged = 1;
  end

  // MODEL CONDITION
  // The kit's model takes port 0 and port 1 at the same rising edge and only
  // prints a warning when port 0 writes the word that port 1 reads. A port 0
  // read is no collision, and the write mask is not looked at. The bench's own
  // failure goes first, because the simulator may stop at $error.
  always @(posedge clk1) begin
    if (judged && !csb0 && !web0 && !csb1 && addr0 == addr1) begin
      camas_mud_tb.fail($sformatf("SRAM collision at %m on word %0d", addr0));
      $error("SRAM collision: port 0 writes word %0d while port 1 reads it", addr0);
    end
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_collision_check #(.ADDR_WIDTH(9)) u_collision (.*);
bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_collision_check #(.ADDR_WIDTH(8)) u_collision (.*);
