module \$dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  duty_register #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .LOAD_RULE(0))
    _TECHMAP_REPLACE_ (.CLK(CLK), .EN(1'b1), .ARST(1'b0), .SRST(1'b0), .D(D), .Q(Q));
endmodule

module \$dffe (CLK, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter EN_POLARITY = 1'b1;
  input CLK, EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  duty_register #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .EN_POLARITY(EN_POLARITY), .LOAD_RULE(1))
    _TECHMAP_REPLACE_ (.CLK(CLK), .EN(EN), .ARST(1'b0), .SRST(1'b0), .D(D), .Q(Q));
endmodule

module \$sdff (CLK, SRST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter SRST_POLARITY = 1'b1;
  parameter SRST_VALUE = 0;
  input CLK, SRST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  duty_register #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .SRST_POLARITY(SRST_POLARITY),
                  .RESET_VALUE(SRST_VALUE), .LOAD_RULE(0))
    _TECHMAP_REPLACE_ (.CLK(CLK), .EN(1'b1), .ARST(1'b0), .SRST(SRST), .D(D), .Q(Q));
endmodule

module \$sdffe (CLK, SRST, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter EN_POLARITY = 1'b1;
  parameter SRST_POLARITY = 1'b1;
  parameter SRST_VALUE = 0;
  input CLK, SRST, EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  duty_register #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .EN_POLARITY(EN_POLARITY),
                  .SRST_POLARITY(SRST_POLARITY), .RESET_VALUE(SRST_VALUE), .LOAD_RULE(2))
    _TECHMAP_REPLACE_ (.CLK(CLK), .EN(EN), .ARST(1'b0), .SRST(SRST), .D(D), .Q(Q));
endmodule

module \$sdffce (CLK, SRST, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter EN_POLARITY = 1'b1;
  parameter SRST_POLARITY = 1'b1;
  parameter SRST_VALUE = 0;
  input CLK, SRST, EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  duty_register #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .EN_POLARITY(EN_POLARITY),
                  .SRST_POLARITY(SRST_POLARITY), .RESET_VALUE(SRST_VALUE), .LOAD_RULE(3))
    _TECHMAP_REPLACE_ (.CLK(CLK), .EN(EN), .ARST(1'b0), .SRST(SRST), .D(D), .Q(Q));
endmodule

module \$adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  input CLK, ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  duty_register #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .ARST_POLARITY(ARST_POLARITY),
                  .RESET_VALUE(ARST_VALUE), .LOAD_RULE(0))
    _TECHMAP_REPLACE_ (.CLK(CLK), .EN(1'b1), .ARST(ARST), .SRST(1'b0), .D(D), .Q(Q));
endmodule

module \$adffe (CLK, ARST, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter EN_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  input CLK, ARST, EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  duty_register #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY), .EN_POLARITY(EN_POLARITY),
                  .ARST_POLARITY(ARST_POLARITY), .RESET_VALUE(ARST_VALUE), .LOAD_RULE(1))
    _TECHMAP_REPLACE_ (.CLK(CLK), .EN(EN), .ARST(ARST), .SRST(1'b0), .D(D), .Q(Q));
endmodule
