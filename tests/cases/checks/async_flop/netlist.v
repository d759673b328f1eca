module async_flop (clk, d, q);
  input clk;
  input d;
  output q;
  sky130_fd_sc_hd__dfxtp_1 \u_sync.stage_q  (.CLK(clk), .D(d), .Q(a));
  sky130_fd_sc_hd__sdfxtp_1 \u_unit.count_q  (.CLK(clk), .D(a), .SCD(d), .SCE(d), .Q(b));
  sky130_fd_sc_hd__dfrtp_1 \u_unit.flag_q  (.CLK(clk), .D(b), .RESET_B(d), .Q(q));
endmodule
