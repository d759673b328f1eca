module shift_capture_spare (clk, d, si, scan_en, q);
  input clk;
  input d;
  input si;
  input scan_en;
  output q;
  sky130_fd_sc_hd__conb_1 spare_0_tie (.LO(spare_0_lo));
  sky130_fd_sc_hd__sdfxtp_1 spare_0_flop_0 (.CLK(spare_0_lo), .D(spare_0_lo), .SCD(spare_0_lo), .SCE(spare_0_lo));
  sky130_fd_sc_hd__sdfxtp_1 spare_1_flop_0 (.CLK(clk), .D(spare_0_lo), .SCD(spare_0_lo), .SCE(spare_0_lo));
  sky130_fd_sc_hd__sdfxtp_1 \u_unit.a_q  (.CLK(clk), .D(d), .SCD(si), .SCE(scan_en), .Q(q));
  sky130_fd_sc_hd__sdfxtp_1 \u_unit.e_q  (.CLK(spare_0_lo), .D(spare_0_lo), .SCD(spare_0_lo), .SCE(spare_0_lo));
endmodule
