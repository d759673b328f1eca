// Lemmas of the estimator's idle set (quiet_terms.svh, written by the proof
// script from the idle set), one for each define. DRAIN=n: n cycles without an
// issue put the array and its issue registers in the idle set, from any state.
// RESET=n: n reset edges put any state in the idle set. IDLE_STEP: the idle
// set, with no command and no reset, holds at the next edge, and the
// accumulators keep their tag. FALSE_CLAIM: the idle set survives a command,
// which is false.
module idle_lemmas (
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

  `include "quiet_terms.svh"

  logic [4:0]  cycle;
  logic        started;
  logic [11:0] tag_q;
  initial begin
    cycle = '0;
    started = 1'b0;
  end
  always_ff @(posedge clk) begin
    if (cycle != 5'h1f) cycle <= cycle + 5'd1;
    started <= 1'b1;
    tag_q <= u_estimator.u_mac_array.acc_tag;
  end

  always_comb begin
`ifdef DRAIN
    if (cycle < 5'(`DRAIN)) assume (!u_estimator.est_valid && !u_estimator.solver_valid);
    if (cycle == 5'(`DRAIN)) assert (`QUIET_ARRAY);
`endif
`ifdef RESET
    if (cycle < 5'(`RESET)) assume (!rst_n);
    if (cycle == 5'(`RESET)) assert (`QUIET_ALL);
`endif
`ifdef IDLE_STEP
    assume (rst_n && !cmd_valid);
    if (!started) assume (`QUIET_ALL);
    assert (`QUIET_ALL);
    if (started) assert (u_estimator.u_mac_array.acc_tag == tag_q);
`endif
`ifdef FALSE_CLAIM
    assume (rst_n);
    if (!started) assume (`QUIET_ALL);
    assert (`QUIET_ALL);
`endif
  end

endmodule
