// One estimator command from any state in the idle set, with its burst
// parameters held, no reset and every data input free; the array's products
// and accumulators are cut by the proof script, which also writes
// quiet_terms.svh from the idle set. The command must end by LIMIT, and at
// the edge after cmd_done the estimator is back in the idle set, has issued
// nothing to the array for DRAINED cycles and holds no result of the W kind.
// Throughout, the solver's facts that the command can break are checked.
module command_run (
  input  logic         clk,
  input  logic [1:0]   op_in,
  input  logic         user_in,
  input  logic         source_in,
  input  logic [31:0]  sample_rd_data,
  input  logic [31:0]  coef_rd_data,
  input  logic [31:0]  residual_rd_data,
  input  logic [147:0] dec0,
  input  logic [147:0] dec1
);

`ifndef OP
  `define OP 0
`endif
  // cycles by which a command of each kind has ended
`ifdef SHORT_LIMIT
  localparam int LIMIT = 450;   // not enough for a solve
`else
  localparam int LIMIT = `OP == 0 ? 270 : `OP == 1 ? 190 : 520;
`endif
  localparam int DRAINED = 6;   // cycles without an issue that empty the array

  // the burst parameters keep the value they have in the first cycle
  logic [7:0] burst_base;
  logic [1:0] burst_table;
  logic [1:0] burst_offset0;
  logic [1:0] burst_offset1;
  logic [2:0] burst_gain;
  always_ff @(posedge clk) begin
    burst_base <= burst_base;
    burst_table <= burst_table;
    burst_offset0 <= burst_offset0;
    burst_offset1 <= burst_offset1;
    burst_gain <= burst_gain;
  end

  logic [9:0] cycle;
  logic       cmd_valid;
  logic       cmd_done;
  logic       done_q;
  logic       done_seen;
  logic [3:0] quiet_cycles;
  initial begin
    cycle = '0;
    done_q = 1'b0;
    done_seen = 1'b0;
    quiet_cycles = '0;
  end

  assign cmd_valid = cycle == 10'd0;

  estimator u_estimator (
    .clk, .rst_n (1'b1), .core_clk (clk), .clock_en (1'b1), .scan_en (1'b0),
    .cmd_valid, .cmd_op (op_in), .cmd_user (user_in), .cmd_source (source_in), .cmd_done,
    .burst_base, .burst_table, .burst_offset0, .burst_offset1, .burst_gain,
    .strong_user (), .fallback (), .noise_exp (), .taps (), .ss_bus (), .soft_shift (),
    .sample_rd_en (), .sample_rd_index (), .sample_rd_data,
    .coef_rd_en (), .coef_rd_addr (), .coef_rd_data,
    .residual_rd_en (), .residual_rd_index (), .residual_rd_data,
    .dec0, .dec1, .mf_valid (), .mf_z ()
  );

  logic issue;
  assign issue = u_estimator.est_valid || u_estimator.solver_valid;

  always_ff @(posedge clk) begin
    if (cycle != 10'h3ff) cycle <= cycle + 10'd1;
    done_q <= cmd_done;
    if (cmd_done) done_seen <= 1'b1;
    quiet_cycles <= issue ? 4'd0 : (quiet_cycles == 4'hf ? quiet_cycles : quiet_cycles + 4'd1);
  end

  // solver facts that the steps of mutant 27 assume
  logic [11:0]        held_tag;
  logic [3:0]         sstate;
  logic [3:0]         column;
  assign held_tag = u_estimator.u_mac_array.acc_tag;
  assign sstate = u_estimator.u_solver.state;
  assign column = u_estimator.u_solver.column;

  // the accumulators hold a W result across an edge only with the column unchanged
  logic       prev_hold;
  logic [3:0] column_prev;
  initial prev_hold = 1'b0;
  always_ff @(posedge clk) begin
    prev_hold <= !u_estimator.u_mac_array.valid_q4 && held_tag[10:8] == 3'd1 && sstate != 4'd0;
    column_prev <= column;
  end

  `include "quiet_terms.svh"

  always_comb begin
    if (cycle == 10'd0) begin
      assume (`QUIET_START);
      assume (op_in == 2'(`OP));
      // a solve starts with no result of the W kind held in the accumulators
      assume (op_in != 2'd2 || held_tag[10:8] != 3'd1);
    end
    if (cycle == 10'(LIMIT)) assert (done_seen);
    if (done_q) begin
      assert (`QUIET_CONTROL);
      assert (quiet_cycles >= 4'(DRAINED));
      assert (held_tag[10:8] != 3'd1);
    end
    if (prev_hold) assert (column == column_prev);
    if (u_estimator.u_mac_array.acc_valid && held_tag[10:8] == 3'd1 && sstate != 4'd0) assert (held_tag[11] && held_tag[0]);
    if ((sstate == 4'd0 && u_estimator.solver_start) || sstate == 4'd1 || sstate == 4'd2) assert (held_tag[10:8] != 3'd1);
  end

endmodule
