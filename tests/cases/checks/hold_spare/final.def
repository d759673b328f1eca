VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_spare ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 100 BY 1 STEP 460 0 ;
COMPONENTS 27 ;
- u_unit.state_q\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 10880 ) N ;
- u_unit.state_q\[1\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10580 10880 ) N ;
- u_unit.state_q\[2\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 11040 10880 ) N ;
- u_unit.state_q\[3\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 11500 10880 ) N ;
- u_unit.state_q\[4\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 11960 10880 ) N ;
- u_unit.state_q\[5\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 12420 10880 ) N ;
- u_unit.state_q\[6\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 12880 10880 ) N ;
- u_unit.state_q\[7\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13340 10880 ) N ;
- u_unit.state_q\[8\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 13800 10880 ) N ;
- u_unit.state_q\[9\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 14260 10880 ) N ;
- _100_ sky130_fd_sc_hd__nand2_1 + PLACED ( 14720 10880 ) N ;
- _101_ sky130_fd_sc_hd__nand2_1 + PLACED ( 15180 10880 ) N ;
- _102_ sky130_fd_sc_hd__nand2_1 + PLACED ( 15640 10880 ) N ;
- _103_ sky130_fd_sc_hd__nand2_1 + PLACED ( 16100 10880 ) N ;
- _104_ sky130_fd_sc_hd__nand2_1 + PLACED ( 16560 10880 ) N ;
- _105_ sky130_fd_sc_hd__nand2_1 + PLACED ( 17020 10880 ) N ;
- hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 17480 10880 ) N ;
- hold2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 17940 10880 ) N ;
- spare_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 18400 10880 ) N ;
- spare_0_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 18860 10880 ) N ;
- spare_0_nand2_0 sky130_fd_sc_hd__nand2_2 + PLACED ( 19320 10880 ) N ;
- spare_0_xor2_0 sky130_fd_sc_hd__xor2_2 + PLACED ( 19780 10880 ) N ;
- spare_0_mux2_0 sky130_fd_sc_hd__mux2_2 + PLACED ( 20240 10880 ) N ;
- spare_0_buf_0 sky130_fd_sc_hd__buf_4 + PLACED ( 20700 10880 ) N ;
- spare_0_flop_0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 21160 10880 ) N ;
- TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 21620 10880 ) N ;
- FILLER_1 sky130_fd_sc_hd__fill_8 + PLACED ( 22080 10880 ) N ;
END COMPONENTS
END DESIGN
