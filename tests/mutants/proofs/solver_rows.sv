module solver_rows (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic         cmd_user,
  input  logic         cmd_source,
  input  logic [7:0]   burst_base,
  input  logic [1:0]   burst_table,
  input  logic [1:0]   burst_offset0,
  input  logic [1:0]   burst_offset1,
  input  logic [2:0]   burst_gain,
  input  logic [31:0]  sample_rd_data,
  input  logic [31:0]  coef_rd_data,
  input  logic [31:0]  residual_rd_data,
  input  logic [147:0] dec0,
  input  logic [147:0] dec1
);

  logic cmd_done;

  estimator u_estimator (
    .clk, .rst_n, .core_clk (clk), .clock_en (1'b1), .scan_en (1'b0),
    .cmd_valid, .cmd_op, .cmd_user, .cmd_source, .cmd_done,
    .burst_base, .burst_table, .burst_offset0, .burst_offset1, .burst_gain,
    .strong_user (), .fallback (), .noise_exp (), .taps (), .ss_bus (), .soft_shift (),
    .sample_rd_en (), .sample_rd_index (), .sample_rd_data,
    .coef_rd_en (), .coef_rd_addr (), .coef_rd_data,
    .residual_rd_en (), .residual_rd_index (), .residual_rd_data,
    .dec0, .dec1, .mf_valid (), .mf_z ()
  );

  // RESET RULE
  logic       started;
  logic [4:0] reset_edges;
  logic       last_rst_n;
  initial begin
    started = 1'b0;
    reset_edges = '0;
    last_rst_n = 1'b0;
  end
  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_rst_n <= rst_n;
    reset_edges <= rst_n ? 5'd0 : (reset_edges == 5'd31 ? reset_edges : reset_edges + 5'd1);
  end

  // SOLVER ROWS
  logic [3:0] sstate;
  assign sstate = u_estimator.u_solver.state;

  always_comb begin
    if (!started) assume (!rst_n);
    if (rst_n && !last_rst_n) assume (reset_edges >= 5'd16);
    if (started && sstate == 4'd0) assert (!u_estimator.u_solver.row_valid_q1 && !u_estimator.u_solver.row_valid_q2
                                           && !u_estimator.u_solver.row_valid_q3 && !u_estimator.u_solver.row_valid_q4);
    if (started && u_estimator.u_solver.row_valid_q4) assert (sstate == 4'd1 || sstate == 4'd2);
`ifdef FALSE_CLAIM
    // not true, since a solve command starts the solver
    if (started) assert (sstate == 4'd0);
`endif
  end

endmodule
