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
  output logic [319:0]        taps,

  // SAMPLES (data two cycles after the request)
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
  output logic                issue_shift_a,
  output logic                issue_shift_b,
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
  logic signed [15:0] w_store [SIZE][SIZE];   // unequal-pair counts, then W
  logic signed [15:0] l_store [SIZE][SIZE];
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
  logic        pivot_ok;
  logic        pivot_seen;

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

  // Row bits and sample requests are delayed two cycles to meet the data.
  logic [9:0] row_bits_q1;
  logic [9:0] row_bits_q2;
  logic       row_valid_q1;
  logic       row_valid_q2;

  assign sample_request = state == S_ACCUM && step >= row_first;
  assign sample_index = step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q1 <= 1'b0;
      row_valid_q2 <= 1'b0;
    end else begin
      row_valid_q1 <= sample_request;
      row_valid_q2 <= row_valid_q1;
    end
  end

  always_ff @(posedge clk) begin
    row_bits_q1 <= {window1_next, window0_next};
    row_bits_q2 <= row_bits_q1;
  end

  // ISSUE CONTROL
  logic [3:0] row;
  logic       column_issue;
  logic       scale_issue;
  logic       u_issue;
  logic       back_issue;
  logic [2:0] kind;
  logic       take;
  logic       last_item;
  logic       two_chunks;

  always_comb begin
    column_issue = state == S_COLUMN;
    scale_issue = state == S_SCALE;
    u_issue = state == S_SCALE_U;
    back_issue = state == S_BACK;
    issue_valid = column_issue || scale_issue || u_issue || back_issue;

    // column items: pivot, W rows below it, then the four halves of z
    row = column;
    kind = K_PIVOT;
    if (column_issue) begin
      if (item == 4'd0) begin
        kind = K_PIVOT;
        row = column;
      end else if (item <= 4'd9 - column) begin
        kind = K_W;
        row = column + item;
      end else begin
        kind = K_Z;
        row = column;
      end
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

    last_item = item == 4'd10 - column;
    two_chunks = 1'b0;
    if (column_issue) begin
      two_chunks = WIDE_CHUNKS == 2 && column > 4'(LANES);
    end else if (scale_issue || back_issue) begin
      two_chunks = ROW_CHUNKS == 2;
    end
    take = 1'b1;
    if (column_issue || back_issue) begin
      take = (kind != K_Z && !back_issue) || part == 2'd3;
    end
    take = take && (!two_chunks || chunk);
  end

  assign issue_tag = {kind, row, part, chunk, take};

  // LANE OPERANDS
  function automatic logic [15:0] high_part(input logic signed [27:0] value);
    return 16'(value >>> 15);
  endfunction

  function automatic logic [15:0] low_part(input logic signed [27:0] value);
    return {1'b0, value[14:0]};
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
          if (kind == K_Z) begin
            a = l_store[column][index];
            case (part)
              2'd0: b = high_part(v_re[index]);
              2'd1: b = low_part(v_re[index]);
              2'd2: b = high_part(v_im[index]);
              default: b = low_part(v_im[index]);
            endcase
          end else begin
            a = l_store[row][index];
            b = w_store[column][index];
          end
        end else if (scale_issue && term > 5'(column)) begin
          a = w_store[index][column];
          b = {1'b0, recip[column]};
        end else if (back_issue && term > 5'(column)) begin
          a = l_store[index][column];
          case (part)
            2'd0: b = high_part(v_re[index]);
            2'd1: b = low_part(v_re[index]);
            2'd2: b = high_part(v_im[index]);
            default: b = low_part(v_im[index]);
          endcase
        end
      end
      if (u_issue && lane < 2) begin
        if (part[0]) begin
          a = lane == 0 ? high_part(v_im[item]) : low_part(v_im[item]);
        end else begin
          a = lane == 0 ? high_part(v_re[item]) : low_part(v_re[item]);
        end
        b = {1'b0, recip[item]};
        b_group = lane == 1;
      end
      if ((column_issue && kind == K_Z) || back_issue) begin
        b_group = part[1];
      end
    end

    assign issue_a[lane*16 +: 16] = a;
    assign issue_b[lane*16 +: 16] = b;
    assign issue_group[lane] = b_group;
  end

  // INIT VALUES
  logic signed [9:0] pair_value;

  always_comb begin
    pair_value = 10'(rows) - 10'(w_store[row][column] <<< 1);
    issue_first = u_issue || (!chunk && part == 2'd0);
    issue_negate = !u_issue;
    issue_shift_a = (column_issue && kind == K_Z || back_issue) && part == 2'd0;
    issue_shift_b = (column_issue && kind == K_Z || back_issue) && part == 2'd2;
    issue_shift_a = issue_shift_a || u_issue;
    issue_init_a = '0;
    issue_init_b = '0;
    if (column_issue && kind == K_PIVOT) begin
      issue_init_a = 48'(rows) << 19;
    end else if (column_issue && kind == K_W) begin
      issue_init_a = 48'(pair_value) <<< 19;
    end else if (column_issue) begin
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
  logic [1:0]          acc_part;
  logic                acc_take;
  logic signed [15:0]  pivot;
  logic [15:0]         threshold;
  logic                pivot_small;
  logic signed [47:0]  u_total;
  logic                product_take;

  always_comb begin
    acc_kind = acc_tag[10:8];
    acc_row = acc_tag[7:4];
    acc_part = acc_tag[3:2];
    acc_take = acc_tag[0];
    pivot = sat16(round_shift(acc_a, 5'd12));
    threshold = 16'(rows) << 2;
    pivot_small = pivot < $signed(threshold);
    u_total = acc_a + acc_b;
    product_take = product_valid && product_tag[10:8] == K_L;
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
  logic issue_counted;
  logic result_counted;

  assign issue_counted = issue_valid;
  assign result_counted = (acc_valid && acc_kind != K_L) || product_take;

  always_ff @(posedge clk) begin
    if (!rst_n || state == S_IDLE) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(issue_counted) - 5'(result_counted);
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
          if (item == 4'd3) begin
            state <= S_COLUMN;
            column <= '0;
            item <= '0;
            part <= '0;
            chunk <= 1'b0;
            pivot_seen <= 1'b0;
          end
        end

        S_COLUMN: begin
          if (two_chunks && !chunk) begin
            chunk <= 1'b1;
          end else begin
            chunk <= 1'b0;
            if (item > 4'd9 - column) begin
              part <= part + 2'd1;
            end
            if (last_item && part == 2'd3) begin
              state <= S_WAIT_PIVOT;
              part <= '0;
            end else if (item <= 4'd9 - column) begin
              item <= item + 4'd1;
            end
          end
        end

        S_WAIT_PIVOT: begin
          if (pivot_seen && !pivot_ok) begin
            state <= S_FAIL;
          end else if (pivot_seen && outstanding == 5'd0) begin
            pivot_seen <= 1'b0;
            chunk <= 1'b0;
            item <= '0;
            if (column == 4'd9) begin
              state <= S_SCALE_U;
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

        S_WAIT_SCALE: begin
          if (outstanding == 5'd0) begin
            state <= S_COLUMN;
            column <= column + 4'd1;
          end
        end

        S_SCALE_U: begin
          part <= {1'b0, !part[0]};
          if (part[0]) begin
            item <= item + 4'd1;
            if (item == 4'd9) begin
              state <= S_WAIT_BACK;
              column <= 4'd10;
              part <= '0;
            end
          end
        end

        S_BACK: begin
          if (two_chunks && !chunk) begin
            chunk <= 1'b1;
          end else begin
            chunk <= 1'b0;
            part <= part + 2'd1;
            if (part == 2'd3) begin
              state <= S_WAIT_BACK;
            end
          end
        end

        S_WAIT_BACK: begin
          if (outstanding == 5'd0) begin
            if (column == 4'd0) begin
              state <= S_DONE;
            end else begin
              state <= S_BACK;
              column <= column - 4'd1;
            end
          end
        end

        S_DONE: begin
          state <= S_IDLE;
          done <= 1'b1;
          fallback <= 1'b0;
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
        for (int j = 0; j < SIZE; j++) begin
          w_store[i][j] <= '0;
        end
      end
    end

    // accumulation of one row
    if (row_valid_q2) begin
      for (int i = 0; i < SIZE; i++) begin
        if (row_bits_q2[i]) begin
          v_re[i] <= v_re[i] - 28'(signed'(sample_data[31:16]));
          v_im[i] <= v_im[i] - 28'(signed'(sample_data[15:0]));
        end else begin
          v_re[i] <= v_re[i] + 28'(signed'(sample_data[31:16]));
          v_im[i] <= v_im[i] + 28'(signed'(sample_data[15:0]));
        end
        for (int j = 0; j < i; j++) begin
          w_store[i][j] <= w_store[i][j] + 16'(row_bits_q2[i] ^ row_bits_q2[j]);
        end
      end
    end

    if (acc_valid && acc_take) begin
      case (acc_kind)
        K_W: begin
          w_store[acc_row][column] <= sat16(round_shift(acc_a, 5'd12));
        end
        K_Z: begin
          v_re[column] <= sat28(round_shift(acc_a, 5'd12));
          v_im[column] <= sat28(round_shift(acc_b, 5'd12));
        end
        K_U: begin
          if (acc_part[0]) begin
            v_im[acc_row] <= sat28(round_shift(u_total, 5'(expo[acc_row]) + 5'd8));
          end else begin
            v_re[acc_row] <= sat28(round_shift(u_total, 5'(expo[acc_row]) + 5'd8));
          end
        end
        K_H: begin
          v_re[acc_row] <= sat28(round_shift(acc_a, 5'd12));
          v_im[acc_row] <= sat28(round_shift(acc_b, 5'd12));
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
        for (int i = 0; i < SIZE; i++) begin
          if (i == lane + (product_tag[1] ? LANES : 0) && 4'(i) > column) begin
            l_store[i][column] <= sat16(round_shift(48'($signed(product[lane*32 +: 32])),
                                                    5'(expo[column]) + 5'd3));
          end
        end
      end
    end
  end

  // TAPS
  for (genvar r = 0; r < SIZE; r++) begin : g_taps
    assign taps[r*32+16 +: 16] = sat16(round_shift(48'(v_re[r]), 5'd4));
    assign taps[r*32 +: 16] = sat16(round_shift(48'(v_im[r]), 5'd4));
  end

endmodule
