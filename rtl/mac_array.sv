// Signed 16x16 multiplier lanes with a two-group adder tree and accumulators.
module mac_array
  import camas_pkg::*;
#(
  parameter int LANES = MULTIPLIERS
) (
  input  logic                clk,
  input  logic                rst_n,

  // ISSUE
  input  logic                in_valid,
  input  logic [LANES*16-1:0] in_a,
  input  logic [LANES*16-1:0] in_b,
  input  logic [LANES-1:0]    in_group,
  input  logic                in_first,
  input  logic [47:0]         in_init_a,
  input  logic [47:0]         in_init_b,
  input  logic                in_shift_a,
  input  logic                in_shift_b,
  input  logic                in_negate,
  input  logic [11:0]         in_tag,

  // PRODUCTS
  output logic [LANES*32-1:0] product,
  output logic                product_valid,
  output logic [11:0]         product_tag,

  // ACCUMULATORS
  output logic [47:0]         acc_a,
  output logic [47:0]         acc_b,
  output logic                acc_valid,
  output logic [11:0]         acc_tag
);

  localparam int SUM_BITS = 36;

  // STAGE 1: PARTIAL PRODUCTS
  logic signed [23:0] low_q  [LANES];
  logic signed [23:0] high_q [LANES];
  logic [LANES-1:0]   group_q1;
  logic [LANES-1:0]   group_q2;
  logic               valid_q1;
  logic               first_q1;
  logic               shift_a_q1;
  logic               shift_b_q1;
  logic               negate_q1;
  logic [11:0]        tag_q1;
  logic [47:0]        init_a_q1;
  logic [47:0]        init_b_q1;

  // The low byte of b is taken unsigned and the high byte signed, so the two
  // halves add to the signed 16x16 product in the second stage.
  for (genvar l = 0; l < LANES; l++) begin : g_stage1
    logic signed [15:0] a_lane;
    logic signed [15:0] b_high;
    logic signed [8:0]  b_low;
    assign a_lane = in_a[l*16 +: 16];
    assign b_high = {{8{in_b[l*16+15]}}, in_b[l*16+8 +: 8]};
    assign b_low = {1'b0, in_b[l*16 +: 8]};

    always_ff @(posedge clk) begin
      low_q[l] <= 24'(a_lane * b_low);
      high_q[l] <= 24'(a_lane * b_high);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q1 <= 1'b0;
    end else begin
      valid_q1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_q1 <= in_group;
    first_q1 <= in_first;
    shift_a_q1 <= in_shift_a;
    shift_b_q1 <= in_shift_b;
    negate_q1 <= in_negate;
    tag_q1 <= in_tag;
    init_a_q1 <= in_init_a;
    init_b_q1 <= in_init_b;
  end

  // STAGE 2: PRODUCTS
  logic               valid_q2;
  logic               first_q2;
  logic               shift_a_q2;
  logic               shift_b_q2;
  logic               negate_q2;
  logic [11:0]        tag_q2;
  logic [47:0]        init_a_q2;
  logic [47:0]        init_b_q2;

  for (genvar l = 0; l < LANES; l++) begin : g_stage2
    always_ff @(posedge clk) begin
      product[l*32 +: 32] <= 32'((48'(high_q[l]) <<< 8) + 48'(low_q[l]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q2 <= 1'b0;
    end else begin
      valid_q2 <= valid_q1;
    end
  end

  always_ff @(posedge clk) begin
    group_q2 <= group_q1;
    first_q2 <= first_q1;
    shift_a_q2 <= shift_a_q1;
    shift_b_q2 <= shift_b_q1;
    negate_q2 <= negate_q1;
    tag_q2 <= tag_q1;
    init_a_q2 <= init_a_q1;
    init_b_q2 <= init_b_q1;
  end

  assign product_valid = valid_q2;
  assign product_tag = tag_q2;

  // STAGE 3: PARTIAL SUMS
  // Each partial sums four lanes of one group, so neither tree stage holds
  // more than four rows ahead of its carry chain.
  localparam int PARTIALS = (LANES + 3) / 4;

  logic signed [SUM_BITS-1:0] partial_a [PARTIALS];
  logic signed [SUM_BITS-1:0] partial_b [PARTIALS];
  logic signed [SUM_BITS-1:0] partial_a_q [PARTIALS];
  logic signed [SUM_BITS-1:0] partial_b_q [PARTIALS];
  logic                       valid_q3;
  logic                       first_q3;
  logic                       shift_a_q3;
  logic                       shift_b_q3;
  logic                       negate_q3;
  logic [11:0]                tag_q3;
  logic [47:0]                init_a_q3;
  logic [47:0]                init_b_q3;

  always_comb begin
    for (int p = 0; p < PARTIALS; p++) begin
      partial_a[p] = '0;
      partial_b[p] = '0;
      for (int l = 4 * p; l < 4 * p + 4; l++) begin
        if (l < LANES) begin
          if (group_q2[l]) begin
            partial_b[p] = partial_b[p] + SUM_BITS'($signed(product[l*32 +: 32]));
          end else begin
            partial_a[p] = partial_a[p] + SUM_BITS'($signed(product[l*32 +: 32]));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q3 <= 1'b0;
    end else begin
      valid_q3 <= valid_q2;
    end
  end

  always_ff @(posedge clk) begin
    partial_a_q <= partial_a;
    partial_b_q <= partial_b;
    first_q3 <= first_q2;
    shift_a_q3 <= shift_a_q2;
    shift_b_q3 <= shift_b_q2;
    negate_q3 <= negate_q2;
    tag_q3 <= tag_q2;
    init_a_q3 <= init_a_q2;
    init_b_q3 <= init_b_q2;
  end

  // STAGE 4: GROUP SUMS
  logic signed [SUM_BITS-1:0] tree_a;
  logic signed [SUM_BITS-1:0] tree_b;
  logic signed [SUM_BITS-1:0] sum_a_q;
  logic signed [SUM_BITS-1:0] sum_b_q;
  logic                       valid_q4;
  logic                       first_q4;
  logic                       shift_a_q4;
  logic                       shift_b_q4;
  logic                       negate_q4;
  logic [11:0]                tag_q4;
  logic [47:0]                init_a_q4;
  logic [47:0]                init_b_q4;

  always_comb begin
    tree_a = '0;
    tree_b = '0;
    for (int p = 0; p < PARTIALS; p++) begin
      tree_a = tree_a + partial_a_q[p];
      tree_b = tree_b + partial_b_q[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q4 <= 1'b0;
    end else begin
      valid_q4 <= valid_q3;
    end
  end

  always_ff @(posedge clk) begin
    sum_a_q <= tree_a;
    sum_b_q <= tree_b;
    first_q4 <= first_q3;
    shift_a_q4 <= shift_a_q3;
    shift_b_q4 <= shift_b_q3;
    negate_q4 <= negate_q3;
    tag_q4 <= tag_q3;
    init_a_q4 <= init_a_q3;
    init_b_q4 <= init_b_q3;
  end

  // STAGE 5: ACCUMULATORS
  logic signed [47:0] term_a;
  logic signed [47:0] term_b;
  logic signed [47:0] base_a;
  logic signed [47:0] base_b;

  always_comb begin
    term_a = shift_a_q4 ? (48'(sum_a_q) <<< 15) : 48'(sum_a_q);
    term_b = shift_b_q4 ? (48'(sum_b_q) <<< 15) : 48'(sum_b_q);
    base_a = first_q4 ? init_a_q4 : acc_a;
    base_b = first_q4 ? init_b_q4 : acc_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= valid_q4;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q4) begin
      acc_a <= negate_q4 ? base_a - term_a : base_a + term_a;
      acc_b <= negate_q4 ? base_b - term_b : base_b + term_b;
      acc_tag <= tag_q4;
    end
  end

endmodule
