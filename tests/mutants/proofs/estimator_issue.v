module estimator_issue (
  input          clk,
  input          rst_n,
  input          cmd_valid,
  input  [1:0]   cmd_op,
  input          cmd_user,
  input          cmd_source,
  input  [7:0]   burst_base,
  input  [1:0]   burst_table,
  input  [1:0]   burst_offset0,
  input  [1:0]   burst_offset1,
  input  [2:0]   burst_gain,
  input  [31:0]  sample_rd_data,
  input  [31:0]  coef_rd_data,
  input  [31:0]  residual_rd_data,
  input  [147:0] dec0,
  input  [147:0] dec1
);

  wire         cmd_done;
  wire         mac_valid;
  wire         mac_first;
  wire [159:0] mac_a;
  wire [47:0]  mac_init_a;
  wire [47:0]  mac_init_b;
  wire         mac_negate;
  wire [11:0]  mac_tag;
  wire [2:0]   est_state;

  estimator_probe dut (
    .clk (clk), .rst_n (rst_n), .core_clk (clk), .clock_en (1'b1), .scan_en (1'b0),
    .cmd_valid (cmd_valid), .cmd_op (cmd_op), .cmd_user (cmd_user),
    .cmd_source (cmd_source), .cmd_done (cmd_done),
    .burst_base (burst_base), .burst_table (burst_table), .burst_offset0 (burst_offset0),
    .burst_offset1 (burst_offset1), .burst_gain (burst_gain),
    .sample_rd_data (sample_rd_data), .coef_rd_data (coef_rd_data), .residual_rd_data (residual_rd_data),
    .dec0 (dec0), .dec1 (dec1),
    .mac_valid (mac_valid), .mac_first (mac_first), .mac_a (mac_a), .mac_init_a (mac_init_a),
    .mac_init_b (mac_init_b), .mac_negate (mac_negate), .mac_tag (mac_tag), .state (est_state)
  );

  // RESET AND COMMAND PROTOCOL
  reg       started = 1'b0;
  reg [4:0] reset_edges = 5'd0;
  reg       last_rst_n = 1'b0;
  reg       busy = 1'b0;
  reg       last_mac_valid = 1'b0;
  reg [7:0] base_q;
  reg [1:0] table_q, offset0_q, offset1_q;
  reg [2:0] gain_q;

  always @(posedge clk) begin
    started <= 1'b1;
    last_rst_n <= rst_n;
    reset_edges <= rst_n ? 5'd0 : (reset_edges == 5'd31 ? reset_edges : reset_edges + 5'd1);
    busy <= rst_n && ((busy && !cmd_done) || cmd_valid);
    last_mac_valid <= mac_valid;
    base_q <= burst_base;
    table_q <= burst_table;
    offset0_q <= burst_offset0;
    offset1_q <= burst_offset1;
    gain_q <= burst_gain;
  end

  always @* begin
    if (!started) assume (!rst_n);
    if (rst_n && !last_rst_n) assume (reset_edges >= 5'd16);
`ifdef PROTOCOL
    // a command only while idle, and burst parameters held while busy
    if (cmd_valid) assume (!busy);
    if (busy) assume (burst_base == base_q && burst_table == table_q && burst_offset0 == offset0_q
                      && burst_offset1 == offset1_q && burst_gain == gain_q);
    if (started && est_state != 3'd0) assert (busy);
    if (started && cmd_done) assert (est_state == 3'd0);
`endif

`ifdef IDLE_ISSUES
    if (started && !last_rst_n) assert (!mac_valid);
    if (started && reset_edges != 5'd1 && !mac_valid)
      assert (mac_a == 160'd0 && mac_tag == 12'd0 && mac_first && mac_init_a == 48'd0
              && mac_init_b == 48'd0 && !mac_negate);
    if (mac_valid) assert (mac_tag != 12'd0);
`endif
`ifdef SOLVER_SUMS
    if (mac_valid && !mac_first && mac_tag[11]) assert (last_mac_valid);
`endif
`ifdef ROW_SUMS
    if (mac_valid && !mac_first && !mac_tag[11] && mac_tag[10:8] == 3'd1) assert (last_mac_valid);
`endif
`ifdef ERROR_SUMS
    if (mac_valid && !mac_first && !mac_tag[11] && mac_tag[10:8] == 3'd3) assert (last_mac_valid);
`endif
`ifdef OTHER_SUMS
    if (mac_valid && !mac_first && !mac_tag[11] && mac_tag[10:8] != 3'd1 && mac_tag[10:8] != 3'd3)
      assert (last_mac_valid);
`endif
`ifdef FALSE_CLAIM
    // not true, since rows are sums of eleven issues
    if (mac_valid) assert (mac_first);
`endif
  end

endmodule
