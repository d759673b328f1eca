module shift_capture_left_out (clk, d, si, scan_en, q);
  input clk;
  input d;
  input si;
  input scan_en;
  output q;
  sky130_fd_sc_hd__conb_1 spare_0_tie (.LO(spare_0_lo));
  sky130_fd_sc_hd__sdfxtp_1 \u_rx_front.storage[0][0]  (.CLK(clk), .D(d), .SCD(si), .SCE(scan_en), .Q(stored));
  sky130_fd_sc_hd__buf_2 path (.A(stored), .X(stored_buffered));
  sky130_fd_sc_hd__sdfxtp_1 spare_0_flop_0 (.CLK(clk), .D(stored_buffered), .SCD(spare_0_lo), .SCE(spare_0_lo), .Q(q));
endmodule
