// Channel estimate, scaling, noise, matched filter and re-estimation on one multiplier array.
module estimator
  import camas_pkg::*;
#(
  parameter int LANES = MULTIPLIERS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_clk,            // ungated, for the bank gates
  input  logic         clock_en,            // enable of the estimator's gate
  input  logic         scan_en,

  // COMMAND
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic         cmd_user,
  input  logic         cmd_source,
  output logic         cmd_done,

  // BURST PARAMETERS
  input  logic [7:0]   burst_base,
  input  logic [1:0]   burst_table,
  input  logic [1:0]   burst_offset0,
  input  logic [1:0]   burst_offset1,
  input  logic [2:0]   burst_gain,

  // RESULTS
  output logic         strong_user,
  output logic         fallback,
  output logic [5:0]   noise_exp,
  output logic [319:0] taps,
  output logic [127:0] ss_bus,
  output logic [11:0]  soft_shift,

  // SAMPLE STORE READ
  output logic         sample_rd_en,
  output logic [7:0]   sample_rd_index,
  input  logic [31:0]  sample_rd_data,

  // COEFFICIENT STORE READ
  output logic         coef_rd_en,
  output logic [8:0]   coef_rd_addr,
  input  logic [31:0]  coef_rd_data,

  // RESIDUAL STORE READ
  output logic         residual_rd_en,
  output logic [7:0]   residual_rd_index,
  input  logic [31:0]  residual_rd_data,

  // DECISIONS
  input  logic [147:0] dec0,
  input  logic [147:0] dec1,

  // MATCHED FILTER STREAM
  output logic         mf_valid,
  output logic [15:0]  mf_z
);

  localparam int TERM_CHUNKS = (LANES < 10) ? 2 : 1;   // ten-term dot products
  localparam int SAMPLES = 22;

  typedef enum logic [2:0] {
    S_IDLE,
    S_ESTIMATE,
    S_AUTO,
    S_NOISE,
    S_FINISH,
    S_FILTER,
    S_SOLVE
  } state_t;

  // TAG KINDS (bit 11 marks the solver)
  localparam logic [2:0] K_ROW = 3'd1;
  localparam logic [2:0] K_AUTO = 3'd2;
  localparam logic [2:0] K_ERROR = 3'd3;
  localparam logic [2:0] K_SQUARE = 3'd4;
  localparam logic [2:0] K_FILTER = 3'd5;

  state_t state;
  logic [1:0]   op;
  logic         user;
  logic         source;
  logic [7:0]   count;

  // PHASE CONTROL
  logic         filter_read;
  logic         filter_phase;
  logic [7:0]   filter_output;
  logic         filter_issue;
  logic         filter_chunk;
  logic         issue_pending;
  logic         issue_second;
  logic [7:0]   arrived;
  logic         auto_user;
  logic [2:0]   auto_lag;
  logic         auto_chunk;
  logic         auto_issue;
  logic         auto_two;
  logic         auto_done;

  // HELPERS
  function automatic logic signed [15:0] sat16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      return 16'sh7fff;
    end else if (value < -48'sd32768) begin
      return 16'sh8000;
    end
    return 16'(value);
  endfunction

  // Shift right with rounding for a positive amount and left for a negative one.
  function automatic logic signed [47:0] scale(input logic signed [47:0] value,
                                               input logic signed [6:0] shift);
    logic signed [47:0] biased;
    if (shift > 7'sd0) begin
      biased = value + (48'sd1 <<< (shift - 7'sd1));
      return biased >>> shift;
    end
    return value <<< (-shift);
  endfunction

  function automatic logic [5:0] top_bit(input logic [47:0] value);
    logic [5:0] index;
    index = '0;
    for (int b = 0; b < 48; b++) begin
      if (value[b]) begin
        index = 6'(b);
      end
    end
    return index;
  endfunction

  // RESULT REGISTERS
  logic [31:0]        tap_q [10];
  logic [31:0]        user_tap [2][5];
  logic [15:0]        ss_q [2][4];
  logic signed [6:0]  sigma_q [2];
  logic signed [5:0]  shift_q [2];
  logic [47:0]        energy0_q;
  logic [5:0]         noise_exp_q;
  logic               strong_q;
  logic               fallback_q;

  for (genvar r = 0; r < 10; r++) begin : g_taps
    assign taps[r*32 +: 32] = tap_q[r];
    assign user_tap[r / 5][r % 5] = tap_q[r];
  end

  for (genvar u = 0; u < 2; u++) begin : g_user
    for (genvar k = 0; k < 4; k++) begin : g_lag
      assign ss_bus[(u*4+k)*16 +: 16] = ss_q[u][k];
    end
    assign soft_shift[u*6 +: 6] = shift_q[u];
  end

  assign strong_user = strong_q;
  assign fallback = fallback_q;
  assign noise_exp = noise_exp_q;

  // OFFSETS
  logic [1:0] offset_max;
  logic [1:0] offset_min;
  logic [7:0] first_sample;
  logic [4:0] noise_samples;
  logic [1:0] user_offset;

  always_comb begin
    offset_max = (burst_offset0 > burst_offset1) ? burst_offset0 : burst_offset1;
    offset_min = (burst_offset0 > burst_offset1) ? burst_offset1 : burst_offset0;
    first_sample = 8'd65 + 8'(offset_max);
    noise_samples = 5'd22 - 5'(offset_max - offset_min);
    user_offset = user ? burst_offset1 : burst_offset0;
  end

  // SAMPLE BUFFER
  // The estimate writes it by index, and the matched filter shifts it as a
  // five-sample window.
  logic [31:0] sample_buffer [SAMPLES];
  logic [25:0] training [2];

  // READ REQUESTS
  logic        sample_request;
  logic [7:0]  sample_offset;
  logic        coef_request;
  logic [8:0]  coef_word;
  logic        residual_request;
  logic        solver_sample_request;
  logic [7:0]  solver_sample_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_rd_en <= 1'b0;
      coef_rd_en <= 1'b0;
      residual_rd_en <= 1'b0;
      sample_rd_index <= '0;
      coef_rd_addr <= '0;
      residual_rd_index <= '0;
    end else begin
      sample_rd_en <= sample_request || solver_sample_request;
      coef_rd_en <= coef_request;
      residual_rd_en <= residual_request;
      sample_rd_index <= burst_base + (solver_sample_request ? solver_sample_index : sample_offset);
      coef_rd_addr <= {burst_table, 7'd0} + coef_word;
      residual_rd_index <= sample_offset;
    end
  end

  // Read data is usable three edges after the request flops are set: the
  // macro takes the pins at the next edge and the store registers its output
  // at the edge after that.
  logic        sample_arrive_q1;
  logic        sample_arrive_q2;
  logic        sample_arrive_q3;
  logic [1:0]  coef_kind_q1;
  logic [1:0]  coef_kind_q2;
  logic [1:0]  coef_kind_q3;
  logic [7:0]  coef_index_q1;
  logic [7:0]  coef_index_q2;
  logic [7:0]  coef_index_q3;

  localparam logic [1:0] C_NONE = 2'd0;
  localparam logic [1:0] C_TRAINING = 2'd1;
  localparam logic [1:0] C_ROW = 2'd2;

  logic [1:0]  coef_kind;
  logic [7:0]  coef_index;
  logic [3:0]  word_row;
  logic [3:0]  word_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_arrive_q1 <= 1'b0;
      sample_arrive_q2 <= 1'b0;
      sample_arrive_q3 <= 1'b0;
      coef_kind_q1 <= C_NONE;
      coef_kind_q2 <= C_NONE;
      coef_kind_q3 <= C_NONE;
    end else begin
      sample_arrive_q1 <= sample_request || residual_request;
      sample_arrive_q2 <= sample_arrive_q1;
      sample_arrive_q3 <= sample_arrive_q2;
      coef_kind_q1 <= coef_kind;
      coef_kind_q2 <= coef_kind_q1;
      coef_kind_q3 <= coef_kind_q2;
    end
  end

  always_ff @(posedge clk) begin
    coef_index_q1 <= coef_index;
    coef_index_q2 <= coef_index_q1;
    coef_index_q3 <= coef_index_q2;
  end

  logic [31:0] arriving_sample;

  assign arriving_sample = source && state == S_FILTER ? residual_rd_data : sample_rd_data;

  // ESTIMATE READS
  // Coefficient words start when all 22 samples are in the buffer, which
  // then turns by two samples a word.
  always_comb begin
    sample_request = 1'b0;
    residual_request = 1'b0;
    sample_offset = '0;
    coef_request = 1'b0;
    coef_word = '0;
    coef_kind = C_NONE;
    coef_index = '0;
    if (state == S_ESTIMATE) begin
      if (count < 8'(SAMPLES)) begin
        sample_request = 1'b1;
        sample_offset = first_sample + count;
      end
      if (count < 8'd2) begin
        coef_request = 1'b1;
        coef_word = 9'd120 + 9'(count);
        coef_kind = C_TRAINING;
        coef_index = count;
      end else if (count >= 8'd22 && count < 8'd132) begin
        coef_request = 1'b1;
        coef_word = 9'(count - 8'd22);
        coef_kind = C_ROW;
        coef_index = {word_row, word_column};
      end
    end else if (state == S_FILTER && filter_read) begin
      sample_offset = 8'(user_offset) + count;
      if (source) begin
        residual_request = 1'b1;
      end else begin
        sample_request = 1'b1;
      end
    end
  end

  // WORD COUNTERS
  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      word_row <= '0;
      word_column <= '0;
    end else if (coef_kind == C_ROW) begin
      word_column <= word_column + 4'd1;
      if (word_column == 4'd10) begin
        word_column <= '0;
        word_row <= word_row + 4'd1;
      end
    end
  end

  // MATCHED FILTER PACING
  assign filter_read = state == S_FILTER && count < 8'd152 && (TERM_CHUNKS == 1 || !filter_phase);

  // ISSUE SELECTION
  logic                 est_valid;
  logic [LANES*16-1:0]  est_a;
  logic [LANES*16-1:0]  est_b;
  logic [LANES-1:0]     est_group;
  logic                 est_first;
  logic [47:0]          est_init_a;
  logic [47:0]          est_init_b;
  logic                 est_shift_b;
  logic                 est_negate;
  logic [11:0]          est_tag;

  logic [15:0] term_a [10];
  logic [15:0] term_b [10];
  logic        term_issue;
  logic        term_chunk;

  // row words
  logic [3:0]  issue_row;
  logic [3:0]  issue_column;
  logic [31:0] sample_even;
  logic [31:0] sample_odd;

  always_comb begin
    issue_row = coef_index_q3[7:4];
    issue_column = coef_index_q3[3:0];
    sample_even = sample_buffer[0];
    sample_odd = sample_buffer[1];
  end

  // noise
  logic [4:0]  noise_sample;
  logic [2:0]  noise_position;
  logic [4:0]  squares_issued;
  logic        error_issue;
  logic        noise_turn;
  logic        error_imag;
  logic        square_issue;
  logic [39:0] error_fifo [2];
  logic [1:0]  error_count;
  logic [39:0] error_head;
  logic [4:0]  train_index [10];

  localparam int NOISE_SLOT = 2 * TERM_CHUNKS + 1;

  always_comb begin
    auto_two = TERM_CHUNKS == 2;
    auto_issue = state == S_AUTO && !auto_done;
    error_issue = state == S_NOISE && noise_sample < noise_samples
                  && noise_position < 3'(2 * TERM_CHUNKS);
    error_imag = noise_position >= 3'(TERM_CHUNKS);
    noise_turn = state == S_NOISE && noise_sample < noise_samples
                 && noise_position == 3'(NOISE_SLOT - 1);
    square_issue = state == S_NOISE && error_count != 2'd0
                   && (noise_position == 3'(2 * TERM_CHUNKS) || noise_sample >= noise_samples);
    error_head = error_count == 2'd2 ? error_fifo[1] : error_fifo[0];
    for (int t = 0; t < 10; t++) begin
      logic [1:0] lead;
      lead = offset_max - (t < 5 ? burst_offset0 : burst_offset1);
      train_index[t] = noise_sample + 5'd4 - 5'(t % 5) + 5'(lead);
    end
  end

  // ten-term operands of the autocorrelation, training error and matched filter
  always_comb begin
    term_issue = 1'b0;
    term_chunk = 1'b0;
    for (int t = 0; t < 10; t++) begin
      term_a[t] = '0;
      term_b[t] = '0;
    end
    if (auto_issue) begin
      // term t pairs tap t with tap t + lag, real parts first
      term_issue = 1'b1;
      term_chunk = auto_chunk;
      for (int t = 0; t < 5; t++) begin
        term_a[t] = user_tap[auto_user][t][31:16];
        term_a[t + 5] = user_tap[auto_user][t][15:0];
        for (int k = 0; k < 5; k++) begin
          if (t + k < 5 && auto_lag == 3'(k)) begin
            term_b[t] = user_tap[auto_user][t + k][31:16];
            term_b[t + 5] = user_tap[auto_user][t + k][15:0];
          end
        end
      end
    end else if (error_issue) begin
      term_issue = 1'b1;
      term_chunk = TERM_CHUNKS == 2 && noise_position[0];
      for (int t = 0; t < 10; t++) begin
        term_a[t] = error_imag ? tap_q[t][15:0] : tap_q[t][31:16];
        term_b[t] = training[t / 5][train_index[t]] ? 16'hffff : 16'h0001;
      end
    end else if (state == S_FILTER && filter_issue) begin
      term_issue = 1'b1;
      term_chunk = filter_chunk;
      for (int t = 0; t < 5; t++) begin
        term_a[t] = user_tap[user][t][31:16];
        term_b[t] = sample_buffer[SAMPLES - 5 + t][31:16];
        term_a[t + 5] = user_tap[user][t][15:0];
        term_b[t + 5] = sample_buffer[SAMPLES - 5 + t][15:0];
      end
    end
  end

  always_comb begin
    logic [15:0] el_re;
    logic [15:0] el_im;
    logic [15:0] eh_re;
    logic [15:0] eh_im;
    est_valid = 1'b0;
    est_a = '0;
    est_b = '0;
    est_group = '0;
    est_first = 1'b1;
    est_init_a = '0;
    est_init_b = '0;
    est_shift_b = 1'b0;
    est_negate = 1'b0;
    est_tag = '0;
    el_re = {1'b0, error_head[34:20]};
    el_im = {1'b0, error_head[14:0]};
    eh_re = 16'($signed(error_head[39:20]) >>> 15);
    eh_im = 16'($signed(error_head[19:0]) >>> 15);

    if (coef_kind_q3 == C_ROW) begin
      est_valid = 1'b1;
      est_a[0 +: 16] = coef_rd_data[15:0];
      est_b[0 +: 16] = sample_even[31:16];
      est_a[16 +: 16] = coef_rd_data[31:16];
      est_b[16 +: 16] = sample_odd[31:16];
      est_a[32 +: 16] = coef_rd_data[15:0];
      est_b[32 +: 16] = sample_even[15:0];
      est_a[48 +: 16] = coef_rd_data[31:16];
      est_b[48 +: 16] = sample_odd[15:0];
      est_group[3:2] = 2'b11;
      est_first = issue_column == 4'd0;
      est_tag = {1'b0, K_ROW, 3'd0, issue_column == 4'd10, issue_row};
    end else if (square_issue) begin
      // e^2 = el^2 + 2^15 * (2 eh el + eh^2 2^15), low term in group A
      est_valid = 1'b1;
      est_a[0 +: 16] = el_re;
      est_b[0 +: 16] = el_re;
      est_a[16 +: 16] = el_im;
      est_b[16 +: 16] = el_im;
      est_a[32 +: 16] = eh_re;
      est_b[32 +: 16] = el_re;
      est_a[48 +: 16] = eh_re;
      est_b[48 +: 16] = el_re;
      est_a[64 +: 16] = eh_re << 10;
      est_b[64 +: 16] = eh_re << 5;
      est_a[80 +: 16] = eh_im;
      est_b[80 +: 16] = el_im;
      est_a[96 +: 16] = eh_im;
      est_b[96 +: 16] = el_im;
      est_a[112 +: 16] = eh_im << 10;
      est_b[112 +: 16] = eh_im << 5;
      est_group[7:2] = 6'b111111;
      est_shift_b = 1'b1;
      est_tag = {1'b0, K_SQUARE, 7'd0, squares_issued == noise_samples - 5'd1};
    end else if (term_issue) begin
      est_valid = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (l + (term_chunk ? LANES : 0) < 10) begin
          est_a[l*16 +: 16] = term_a[l + (term_chunk ? LANES : 0)];
          est_b[l*16 +: 16] = term_b[l + (term_chunk ? LANES : 0)];
        end
      end
      if (auto_issue) begin
        est_first = !auto_chunk;
        est_tag = {1'b0, K_AUTO, 2'd0, auto_user == 1'b1 && auto_lag == 3'd4,
                   !auto_two || auto_chunk, auto_user, auto_lag};
      end else if (error_issue) begin
        est_first = noise_position == 3'd0;
        est_negate = 1'b1;
        est_group = error_imag ? '1 : '0;
        est_init_a = 48'($signed(sample_buffer[0][31:16]));
        est_init_b = 48'($signed(sample_buffer[0][15:0]));
        est_tag = {1'b0, K_ERROR, 7'd0, noise_position == 3'(2 * TERM_CHUNKS - 1)};
      end else begin
        est_first = !term_chunk;
        est_tag = {1'b0, K_FILTER, 6'd0, filter_output == 8'd147, TERM_CHUNKS == 1 || filter_chunk};
      end
    end
  end

  // ARRAY INPUT REGISTERS
  logic                 solver_valid;
  logic [LANES*16-1:0]  solver_a;
  logic [LANES*16-1:0]  solver_b;
  logic [LANES-1:0]     solver_group;
  logic                 solver_first;
  logic [47:0]          solver_init_a;
  logic [47:0]          solver_init_b;
  logic                 solver_shift;
  logic                 solver_negate;
  logic [10:0]          solver_tag;

  logic                 mac_valid;
  logic [LANES*16-1:0]  mac_a;
  logic [LANES*16-1:0]  mac_b;
  logic [LANES-1:0]     mac_group;
  logic                 mac_first;
  logic [47:0]          mac_init_a;
  logic [47:0]          mac_init_b;
  logic                 mac_shift_a;
  logic                 mac_shift_b;
  logic                 mac_negate;
  logic [11:0]          mac_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
    end else begin
      mac_valid <= solver_valid || est_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (solver_valid) begin
      mac_a <= solver_a;
      mac_b <= solver_b;
      mac_group <= solver_group;
      mac_first <= solver_first;
      mac_init_a <= solver_init_a;
      mac_init_b <= solver_init_b;
      mac_shift_a <= solver_shift;
      mac_shift_b <= solver_shift;
      mac_negate <= solver_negate;
      mac_tag <= {1'b1, solver_tag};
    end else begin
      mac_a <= est_a;
      mac_b <= est_b;
      mac_group <= est_group;
      mac_first <= est_first;
      mac_init_a <= est_init_a;
      mac_init_b <= est_init_b;
      mac_shift_a <= 1'b0;
      mac_shift_b <= est_shift_b;
      mac_negate <= est_negate;
      mac_tag <= est_tag;
    end
  end

  // MULTIPLIER ARRAY
  logic [LANES*32-1:0] product;
  logic                product_valid;
  logic [11:0]         product_tag;
  logic [47:0]         acc_a;
  logic [47:0]         acc_b;
  logic                acc_valid;
  logic [11:0]         acc_tag;

  mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (mac_valid),
    .in_a          (mac_a),
    .in_b          (mac_b),
    .in_group      (mac_group),
    .in_first      (mac_first),
    .in_init_a     (mac_init_a),
    .in_init_b     (mac_init_b),
    .in_shift_a    (mac_shift_a),
    .in_shift_b    (mac_shift_b),
    .in_negate     (mac_negate),
    .in_tag        (mac_tag),
    .product       (product),
    .product_valid (product_valid),
    .product_tag   (product_tag),
    .acc_a         (acc_a),
    .acc_b         (acc_b),
    .acc_valid     (acc_valid),
    .acc_tag       (acc_tag)
  );

  // SOLVER
  logic         solver_start;
  logic         solver_done;
  logic         solver_fallback;
  logic         solver_tap_write;
  logic [3:0]   solver_tap_index;
  logic [31:0]  solver_tap_value;

  ldl_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (solver_start),
    .offset0        (burst_offset0),
    .offset1        (burst_offset1),
    .dec0           (dec0),
    .dec1           (dec1),
    .done           (solver_done),
    .fallback       (solver_fallback),
    .tap_write      (solver_tap_write),
    .tap_index      (solver_tap_index),
    .tap_value      (solver_tap_value),
    .sample_request (solver_sample_request),
    .sample_index   (solver_sample_index),
    .sample_data    (sample_rd_data),
    .issue_valid    (solver_valid),
    .issue_a        (solver_a),
    .issue_b        (solver_b),
    .issue_group    (solver_group),
    .issue_first    (solver_first),
    .issue_init_a   (solver_init_a),
    .issue_init_b   (solver_init_b),
    .issue_shift    (solver_shift),
    .issue_negate   (solver_negate),
    .issue_tag      (solver_tag),
    .product        (product),
    .product_valid  (product_valid && product_tag[11]),
    .product_tag    (product_tag[10:0]),
    .acc_a          (acc_a),
    .acc_b          (acc_b),
    .acc_valid      (acc_valid && acc_tag[11]),
    .acc_tag        (acc_tag[10:0])
  );

  // RESULTS FROM THE ARRAY
  logic              own_result;
  logic [2:0]        result_kind;
  logic signed [47:0] lag_value;
  logic [5:0]        energy_top;
  logic signed [6:0] sigma_new;
  logic [44:0]       square_sum;

  always_comb begin
    own_result = acc_valid && !acc_tag[11];
    result_kind = acc_tag[10:8];
    lag_value = acc_a;
    energy_top = top_bit(acc_a);
    sigma_new = 7'(energy_top) - 7'sd11;
    square_sum = 45'(acc_a) + 45'(acc_b);
  end

  // SEQUENCE
  logic [44:0] noise_sum;
  logic        final_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      cmd_done <= 1'b0;
      mf_valid <= 1'b0;
      mf_z <= '0;
      solver_start <= 1'b0;
      count <= '0;
      final_seen <= 1'b0;
      auto_done <= 1'b0;
      error_count <= '0;
      for (int u = 0; u < 2; u++) begin
        sigma_q[u] <= '0;
        shift_q[u] <= '0;
      end
      noise_exp_q <= '0;
      strong_q <= 1'b0;
      fallback_q <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      mf_valid <= 1'b0;
      solver_start <= 1'b0;

      case (state)
        S_IDLE: begin
          count <= '0;
          final_seen <= 1'b0;
          if (cmd_valid) begin
            op <= cmd_op;
            user <= cmd_user;
            source <= cmd_source;
            filter_phase <= 1'b0;
            filter_output <= '0;
            case (cmd_op)
              2'd0: state <= S_ESTIMATE;
              2'd1: state <= S_FILTER;
              2'd2: begin
                state <= S_SOLVE;
                solver_start <= 1'b1;
              end
              default: cmd_done <= 1'b1;
            endcase
          end
        end

        S_ESTIMATE: begin
          if (count != 8'hff) begin
            count <= count + 8'd1;
          end
          if (final_seen) begin
            state <= S_AUTO;
            final_seen <= 1'b0;
            auto_user <= 1'b0;
            auto_lag <= '0;
            auto_chunk <= 1'b0;
            auto_done <= 1'b0;
          end
        end

        S_AUTO: begin
          if (auto_issue) begin
            if (auto_two && !auto_chunk) begin
              auto_chunk <= 1'b1;
            end else begin
              auto_chunk <= 1'b0;
              auto_lag <= auto_lag + 3'd1;
              if (auto_lag == 3'd4) begin
                auto_lag <= '0;
                auto_user <= 1'b1;
                if (auto_user) begin
                  auto_done <= 1'b1;
                end
              end
            end
          end
          if (final_seen) begin
            final_seen <= 1'b0;
            if (op == 2'd0) begin
              state <= S_NOISE;
              noise_sample <= '0;
              noise_position <= '0;
              squares_issued <= '0;
              error_count <= '0;
            end else begin
              state <= S_FINISH;
            end
          end
        end

        S_NOISE: begin
          if (noise_sample < noise_samples) begin
            if (noise_position == 3'(NOISE_SLOT - 1)) begin
              noise_position <= '0;
              noise_sample <= noise_sample + 5'd1;
            end else begin
              noise_position <= noise_position + 3'd1;
            end
          end
          if (square_issue) begin
            squares_issued <= squares_issued + 5'd1;
          end
          if (final_seen) begin
            final_seen <= 1'b0;
            state <= S_FINISH;
            noise_exp_q <= noise_sum >= 45'(1) << 40 ? 6'd39 : top_bit(48'(noise_sum));
          end
        end

        S_FINISH: begin
          for (int u = 0; u < 2; u++) begin
            logic signed [8:0] value;
            value = 9'(noise_exp_q) - 9'(sigma_q[u]) - 9'sd5 - 9'(burst_gain);
            if (value < -9'sd15) begin
              shift_q[u] <= -6'sd15;
            end else if (value > 9'sd31) begin
              shift_q[u] <= 6'sd31;
            end else begin
              shift_q[u] <= 6'(value);
            end
          end
          state <= S_IDLE;
          cmd_done <= 1'b1;
        end

        S_FILTER: begin
          if (TERM_CHUNKS == 2) begin
            filter_phase <= !filter_phase;
          end
          if (filter_read) begin
            count <= count + 8'd1;
          end
          if (filter_issue && (TERM_CHUNKS == 1 || filter_chunk)) begin
            filter_output <= filter_output + 8'd1;
          end
          if (final_seen) begin
            final_seen <= 1'b0;
            state <= S_IDLE;
            cmd_done <= 1'b1;
          end
        end

        S_SOLVE: begin
          if (solver_done) begin
            fallback_q <= solver_fallback;
            state <= S_AUTO;
            auto_user <= 1'b0;
            auto_lag <= '0;
            auto_chunk <= 1'b0;
            auto_done <= 1'b0;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // results
      if (own_result) begin
        case (result_kind)
          K_ROW: begin
            if (acc_tag[4]) begin
              if (acc_tag[3:0] == 4'd9) begin
                final_seen <= 1'b1;
              end
            end
          end
          K_AUTO: begin
            if (acc_tag[4]) begin
              if (acc_tag[2:0] == 3'd0) begin
                sigma_q[acc_tag[3]] <= sigma_new;
                if (acc_tag[3] && op == 2'd0) begin
                  strong_q <= acc_a > energy0_q;
                end
              end
              if (acc_tag[5]) begin
                final_seen <= 1'b1;
              end
            end
          end
          K_SQUARE: begin
            if (acc_tag[0]) begin
              final_seen <= 1'b1;
            end
          end
          K_FILTER: begin
            if (acc_tag[0]) begin
              mf_valid <= 1'b1;
              mf_z <= sat16(scale(acc_a, sigma_q[user]));
              if (acc_tag[1]) begin
                final_seen <= 1'b1;
              end
            end
          end
          default: begin
          end
        endcase
      end

      // training errors wait in a two-entry queue for their squares
      if (own_result && result_kind == K_ERROR && acc_tag[0]) begin
        error_count <= error_count + (square_issue ? 2'd0 : 2'd1);
      end else if (square_issue) begin
        error_count <= error_count - 2'd1;
      end
    end
  end

  // BANK CLOCKS
  // Each bank below clocks only in the cycles that load it. The gates take the
  // ungated core clock and the estimator's enable as a term of their own, so
  // that their flops do not sit a gate deeper than the rest of the estimator.
  logic samples_clk;
  logic errors_clk;
  logic energy_clk;
  logic noise_clk;

  clock_gate u_cg_samples (
    .clk         (core_clk),
    .enable      (clock_en && (sample_arrive_q3 || coef_kind_q3 == C_ROW || noise_turn)),
    .test_enable (scan_en),
    .gclk        (samples_clk)
  );

  // Each user's training sequence is a register of its own, so that no
  // memory is written on two clocks.
  for (genvar u = 0; u < 2; u++) begin : g_training
    logic        training_clk;
    logic [25:0] sequence_q;

    clock_gate u_cg_training (
      .clk         (core_clk),
      .enable      (clock_en && coef_kind_q3 == C_TRAINING && coef_index_q3[0] == 1'(u)),
      .test_enable (scan_en),
      .gclk        (training_clk)
    );

    always_ff @(posedge training_clk) begin
      sequence_q <= coef_rd_data[25:0];
    end

    assign training[u] = sequence_q;
  end

  clock_gate u_cg_errors (
    .clk         (core_clk),
    .enable      (clock_en && rst_n && own_result && result_kind == K_ERROR && acc_tag[0]),
    .test_enable (scan_en),
    .gclk        (errors_clk)
  );

  clock_gate u_cg_energy (
    .clk         (core_clk),
    .enable      (clock_en && rst_n && own_result && result_kind == K_AUTO && acc_tag[4] && acc_tag[3:0] == 4'd0),
    .test_enable (scan_en),
    .gclk        (energy_clk)
  );

  clock_gate u_cg_noise (
    .clk         (core_clk),
    .enable      (clock_en && rst_n && ((state == S_AUTO && final_seen && op == 2'd0)
                                        || (own_result && result_kind == K_SQUARE))),
    .test_enable (scan_en),
    .gclk        (noise_clk)
  );

  // TAPS AND AUTOCORRELATIONS
  // They are written one at a time, so each is a register with a gate of its
  // own. These gates also open in a core reset, which clears the registers.
  logic [31:0] row_tap;
  logic [15:0] lag_scaled;

  assign row_tap = {sat16(scale(acc_a, 7'sd15)), sat16(scale(acc_b, 7'sd15))};
  assign lag_scaled = sat16(scale(lag_value, sigma_q[acc_tag[3]]));

  for (genvar r = 0; r < 10; r++) begin : g_tap_bank
    logic        solver_load;
    logic        row_load;
    logic        tap_clk;
    logic [31:0] value_q;

    assign solver_load = state == S_SOLVE && solver_tap_write && solver_tap_index == 4'(r);
    assign row_load = own_result && result_kind == K_ROW && acc_tag[4] && acc_tag[3:0] == 4'(r);

    clock_gate u_cg_tap (
      .clk         (core_clk),
      .enable      (clock_en && (!rst_n || solver_load || row_load)),
      .test_enable (scan_en),
      .gclk        (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (!rst_n) begin
        value_q <= '0;
      end else if (row_load) begin
        value_q <= row_tap;
      end else begin
        value_q <= solver_tap_value;
      end
    end

    assign tap_q[r] = value_q;
  end

  for (genvar u = 0; u < 2; u++) begin : g_lag_user
    for (genvar k = 0; k < 4; k++) begin : g_lag_bank
      logic        lag_load;
      logic        lag_clk;
      logic [15:0] value_q;

      assign lag_load = own_result && result_kind == K_AUTO && acc_tag[4] && acc_tag[3] == 1'(u)
                        && acc_tag[2:0] != 3'd0 && 2'(acc_tag[2:0] - 3'd1) == 2'(k);

      clock_gate u_cg_lag (
        .clk         (core_clk),
        .enable      (clock_en && (!rst_n || lag_load)),
        .test_enable (scan_en),
        .gclk        (lag_clk)
      );

      always_ff @(posedge lag_clk) begin
        if (!rst_n) begin
          value_q <= '0;
        end else begin
          value_q <= lag_scaled;
        end
      end

      assign ss_q[u][k] = value_q;
    end
  end

  // BUFFER WRITES
  always_ff @(posedge samples_clk) begin
    if (sample_arrive_q3) begin
      for (int i = 0; i < SAMPLES - 1; i++) begin
        sample_buffer[i] <= sample_buffer[i + 1];
      end
      sample_buffer[SAMPLES - 1] <= arriving_sample;
    end else if (coef_kind_q3 == C_ROW) begin
      for (int i = 0; i < SAMPLES; i++) begin
        sample_buffer[i] <= sample_buffer[(i + 2) % SAMPLES];
      end
    end else begin
      for (int i = 0; i < SAMPLES; i++) begin
        sample_buffer[i] <= sample_buffer[(i + 1) % SAMPLES];
      end
    end
  end

  // NOISE AND ENERGY
  always_ff @(posedge errors_clk) begin
    error_fifo[0] <= {acc_a[19:0], acc_b[19:0]};
    error_fifo[1] <= error_fifo[0];
  end

  always_ff @(posedge energy_clk) begin
    energy0_q <= acc_a;
  end

  always_ff @(posedge noise_clk) begin
    if (own_result && result_kind == K_SQUARE) begin
      noise_sum <= noise_sum + square_sum;
    end else begin
      noise_sum <= '0;
    end
  end

  // MATCHED FILTER ISSUE
  // An output is issued in the cycle after the sample that completes its
  // window arrives, and its second half in the next cycle below ten
  // multipliers, before the window shifts again.
  always_ff @(posedge clk) begin
    if (!rst_n || state != S_FILTER) begin
      arrived <= '0;
      issue_pending <= 1'b0;
    end else begin
      if (sample_arrive_q3) begin
        arrived <= arrived + 8'd1;
      end
      issue_pending <= sample_arrive_q3 && arrived >= 8'd4;
    end
  end

  assign filter_issue = state == S_FILTER && (issue_pending || (TERM_CHUNKS == 2 && issue_second));
  assign filter_chunk = TERM_CHUNKS == 2 && !issue_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_second <= 1'b0;
    end else begin
      issue_second <= issue_pending;
    end
  end

endmodule
