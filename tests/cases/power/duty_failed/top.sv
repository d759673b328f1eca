module top (input logic core_clk, input logic load);
  unit u_unit (.clk(core_clk), .load(load));
endmodule

module unit (input logic clk, input logic load);
  logic [7:0] state_0;
  logic [7:0] state_1;
  always_ff @(posedge clk) begin
    if (load) state_0 <= state_0 + 8'd1;
    if (load) state_1 <= state_1 + 8'd2;
  end
endmodule
