// Normal equations and fixed-point LDL' solve of the re-estimation on the multiplier array.
module ldl_solver
  import camas_pkg::*;
#(
  parameter int LANES = MULTIPLIERS
) (
  input  logic                clk,
  input  logic                rst_n,

  // CONTROL
  input  logic                start,
  input  logic [1:0]          offset0,
  input  logic [1:0]          offset1,
  input  logic [147:0]        dec0,
  input  logic [147:0]        dec1,
  output logic                done,
  output logic                fallback,

  // TAPS (written during the back substitution)
  output logic                tap_write,
  output logic [3:0]          tap_index,
  output logic [31:0]         tap_value,

  // SAMPLES (data three cycles after the request)
  output logic                sample_request,
  output logic [7:0]          sample_index,
  input  logic [31:0]         sample_data,

  // ARRAY ISSUE
  output logic                issue_valid,
  output logic [LANES*16-1:0] issue_a,
  output logic [LANES*16-1:0] issue_b,
  output logic [LANES-1:0]    issue_group,
  output logic                issue_first,
  output logic [47:0]         issue_init_a,
  output logic [47:0]         issue_init_b,
  output logic                issue_shift,
  output logic                issue_negate,
  output logic [10:0]         issue_tag,

  // ARRAY RESULTS
  input  logic [LANES*32-1:0] product,
  input  logic                product_valid,
  input  logic [10:0]         product_tag,
  input  logic [47:0]         acc_a,
  input  logic [47:0]         acc_b,
  input  logic                acc_valid,
  input  logic [10:0]         acc_tag
);

  localparam int SIZE = 10;
  localparam int PAIRS = SIZE * (SIZE - 1) / 2;
  localparam int WIDE_CHUNKS = (SIZE - 1 > LANES) ? 2 : 1;   // dot products of nine terms
  localparam int ROW_CHUNKS = (SIZE - 1 >= LANES) ? 2 : 1;   // terms or rows up to index 9

  typedef enum logic [3:0] {
    S_IDLE,
    S_ACCUM,
    S_DRAIN,
    S_COLUMN,
    S_WAIT_PIVOT,
    S_SCALE,
    S_WAIT_SCALE,
    S_SCALE_U,
    S_BACK,
    S_WAIT_BACK,
    S_DONE,
    S_FAIL
  } state_t;

  // TAG KINDS
  localparam logic [2:0] K_PIVOT = 3'd0;
  localparam logic [2:0] K_W = 3'd1;
  localparam logic [2:0] K_Z = 3'd2;
  localparam logic [2:0] K_U = 3'd3;
  localparam logic [2:0] K_L = 3'd4;
  localparam logic [2:0] K_H = 3'd5;

  state_t state;

  // STORAGE
  // Matrices keep only the entries below the diagonal, entry (i, j) at
  // i * (i - 1) / 2 + j. An entry of W first counts the unequal symbol pairs
  // of A in its low byte, which is read for the last time when W_ij is
  // issued, before W_ij itself is written.
  logic signed [15:0] w_store [PAIRS];
  logic signed [15:0] l_store [PAIRS];
  logic signed [15:0] w_column [SIZE];        // W of the column being scaled
  logic signed [27:0] v_re [SIZE];            // c, then z, u and h
  logic signed [27:0] v_im [SIZE];
  logic [14:0]        recip [SIZE];
  logic [3:0]         expo [SIZE];

  logic [7:0]  rows;
  logic [7:0]  row_first;
  logic [7:0]  row_last;
  logic [7:0]  step;
  logic [3:0]  column;
  logic [3:0]  item;
  logic [1:0]  part;
  logic        chunk;
  logic [4:0]  outstanding;
  logic [3:0]  pending_w;
  logic        pending_l;
  logic        pending_re;
  logic        pending_im;
  logic        pivot_ok;
  logic        pivot_seen;

  function automatic int pair(input int i, input int j);
    return i * (i - 1) / 2 + j;
  endfunction

  function automatic logic signed [15:0] l_read(input logic [3:0] i, input logic [3:0] j);
    logic signed [15:0] value;
    value = '0;
    for (int ii = 1; ii < SIZE; ii++) begin
      for (int jj = 0; jj < ii; jj++) begin
        if (i == 4'(ii) && j == 4'(jj)) begin
          value = l_store[pair(ii, jj)];
        end
      end
    end
    return value;
  endfunction

  function automatic logic signed [15:0] w_read(input logic [3:0] i, input logic [3:0] j);
    logic signed [15:0] value;
    value = '0;
    for (int ii = 1; ii < SIZE; ii++) begin
      for (int jj = 0; jj < ii; jj++) begin
        if (i == 4'(ii) && j == 4'(jj)) begin
          value = w_store[pair(ii, jj)];
        end
      end
    end
    return value;
  endfunction

  function automatic logic [7:0] count_read(input logic [3:0] i, input logic [3:0] j);
    logic [7:0] value;
    value = '0;
    for (int ii = 1; ii < SIZE; ii++) begin
      for (int jj = 0; jj < ii; jj++) begin
        if (i == 4'(ii) && j == 4'(jj)) begin
          value = w_store[pair(ii, jj)][7:0];
        end
      end
    end
    return value;
  endfunction

  // ROW RANGE
  logic [1:0] offset_max;
  logic [1:0] offset_min;

  always_comb begin
    offset_max = (offset0 > offset1) ? offset0 : offset1;
    offset_min = (offset0 > offset1) ? offset1 : offset0;
  end

  // DECISION WINDOWS
  logic [4:0] window0;
  logic [4:0] window1;
  logic [4:0] window0_next;
  logic [4:0] window1_next;
  logic [7:0] symbol0;
  logic [7:0] symbol1;

  always_comb begin
    symbol0 = step - 8'(offset0);
    symbol1 = step - 8'(offset1);
    window0_next = {window0[3:0], dec0[symbol0]};
    window1_next = {window1[3:0], dec1[symbol1]};
  end

  // Row bits wait four cycles: three for the read and one for the data register.
  logic [9:0]  row_bits_q1;
  logic [9:0]  row_bits_q2;
  logic [9:0]  row_bits_q3;
  logic [9:0]  row_bits_q4;
  logic        row_valid_q1;
  logic        row_valid_q2;
  logic        row_valid_q3;
  logic        row_valid_q4;
  logic signed [16:0] sample_re_q;
  logic signed [16:0] sample_im_q;
  logic signed [16:0] negated_re_q;
  logic signed [16:0] negated_im_q;

  assign sample_request = state == S_ACCUM && step >= row_first;
  assign sample_index = step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q1 <= 1'b0;
      row_valid_q2 <= 1'b0;
      row_valid_q3 <= 1'b0;
      row_valid_q4 <= 1'b0;
    end else begin
      row_valid_q1 <= sample_request;
      row_valid_q2 <= row_valid_q1;
      row_valid_q3 <= row_valid_q2;
      row_valid_q4 <= row_valid_q3;
    end
  end

  always_ff @(posedge clk) begin
    row_bits_q1 <= {window1_next, window0_next};
    row_bits_q2 <= row_bits_q1;
    row_bits_q3 <= row_bits_q2;
    row_bits_q4 <= row_bits_q3;
    sample_re_q <= 17'(signed'(sample_data[31:16]));
    sample_im_q <= 17'(signed'(sample_data[15:0]));
    negated_re_q <= -17'(signed'(sample_data[31:16]));
    negated_im_q <= -17'(signed'(sample_data[15:0]));
  end

  // ISSUE CONTROL
  logic [3:0] row;
  logic       column_issue;
  logic       z_issue;
  logic       scale_issue;
  logic       u_issue;
  logic       back_issue;
  logic [2:0] kind;
  logic       take;
  logic       two_chunks;
  logic       back_ready;

  always_comb begin
    column_issue = state == S_COLUMN;
    scale_issue = state == S_SCALE;
    z_issue = state == S_WAIT_SCALE && item == 4'd0;
    u_issue = state == S_SCALE_U;
    back_ready = part[1] ? !pending_im : !pending_re;
    back_issue = state == S_BACK && back_ready;
    issue_valid = column_issue || z_issue || scale_issue || u_issue || back_issue;

    // column items: the pivot, then W of the rows below it
    kind = K_PIVOT;
    row = column + item;
    if (column_issue) begin
      kind = item == 4'd0 ? K_PIVOT : K_W;
    end else if (z_issue) begin
      kind = K_Z;
      row = column;
    end else if (scale_issue) begin
      kind = K_L;
      row = column;
    end else if (u_issue) begin
      kind = K_U;
      row = item;
    end else if (back_issue) begin
      kind = K_H;
      row = column;
    end

    two_chunks = 1'b0;
    if (column_issue || z_issue) begin
      two_chunks = WIDE_CHUNKS == 2 && column > 4'(LANES);
    end else if (scale_issue || back_issue) begin
      two_chunks = ROW_CHUNKS == 2;
    end

    // a result is taken after the last chunk of a value's last half
    take = !two_chunks || chunk;
    if (z_issue) begin
      take = take && part == 2'd3;
    end else if (u_issue) begin
      take = part[0];
    end else if (back_issue) begin
      take = take && part[0];
    end
  end

  assign issue_tag = {kind, row, part, chunk, take};

  // LANE OPERANDS
  function automatic logic [15:0] high_part(input logic signed [27:0] value);
    return 16'(value >>> 15);
  endfunction

  function automatic logic [15:0] low_part(input logic signed [27:0] value);
    return {1'b0, value[14:0]};
  endfunction

  function automatic logic [15:0] half(input logic signed [27:0] value, input logic low);
    return low ? low_part(value) : high_part(value);
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0]  term;
    logic [3:0]  index;
    logic [15:0] a;
    logic [15:0] b;
    logic        b_group;

    always_comb begin
      term = 5'(lane + (chunk ? LANES : 0));
      index = term[3:0];
      a = '0;
      b = '0;
      b_group = 1'b0;
      if (term < 5'(SIZE)) begin
        if (column_issue && term < 5'(column)) begin
          a = l_read(row, index);
          b = w_read(column, index);
        end else if (z_issue && term < 5'(column)) begin
          a = l_read(row, index);
          b = half(part[1] ? v_im[index] : v_re[index], part[0]);
        end else if (scale_issue && term > 5'(column)) begin
          a = w_column[index];
          b = {1'b0, recip[column]};
        end else if (back_issue && term > 5'(column)) begin
          a = l_read(index, column);
          b = half(part[1] ? v_im[index] : v_re[index], part[0]);
        end
      end
      if (u_issue && lane < 2) begin
        a = half(lane == 1 ? v_im[item] : v_re[item], part[0]);
        b = {1'b0, recip[item]};
      end
      if (z_issue || back_issue) begin
        b_group = part[1];
      end else if (u_issue) begin
        b_group = lane == 1;
      end
    end

    assign issue_a[lane*16 +: 16] = a;
    assign issue_b[lane*16 +: 16] = b;
    assign issue_group[lane] = b_group;
  end

  // INIT VALUES
  logic signed [9:0] pair_value;

  always_comb begin
    pair_value = 10'(rows) - {1'b0, count_read(row, column), 1'b0};
    issue_first = !chunk && part == 2'd0;
    issue_negate = !u_issue;
    issue_shift = !part[0] && (z_issue || back_issue || u_issue);
    issue_init_a = '0;
    issue_init_b = '0;
    if (column_issue && kind == K_PIVOT) begin
      issue_init_a = 48'(rows) << 19;
    end else if (column_issue) begin
      issue_init_a = 48'(pair_value) <<< 19;
    end else if (z_issue) begin
      issue_init_a = 48'(v_re[column]) <<< 16;
      issue_init_b = 48'(v_im[column]) <<< 16;
    end else if (back_issue) begin
      issue_init_a = 48'(v_re[column]) <<< 12;
      issue_init_b = 48'(v_im[column]) <<< 12;
    end
  end

  // RESULT ROUNDING
  function automatic logic signed [47:0] round_shift(input logic signed [47:0] value,
                                                    input logic [4:0] shift);
    logic signed [47:0] biased;
    biased = value + (48'sd1 <<< (shift - 5'd1));
    return biased >>> shift;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      return 16'sh7fff;
    end else if (value < -48'sd32768) begin
      return 16'sh8000;
    end
    return 16'(value);
  endfunction

  function automatic logic signed [27:0] sat28(input logic signed [47:0] value);
    if (value > 48'sd134217727) begin
      return 28'sh7ffffff;
    end else if (value < -48'sd134217728) begin
      return 28'sh8000000;
    end
    return 28'(value);
  endfunction

  logic [2:0]          acc_kind;
  logic [3:0]          acc_row;
  logic                acc_part;
  logic                acc_take;
  logic [4:0]          result_shift;
  logic signed [47:0]  rounded_a;
  logic signed [47:0]  rounded_b;
  logic signed [15:0]  short_a;
  logic signed [27:0]  wide_a;
  logic signed [27:0]  wide_b;
  logic signed [15:0]  pivot;
  logic [15:0]         threshold;
  logic                pivot_small;
  logic                product_take;

  // One rounding path per group serves every result kind.
  always_comb begin
    acc_kind = acc_tag[10:8];
    acc_row = acc_tag[7:4];
    acc_part = acc_tag[3];
    acc_take = acc_tag[0];
    result_shift = acc_kind == K_U ? 5'(expo[acc_row]) + 5'd8 : 5'd12;
    rounded_a = round_shift(acc_a, result_shift);
    rounded_b = round_shift(acc_b, result_shift);
    short_a = sat16(rounded_a);
    wide_a = sat28(rounded_a);
    wide_b = sat28(rounded_b);
    threshold = 16'(rows) << 2;
    pivot = sat16(round_shift(acc_a, 5'd12));
    pivot_small = pivot < $signed(threshold);
    product_take = product_valid && product_tag[10:8] == K_L;
  end

  // SCALE ROUNDING
  logic signed [15:0] lane_l [LANES];
  logic [4:0]         scale_shift;

  always_comb begin
    scale_shift = 5'(expo[column]) + 5'd3;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_l[lane] = sat16(round_shift(48'($signed(product[lane*32 +: 32])), scale_shift));
    end
  end

  // TAP OUTPUT
  // The real half of a tap is ready before its imaginary half, so the tap
  // is written with the imaginary result.
  logic signed [27:0] last_re;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_write <= 1'b0;
    end else begin
      tap_write <= acc_valid && acc_take && acc_kind == K_H && acc_part;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid && acc_take && acc_kind == K_H && !acc_part) begin
      last_re <= wide_a;
    end
    tap_index <= acc_row;
    tap_value <= {sat16(round_shift(48'(last_re), 5'd4)), sat16(round_shift(48'(wide_b), 5'd4))};
  end

  // RECIPROCAL
  logic        recip_start;
  logic        recip_done;
  logic [14:0] recip_mantissa;
  logic [3:0]  recip_exponent;

  assign recip_start = acc_valid && acc_kind == K_PIVOT && acc_take && !pivot_small;

  reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (recip_start),
    .pivot    (pivot),
    .done     (recip_done),
    .mantissa (recip_mantissa),
    .exponent (recip_exponent)
  );

  // OUTSTANDING RESULTS
  logic result_counted;
  logic w_issued;
  logic w_result;

  always_comb begin
    result_counted = (acc_valid && acc_kind != K_L) || product_take;
    w_issued = column_issue && (!two_chunks || chunk);
    w_result = acc_valid && acc_take && (acc_kind == K_PIVOT || acc_kind == K_W);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == S_IDLE) begin
      outstanding <= '0;
      pending_w <= '0;
      pending_l <= 1'b0;
      pending_re <= 1'b0;
      pending_im <= 1'b0;
    end else begin
      outstanding <= outstanding + 5'(issue_valid) - 5'(result_counted);
      pending_w <= pending_w + 4'(w_issued) - 4'(w_result);
      if (scale_issue && take) begin
        pending_l <= 1'b1;
      end else if (product_take && product_tag[0]) begin
        pending_l <= 1'b0;
      end
      if (back_issue && take && !part[1]) begin
        pending_re <= 1'b1;
      end else if (acc_valid && acc_take && acc_kind == K_H && !acc_part) begin
        pending_re <= 1'b0;
      end
      if (back_issue && take && part[1]) begin
        pending_im <= 1'b1;
      end else if (acc_valid && acc_take && acc_kind == K_H && acc_part) begin
        pending_im <= 1'b0;
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      done <= 1'b0;
      fallback <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_ACCUM;
            step <= 8'(offset_max);
            row_first <= 8'd4 + 8'(offset_max);
            row_last <= 8'd147 + 8'(offset_min);
            rows <= 8'd144 - 8'(offset_max) + 8'(offset_min);
          end
        end

        S_ACCUM: begin
          step <= step + 8'd1;
          window0 <= window0_next;
          window1 <= window1_next;
          if (step == row_last) begin
            state <= S_DRAIN;
            item <= '0;
          end
        end

        S_DRAIN: begin
          item <= item + 4'd1;
          if (item == 4'd4) begin
            state <= S_COLUMN;
            column <= '0;
            item <= '0;
            part <= '0;
            chunk <= 1'b0;
            pivot_seen <= 1'b0;
          end
        end

        // the pivot and the W below it
        S_COLUMN: begin
          if (two_chunks && !chunk) begin
            chunk <= 1'b1;
          end else begin
            chunk <= 1'b0;
            item <= item + 4'd1;
            if (item == 4'd9 - column) begin
              state <= S_WAIT_PIVOT;
              item <= '0;
            end
          end
        end

        S_WAIT_PIVOT: begin
          if (pivot_seen && !pivot_ok) begin
            state <= S_FAIL;
          end else if (pivot_seen && pending_w == 4'd0) begin
            pivot_seen <= 1'b0;
            if (column == 4'd9) begin
              state <= S_WAIT_SCALE;
            end else begin
              state <= S_SCALE;
            end
          end
        end

        S_SCALE: begin
          if (two_chunks && !chunk) begin
            chunk <= 1'b1;
          end else begin
            chunk <= 1'b0;
            state <= S_WAIT_SCALE;
          end
        end

        // the four halves of z go out while the scaled column returns
        S_WAIT_SCALE: begin
          if (z_issue) begin
            if (two_chunks && !chunk) begin
              chunk <= 1'b1;
            end else begin
              chunk <= 1'b0;
              part <= part + 2'd1;
              if (part == 2'd3) begin
                item <= 4'd1;
              end
            end
          end else if (!pending_l) begin
            if (column != 4'd9) begin
              state <= S_COLUMN;
              column <= column + 4'd1;
              item <= '0;
            end else if (outstanding == 5'd0) begin
              state <= S_SCALE_U;
              item <= '0;
            end
          end
        end

        S_SCALE_U: begin
          part <= {1'b0, !part[0]};
          if (part[0]) begin
            item <= item + 4'd1;
            if (item == 4'd9) begin
              state <= S_WAIT_BACK;
              column <= 4'd9;
              part <= '0;
            end
          end
        end

        S_WAIT_BACK: begin
          if (outstanding == 5'd0) begin
            state <= S_BACK;
          end
        end

        // real halves, then imaginary halves, each as soon as its chain allows
        S_BACK: begin
          if (back_issue) begin
            if (two_chunks && !chunk) begin
              chunk <= 1'b1;
            end else begin
              chunk <= 1'b0;
              part <= part + 2'd1;
              if (part == 2'd3) begin
                column <= column - 4'd1;
                if (column == 4'd0) begin
                  state <= S_DONE;
                end
              end
            end
          end
        end

        S_DONE: begin
          if (outstanding == 5'd0) begin
            state <= S_IDLE;
            done <= 1'b1;
            fallback <= 1'b0;
          end
        end

        S_FAIL: begin
          if (outstanding == 5'd0) begin
            state <= S_IDLE;
            done <= 1'b1;
            fallback <= 1'b1;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      if (acc_valid && acc_kind == K_PIVOT && acc_take) begin
        pivot_ok <= !pivot_small;
        if (pivot_small) begin
          pivot_seen <= 1'b1;
        end
      end
      if (recip_done) begin
        pivot_seen <= 1'b1;
      end
    end
  end

  // STORAGE WRITES
  always_ff @(posedge clk) begin
    if (state == S_IDLE && start) begin
      for (int i = 0; i < SIZE; i++) begin
        v_re[i] <= '0;
        v_im[i] <= '0;
      end
      for (int p = 0; p < PAIRS; p++) begin
        w_store[p] <= '0;
      end
    end

    // accumulation of one row
    if (row_valid_q4) begin
      for (int i = 0; i < SIZE; i++) begin
        // the sums stay inside 24 bits (144 rows of 16-bit samples)
        v_re[i] <= 28'(24'(v_re[i]) + 24'(row_bits_q4[i] ? negated_re_q : sample_re_q));
        v_im[i] <= 28'(24'(v_im[i]) + 24'(row_bits_q4[i] ? negated_im_q : sample_im_q));
        for (int j = 0; j < i; j++) begin
          w_store[pair(i, j)][7:0] <= w_store[pair(i, j)][7:0] + 8'(row_bits_q4[i] ^ row_bits_q4[j]);
        end
      end
    end

    if (acc_valid && acc_take) begin
      case (acc_kind)
        K_W: begin
          for (int i = 1; i < SIZE; i++) begin
            for (int j = 0; j < i; j++) begin
              if (acc_row == 4'(i) && column == 4'(j)) begin
                w_store[pair(i, j)] <= short_a;
              end
            end
          end
          w_column[acc_row] <= short_a;
        end
        K_Z, K_U: begin
          v_re[acc_row] <= wide_a;
          v_im[acc_row] <= wide_b;
        end
        K_H: begin
          if (acc_part) begin
            v_im[acc_row] <= wide_b;
          end else begin
            v_re[acc_row] <= wide_a;
          end
        end
        default: begin
        end
      endcase
    end

    if (recip_done) begin
      recip[column] <= recip_mantissa;
      expo[column] <= recip_exponent;
    end

    if (product_take) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 1; i < SIZE; i++) begin
          for (int j = 0; j < i; j++) begin
            if (i == lane + (product_tag[1] ? LANES : 0) && column == 4'(j)) begin
              l_store[pair(i, j)] <= lane_l[lane];
            end
          end
        end
      end
    end
  end

endmodule
