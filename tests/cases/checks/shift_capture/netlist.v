module shift_capture (clk, d, si, scan_en, q);
  input clk;
  input d;
  input si;
  input scan_en;
  output q;
  sky130_fd_sc_hd__buf_2 b1 (.A(scan_en), .X(se_1));
  sky130_fd_sc_hd__inv_2 i1 (.A(scan_en), .Y(se_n));
  sky130_fd_sc_hd__inv_2 i2 (.A(se_n), .Y(se_2));
  sky130_fd_sc_hd__sdfxtp_1 \u_unit.a_q  (.CLK(clk), .D(d), .SCD(si), .SCE(se_1), .Q(a));
  sky130_fd_sc_hd__sdfxtp_1 \u_unit.b_q  (.CLK(clk), .D(a), .SCD(a), .SCE(se_2), .Q(b));
  sky130_fd_sc_hd__dfxtp_1 \u_unit.c_q  (.CLK(clk), .D(b), .Q(c));
  sky130_fd_sc_hd__sdfxtp_1 \u_unit.d_q  (.CLK(clk), .D(c), .SCD(b), .SCE(se_n), .Q(q));
endmodule
