// Carrier queue, admission and phase control of one paired burst at a time.
module sequencer
  import camas_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // WINDOWS FROM INGEST
  input  logic         win_done,
  input  logic [2:0]   win_carrier,
  input  logic [7:0]   win_base,
  input  logic         win_lost,
  input  logic [63:0]  carrier_wp,

  // CONFIGURATION
  input  logic [1:0]   cfg_passes,
  input  logic [2:0]   cfg_gain,
  input  logic [3:0]   cfg_table_enable,
  input  logic [47:0]  cfg_carrier,
  input  logic         cfg_in_reset,

  // STATUS
  output logic [3:0]   table_in_use,
  output logic         burst_running,
  output logic [63:0]  stat_drop_count,
  output logic [23:0]  stat_drop_reason,
  output logic [127:0] stat_record_count,
  output logic [16:0]  stat_events,
  input  logic [16:0]  event_clear,
  input  logic [7:0]   drop_count_clear,

  // ESTIMATOR
  output logic         cmd_valid,
  output logic [1:0]   cmd_op,
  output logic         cmd_user,
  output logic         cmd_source,
  input  logic         cmd_done,
  output logic [2:0]   burst_carrier,
  output logic [7:0]   burst_base,
  output logic [1:0]   burst_table,
  output logic [1:0]   burst_offset0,
  output logic [1:0]   burst_offset1,
  output logic [2:0]   burst_gain,
  input  logic         strong_user,
  input  logic         fallback,
  input  logic [5:0]   noise_exp,
  input  logic [127:0] ss_bus,
  input  logic [11:0]  soft_shift,

  // TRELLIS AND CANCEL
  output logic         det_start,
  output logic         det_user,
  output logic         det_emit,
  output logic [63:0]  det_ss,
  output logic [5:0]   det_shift,
  input  logic         det_done,
  input  logic         tb_valid,
  output logic         cancel_start,
  input  logic         cancel_done,

  // FORMATTER
  output logic         rec_open,
  output logic         rec_close,
  output logic [7:0]   rec_seq,
  output logic         rec_strong,
  output logic [1:0]   rec_passes,
  output logic         rec_fallback,
  output logic [5:0]   rec_noise,
  output logic         drop_valid,
  output logic [2:0]   drop_carrier,
  output logic [2:0]   drop_reason,
  output logic [7:0]   drop_merged,
  output logic [7:0]   drop_seq,
  input  logic [8:0]   free_words,
  input  logic         sent_valid,
  input  logic [2:0]   sent_carrier,

  // CLOCK GATES
  output logic         est_clock_en,
  output logic         trellis_clock_en
);

  localparam int QUEUE_DEPTH = 8;
  localparam int RESERVED_WORDS = 8;
  localparam int LATE_SAMPLES = 84;            // window overwritten within 3,600 cycles

  localparam logic [2:0] REASON_ROOM = 3'd1;
  localparam logic [2:0] REASON_LATE = 3'd2;
  localparam logic [2:0] REASON_LOST = 3'd3;
  localparam logic [2:0] REASON_TABLE = 3'd4;

  typedef enum logic [2:0] {
    S_IDLE,
    S_SETTLE,
    S_CHECK,
    S_EST_WAIT,
    S_DET_WAIT,
    S_CANCEL_WAIT,
    S_REEST_WAIT
  } state_t;

  state_t state;

  // CARRIER QUEUE
  // The queue holds complete windows only. A window dropped while open is
  // counted, flagged and merged into its carrier's pending drop at its event.
  logic [2:0] queue_carrier [QUEUE_DEPTH];
  logic [7:0] queue_base [QUEUE_DEPTH];
  logic [7:0] queue_seq [QUEUE_DEPTH];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic [7:0] window_seq [CARRIERS];

  logic       queue_pop;
  logic       queue_push;
  logic       queue_full;
  logic       overflow_drop;
  logic       window_drop;
  logic [7:0] win_seq;

  logic       drop_pending_any;
  logic       drop_handoff;
  logic [2:0] handoff_carrier;

  assign queue_full = queue_count == 4'(QUEUE_DEPTH);
  assign queue_pop = state == S_IDLE && !drop_handoff && queue_count != 4'd0;
  assign queue_push = win_done && !win_lost && (!queue_full || queue_pop);
  assign overflow_drop = win_done && !win_lost && queue_full && !queue_pop;
  assign window_drop = (win_done && win_lost) || overflow_drop;
  assign win_seq = window_seq[win_carrier];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_carrier[queue_tail] <= win_carrier;
      queue_base[queue_tail] <= win_base;
      queue_seq[queue_tail] <= win_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        window_seq[c] <= '0;
      end
    end else if (win_done) begin
      window_seq[win_carrier] <= win_seq + 8'd1;
    end
  end

  // ADMISSION CHECK
  logic [2:0] cand_carrier;
  logic [7:0] cand_base;
  logic [7:0] cand_seq;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      cand_carrier <= queue_carrier[queue_head];
      cand_base <= queue_base[queue_head];
      cand_seq <= queue_seq[queue_head];
    end
  end

  logic [5:0] cand_config;
  logic [7:0] cand_distance;
  logic       cand_late;
  logic       cand_table_off;
  logic       cand_no_room;
  logic [2:0] check_reason;
  logic       check_drop;
  logic       admit;

  assign cand_config = cfg_carrier[cand_carrier * 6 +: 6];
  assign cand_distance = carrier_wp[cand_carrier * 8 +: 8] - cand_base;

  // The distance wraps once the window is overwritten, so anything below a full window counts as late.
  assign cand_late = cand_distance < 8'(WINDOW) || cand_distance >= 8'(WINDOW + LATE_SAMPLES);
  assign cand_table_off = !cfg_table_enable[cand_config[1:0]] || cfg_in_reset;
  assign cand_no_room = free_words < 9'(RECORD_WORDS + RESERVED_WORDS);

  always_comb begin
    if (cand_table_off) begin
      check_reason = REASON_TABLE;
    end else if (cand_late) begin
      check_reason = REASON_LATE;
    end else if (cand_no_room) begin
      check_reason = REASON_ROOM;
    end else begin
      check_reason = 3'd0;
    end
  end

  // A window event that is not queued: a window dropped while open (reason 3),
  // or a complete window that finds the queue full, with the check's precedence.
  logic [5:0] win_config;
  logic [2:0] window_reason;

  assign win_config = cfg_carrier[win_carrier * 6 +: 6];

  always_comb begin
    if (win_lost) begin
      window_reason = REASON_LOST;
    end else if (!cfg_table_enable[win_config[1:0]] || cfg_in_reset) begin
      window_reason = REASON_TABLE;
    end else begin
      window_reason = REASON_ROOM;
    end
  end

  assign check_drop = state == S_CHECK && check_reason != 3'd0;
  assign admit = state == S_CHECK && check_reason == 3'd0;

  // CONTROL CLEARS
  logic [16:0] event_clear_q;
  logic [7:0]  drop_count_clear_q;
  logic [16:0] event_clear_edge;
  logic [7:0]  drop_count_clear_edge;

  // Clears come from clk_cfg and last two cycles here, so only their rising edge acts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_clear_q <= '0;
      drop_count_clear_q <= '0;
    end else begin
      event_clear_q <= event_clear;
      drop_count_clear_q <= drop_count_clear;
    end
  end

  assign event_clear_edge = event_clear & ~event_clear_q;
  assign drop_count_clear_edge = drop_count_clear & ~drop_count_clear_q;

  // PENDING DROPS AND DROP STATUS
  logic       pend_valid [CARRIERS];
  logic [2:0] pend_reason [CARRIERS];
  logic [7:0] pend_count [CARRIERS];
  logic [7:0] pend_seq [CARRIERS];
  logic [7:0] hit_check;
  logic [7:0] hit_window;
  logic [7:0] drop_hits;
  logic [7:0] pend_kept;
  logic [8:0] merged_count [CARRIERS];
  logic [8:0] status_count [CARRIERS];

  always_comb begin
    drop_pending_any = 1'b0;
    handoff_carrier = '0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (pend_valid[c]) begin
        drop_pending_any = 1'b1;
        handoff_carrier = 3'(c);
      end
    end
  end

  assign drop_handoff = state == S_IDLE && drop_pending_any && free_words != 9'd0;

  // A check drop and a window drop of one carrier can meet in one cycle, so both merge at once.
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      hit_check[c] = check_drop && cand_carrier == 3'(c);
      hit_window[c] = window_drop && win_carrier == 3'(c);
      drop_hits[c] = hit_check[c] || hit_window[c];
      pend_kept[c] = pend_valid[c] && !(drop_handoff && handoff_carrier == 3'(c));
      merged_count[c] = (pend_kept[c] ? {1'b0, pend_count[c]} : 9'd0) + 9'(hit_check[c]) + 9'(hit_window[c]);
      status_count[c] = (drop_count_clear_edge[c] ? 9'd0 : {1'b0, stat_drop_count[c * 8 +: 8]}) + 9'(hit_check[c]) + 9'(hit_window[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        pend_valid[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        pend_valid[c] <= pend_kept[c] || drop_hits[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (drop_hits[c]) begin
        pend_count[c] <= merged_count[c][8] ? 8'hFF : merged_count[c][7:0];
        pend_reason[c] <= hit_window[c] ? window_reason : check_reason;
        pend_seq[c] <= hit_window[c] ? win_seq : cand_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_drop_count <= '0;
      stat_drop_reason <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (drop_hits[c]) begin
          stat_drop_count[c * 8 +: 8] <= status_count[c][8] ? 8'hFF : status_count[c][7:0];
          stat_drop_reason[c * 3 +: 3] <= hit_window[c] ? window_reason : check_reason;
        end else if (drop_count_clear_edge[c]) begin
          stat_drop_count[c * 8 +: 8] <= '0;
          stat_drop_reason[c * 3 +: 3] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= drop_handoff;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_handoff) begin
      drop_carrier <= handoff_carrier;
      drop_reason <= pend_reason[handoff_carrier];
      drop_merged <= pend_count[handoff_carrier];
      drop_seq <= pend_seq[handoff_carrier];
    end
  end

  // RECORD COUNTS AND EVENTS
  logic fallback_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_record_count <= '0;
      stat_events <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        // constant slices, as in the register block
        if (sent_valid && sent_carrier == 3'(c)) begin
          stat_record_count[c * 16 +: 16] <= stat_record_count[c * 16 +: 16] + 16'd1;
        end
        stat_events[c] <= (stat_events[c] && !event_clear_edge[c]) || drop_hits[c];
        stat_events[8 + c] <= (stat_events[8 + c] && !event_clear_edge[8 + c]) || (sent_valid && sent_carrier == 3'(c));
      end
      stat_events[16] <= (stat_events[16] && !event_clear_edge[16]) || fallback_event;
    end
  end

  // BURST PHASES
  logic [1:0] passes_q;
  logic [1:0] pass_q;
  logic       weak_phase;
  logic       strong_q;
  logic       mf_seen;
  logic       det_seen;
  logic       cancel_running;
  logic       cancel_seen;
  logic       mf_finished;
  logic       det_finished;
  logic       cancel_finished;
  logic       pair_finished;
  logic       start_strong;
  logic       start_weak;
  logic       start_detect;
  logic       start_user;
  logic       start_reestimate;
  logic       est_en_q;
  logic       trellis_en_q;

  assign mf_finished = mf_seen || cmd_done;
  assign det_finished = det_seen || det_done;
  assign cancel_finished = cancel_seen || cancel_done;
  assign pair_finished = state == S_DET_WAIT && mf_finished && det_finished;
  assign fallback_event = state == S_REEST_WAIT && cmd_done && fallback;

  // A detection is issued at the edge after its inputs are ready. The
  // estimator holds its new results from the cycle of cmd_done on.
  assign start_strong = (state == S_EST_WAIT || state == S_REEST_WAIT) && cmd_done;
  assign start_weak = (pair_finished && !weak_phase && cancel_finished) || (state == S_CANCEL_WAIT && cancel_done);
  assign start_detect = start_strong || start_weak;
  assign start_user = state == S_EST_WAIT ? strong_user : strong_q ^ start_weak;
  assign start_reestimate = pair_finished && weak_phase && pass_q != passes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      cmd_valid <= 1'b0;
      det_start <= 1'b0;
      cancel_start <= 1'b0;
      rec_open <= 1'b0;
      rec_close <= 1'b0;
      burst_running <= 1'b0;
      table_in_use <= '0;
      est_en_q <= 1'b0;
      trellis_en_q <= 1'b0;
      pass_q <= '0;
      weak_phase <= 1'b0;
      mf_seen <= 1'b0;
      det_seen <= 1'b0;
      cancel_running <= 1'b0;
      cancel_seen <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      det_start <= 1'b0;
      cancel_start <= 1'b0;
      rec_open <= 1'b0;
      rec_close <= 1'b0;

      case (state)
        S_IDLE: begin
          if (drop_handoff) begin
            state <= S_SETTLE;
          end else if (queue_pop) begin
            state <= S_CHECK;
          end
        end

        S_SETTLE: begin
          state <= S_IDLE;
        end

        S_CHECK: begin
          if (admit) begin
            state <= S_EST_WAIT;
            cmd_valid <= 1'b1;
            rec_open <= 1'b1;
            burst_running <= 1'b1;
            table_in_use <= 4'b0001 << cand_config[1:0];
            est_en_q <= 1'b1;
            pass_q <= '0;
          end else begin
            state <= S_IDLE;
          end
        end

        // left through the detection start below
        S_EST_WAIT, S_REEST_WAIT: begin
        end

        // Cancel starts with the stronger user's first traceback output and
        // works down behind it, so it ends shortly after the traceback.
        S_DET_WAIT: begin
          mf_seen <= mf_finished;
          det_seen <= det_finished;
          if (!weak_phase && tb_valid && !cancel_running && !cancel_seen) begin
            cancel_start <= 1'b1;
            cancel_running <= 1'b1;
          end
          if (cancel_done) begin
            cancel_running <= 1'b0;
            cancel_seen <= 1'b1;
          end
          if (pair_finished) begin
            trellis_en_q <= 1'b0;
            if (!weak_phase && !cancel_finished) begin
              state <= S_CANCEL_WAIT;
              est_en_q <= 1'b0;
            end else if (start_reestimate) begin
              state <= S_REEST_WAIT;
              cmd_valid <= 1'b1;
              pass_q <= pass_q + 2'd1;
            end else if (weak_phase) begin
              state <= S_SETTLE;
              rec_close <= 1'b1;
              burst_running <= 1'b0;
              table_in_use <= '0;
              est_en_q <= 1'b0;
            end
          end
        end

        S_CANCEL_WAIT: begin
          if (cancel_done) begin
            cancel_running <= 1'b0;
            est_en_q <= 1'b1;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // detection start
      if (start_detect) begin
        state <= S_DET_WAIT;
        cmd_valid <= 1'b1;
        det_start <= 1'b1;
        trellis_en_q <= 1'b1;
        weak_phase <= start_weak;
        mf_seen <= 1'b0;
        det_seen <= 1'b0;
        cancel_seen <= 1'b0;
      end
    end
  end

  // BURST CONFIGURATION AND RESULTS
  always_ff @(posedge clk) begin
    if (admit) begin
      burst_carrier <= cand_carrier;
      burst_base <= cand_base;
      burst_table <= cand_config[1:0];
      burst_offset0 <= cand_config[3:2];
      burst_offset1 <= cand_config[5:4];
      burst_gain <= cfg_gain;
      passes_q <= cfg_passes == 2'd3 ? 2'd2 : cfg_passes;
      rec_seq <= cand_seq;
      rec_fallback <= 1'b0;
    end
    if (state == S_EST_WAIT && cmd_done) begin
      strong_q <= strong_user;
      rec_noise <= noise_exp;
    end
    if (fallback_event) begin
      rec_fallback <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      cmd_op <= 2'd0;
      cmd_user <= 1'b0;
      cmd_source <= 1'b0;
    end else if (start_detect) begin
      cmd_op <= 2'd1;
      cmd_user <= start_user;
      cmd_source <= start_weak;
    end else if (start_reestimate) begin
      cmd_op <= 2'd2;
      cmd_user <= 1'b0;
      cmd_source <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_detect) begin
      det_user <= start_user;
      det_emit <= pass_q == passes_q;
      det_ss <= ss_bus[start_user * 64 +: 64];
      det_shift <= soft_shift[start_user * 6 +: 6];
    end
  end

  assign rec_strong = strong_q;
  assign rec_passes = pass_q;

  // CLOCK GATE ENABLES
  assign est_clock_en = est_en_q;
  assign trellis_clock_en = trellis_en_q;

endmodule
