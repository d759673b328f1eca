module core_model (
  input  logic         clk,
  input  logic         est_clk,
  input  logic         rst_n,
  input  logic         win_done,
  input  logic [2:0]   win_carrier,
  input  logic [7:0]   win_base,
  input  logic         win_lost,
  input  logic [63:0]  carrier_wp,
  input  logic [1:0]   cfg_passes,
  input  logic [2:0]   cfg_gain,
  input  logic [3:0]   cfg_table_enable,
  input  logic [47:0]  cfg_carrier,
  input  logic         cfg_in_reset,
  input  logic [16:0]  event_clear,
  input  logic [7:0]   drop_count_clear,
  input  logic [8:0]   free_words,
  input  logic         sent_valid,
  input  logic [2:0]   sent_carrier,
  input  logic         det_done,
  input  logic         tb_valid,
  input  logic         cancel_done,
  input  logic [31:0]  sample_rd_data,
  input  logic [31:0]  coef_rd_data,
  input  logic [31:0]  residual_rd_data,
  input  logic [147:0] dec0,
  input  logic [147:0] dec1
);

  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic         cmd_user;
  logic         cmd_source;
  logic         cmd_done;
  logic [2:0]   burst_carrier;
  logic [7:0]   burst_base;
  logic [1:0]   burst_table;
  logic [1:0]   burst_offset0;
  logic [1:0]   burst_offset1;
  logic [2:0]   burst_gain;
  logic         strong_user;
  logic         fallback;
  logic [5:0]   noise_exp;
  logic [127:0] ss_bus;
  logic [11:0]  soft_shift;
  logic         est_clock_en;
  logic         trellis_clock_en;

  sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n),
    .win_done, .win_carrier, .win_base, .win_lost, .carrier_wp,
    .cfg_passes, .cfg_gain, .cfg_table_enable, .cfg_carrier, .cfg_in_reset,
    .table_in_use (), .burst_running (), .stat_drop_count (), .stat_drop_reason (), .stat_record_count (),
    .stat_events (), .event_clear, .drop_count_clear,
    .cmd_valid, .cmd_op, .cmd_user, .cmd_source, .cmd_done,
    .burst_carrier, .burst_base, .burst_table, .burst_offset0, .burst_offset1, .burst_gain,
    .strong_user, .fallback, .noise_exp, .ss_bus, .soft_shift,
    .det_start (), .det_user (), .det_emit (), .det_ss (), .det_shift (), .det_done, .tb_valid,
    .cancel_start (), .cancel_done,
    .rec_open (), .rec_close (), .rec_seq (), .rec_strong (), .rec_passes (), .rec_fallback (), .rec_noise (),
    .drop_valid (), .drop_carrier (), .drop_reason (), .drop_merged (), .drop_seq (),
    .free_words, .sent_valid, .sent_carrier,
    .est_clock_en, .trellis_clock_en
  );

  // The proof script moves the estimator's flops from est_clk onto the core
  // clock with this enable, which is the estimator gate's enable with scan_en low.
  (* keep *) logic gate_enable;
  assign gate_enable = est_clock_en | ~rst_n;

  estimator u_estimator (
    .clk (est_clk), .rst_n (rst_n), .core_clk (clk), .clock_en (gate_enable), .scan_en (1'b0),
    .cmd_valid, .cmd_op, .cmd_user, .cmd_source, .cmd_done,
    .burst_base, .burst_table, .burst_offset0, .burst_offset1, .burst_gain,
    .strong_user, .fallback, .noise_exp, .taps (), .ss_bus, .soft_shift,
    .sample_rd_en (), .sample_rd_index (), .sample_rd_data,
    .coef_rd_en (), .coef_rd_addr (), .coef_rd_data,
    .residual_rd_en (), .residual_rd_index (), .residual_rd_data,
    .dec0, .dec1, .mf_valid (), .mf_z ()
  );

  // ESTIMATOR COMMANDS
  // busy follows the estimator's own edges, from a command taken to the edge after cmd_done.
  logic       started;
  logic [4:0] reset_edges;
  logic       last_rst_n;
  logic       busy;
  logic [7:0] base_q;
  logic [1:0] table_q, offset0_q, offset1_q;
  logic [2:0] gain_q;
  logic       done_since_reset;

  initial begin
    done_since_reset = 1'b0;
    started = 1'b0;
    reset_edges = '0;
    last_rst_n = 1'b0;
    busy = 1'b0;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_rst_n <= rst_n;
    reset_edges <= rst_n ? 5'd0 : (reset_edges == 5'd31 ? reset_edges : reset_edges + 5'd1);
    done_since_reset <= rst_n && (done_since_reset || u_estimator.cmd_done);
    if (gate_enable) begin
      busy <= rst_n && ((busy && !cmd_done) || cmd_valid);
      base_q <= burst_base;
      table_q <= burst_table;
      offset0_q <= burst_offset0;
      offset1_q <= burst_offset1;
      gain_q <= burst_gain;
    end
  end

  // SEQUENCER PHASES
  logic [2:0] seq_state;
  logic [2:0] est_state;
  assign seq_state = u_sequencer.state;
  assign est_state = u_estimator.state;

  always_comb begin
    // reset rule of the interface, at least 16 core clock edges
    if (!started) assume (!rst_n);
    if (rst_n && !last_rst_n) assume (reset_edges >= 5'd16);

    // phases
    if (started && est_state != 3'd0) assert (busy);
    if (started && u_estimator.cmd_done) assert (est_state == 3'd0 && busy);
    if (started && rst_n && seq_state <= 3'd2) assert (!busy && !cmd_valid && !u_sequencer.est_en_q);
    if (started && rst_n && seq_state == 3'd5) assert (!busy && !cmd_valid && !u_sequencer.est_en_q);
    if (started && rst_n && (seq_state == 3'd3 || seq_state == 3'd6)) assert (u_sequencer.est_en_q && (busy != cmd_valid));
    if (started && rst_n && seq_state == 3'd4) assert (u_sequencer.est_en_q && (u_sequencer.mf_seen ? (!busy && !cmd_valid) : (busy != cmd_valid)));
    if (started && rst_n && seq_state == 3'd3 && busy) assert (u_estimator.op == 2'd0 && est_state <= 3'd4);
    if (started && rst_n && seq_state == 3'd6 && busy) assert (u_estimator.op == 2'd2 && (est_state == 3'd0 || est_state == 3'd2 || est_state == 3'd4 || est_state == 3'd6));
    if (started && rst_n && seq_state == 3'd4 && busy) assert (u_estimator.op == 2'd1 && (est_state == 3'd0 || est_state == 3'd5));
    if (started && rst_n && cmd_valid) assert (cmd_op == (seq_state == 3'd3 ? 2'd0 : seq_state == 3'd4 ? 2'd1 : 2'd2));

    // a solve only after a command has ended since the last reset (the command
    // proofs show that an ended command leaves no estimate row in the accumulators)
    if (started && rst_n && seq_state >= 3'd4) assert (done_since_reset);
    if (started && rst_n && cmd_valid && cmd_op == 2'd2) assert (done_since_reset);

    // commands only into an open gate and an idle estimator, parameters held while busy
    if (started) begin
      if (cmd_valid) assert (gate_enable);
      if (gate_enable && cmd_valid) assert (!busy);
      if (!gate_enable) assert (!busy);
      if (gate_enable && busy) assert (burst_base == base_q && burst_table == table_q && burst_offset0 == offset0_q
                                       && burst_offset1 == offset1_q && burst_gain == gain_q);
    end
`ifdef FALSE_CLAIM
    if (started && rst_n) assert (!cmd_valid);
`endif
  end

endmodule
