// Sixteen-state trellis equalizer in matched-filter form, one symbol a cycle.
module trellis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // DETECTION COMMAND
  input  logic        det_start,
  input  logic        det_user,
  input  logic        det_emit,
  input  logic [63:0] det_ss,
  input  logic [5:0]  det_shift,
  output logic        det_done,

  // MATCHED FILTER
  input  logic        mf_valid,
  input  logic [15:0] mf_z,

  // DECISIONS
  output logic        tb_valid,
  output logic [7:0]  tb_index,
  output logic        tb_bit,

  // SOFT VALUES
  output logic        soft_valid,
  output logic        soft_user,
  output logic [6:0]  soft_index,
  output logic [7:0]  soft_value
);

  localparam int STATES = 16;
  localparam int LAST_SYMBOL = 147;
  localparam logic [23:0] START_PENALTY = 24'hF00000;

  // DETECTION SETTINGS
  logic        emit;
  logic [15:0] ss [1:4];
  logic [5:0]  shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_user <= 1'b0;
      emit <= 1'b0;
    end else if (det_start) begin
      soft_user <= det_user;
      emit <= det_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (det_start) begin
      ss[1] <= det_ss[15:0];
      ss[2] <= det_ss[31:16];
      ss[3] <= det_ss[47:32];
      ss[4] <= det_ss[63:48];
      shift <= det_shift;
    end
  end

  // INPUT STAGE
  logic        accepting;
  logic [7:0]  input_count;
  logic        input_valid;
  logic [7:0]  input_index;
  logic [15:0] input_z;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      input_count <= 8'd0;
      input_valid <= 1'b0;
    end else if (det_start) begin
      accepting <= 1'b1;
      input_count <= 8'd0;
      input_valid <= 1'b0;
    end else begin
      input_valid <= accepting & mf_valid;
      if (accepting & mf_valid) begin
        input_count <= input_count + 8'd1;
        accepting <= input_count != LAST_SYMBOL[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepting & mf_valid) begin
      input_index <= input_count;
      input_z <= mf_z;
    end
  end

  // BRANCH METRICS
  // Bracket p is zs_n less the interference of the four symbols of predecessor p,
  // built from two pair sums.
  logic [17:0] pair_recent [4];            // ss1 a_n-1 + ss2 a_n-2
  logic [17:0] pair_older [4];             // ss3 a_n-3 + ss4 a_n-4
  logic        branch_valid;
  logic [7:0]  branch_index;
  logic [15:0] branch_z;
  logic [19:0] bracket [STATES];
  logic [23:0] delta_positive;
  logic [23:0] delta_negative;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_recent[p] = (p[0] ? -{{2{ss[1][15]}}, ss[1]} : {{2{ss[1][15]}}, ss[1]})
                     + (p[1] ? -{{2{ss[2][15]}}, ss[2]} : {{2{ss[2][15]}}, ss[2]});
      pair_older[p] = (p[0] ? -{{2{ss[3][15]}}, ss[3]} : {{2{ss[3][15]}}, ss[3]})
                    + (p[1] ? -{{2{ss[4][15]}}, ss[4]} : {{2{ss[4][15]}}, ss[4]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= input_valid & (input_index >= 8'd3) & ~det_start;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      branch_index <= input_index;
      branch_z <= input_z;
      for (int p = 0; p < STATES; p++) begin
        bracket[p] <= {{4{input_z[15]}}, input_z}
                    - {{2{pair_recent[p % 4][17]}}, pair_recent[p % 4]}
                    - {{2{pair_older[p / 4][17]}}, pair_older[p / 4]};
      end
      delta_positive <= {{7{ss[4][15]}}, ss[4], 1'b0};
      delta_negative <= -{{7{ss[4][15]}}, ss[4], 1'b0};
    end
  end

  // ADD-COMPARE-SELECT
  logic [23:0] path_metric [STATES];
  logic [23:0] next_metric [STATES];
  logic [15:0] next_decision;
  logic        acs_valid;
  logic [7:0]  acs_index;
  logic [15:0] acs_z;
  logic [15:0] acs_decision;

  for (genvar s = 0; s < STATES; s++) begin : g_acs
    acs_unit #(
      .NEGATIVE (s % 2 == 1)
    ) u_acs (
      .metric0  (path_metric[s / 2]),
      .metric1  (path_metric[s / 2 + 8]),
      .bracket0 (bracket[s / 2]),
      .bracket1 (bracket[s / 2 + 8]),
      .delta    ((s % 2 == 1) ? delta_negative : delta_positive),
      .metric   (next_metric[s]),
      .decision (next_decision[s])
    );
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STATES; s++) begin
      if (det_start) begin
        path_metric[s] <= (s % 8 == 0) ? 24'd0 : START_PENALTY;
      end else if (branch_valid) begin
        path_metric[s] <= next_metric[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acs_valid <= 1'b0;
    end else begin
      acs_valid <= branch_valid & ~det_start;
    end
  end

  always_ff @(posedge clk) begin
    if (branch_valid) begin
      acs_index <= branch_index;
      acs_z <= branch_z;
      acs_decision <= next_decision;
    end
  end

  // END STATE
  logic        trace_start;
  logic [23:0] end_difference;
  logic        end_state_high;

  assign trace_start = acs_valid & (acs_index == LAST_SYMBOL[7:0]);
  assign end_difference = path_metric[8] - path_metric[0];
  assign end_state_high = ~end_difference[23] & (end_difference != 24'd0);

  // SURVIVOR STORE
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_word;

  survivor_store u_survivor_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .wr_en      (acs_valid),
    .wr_addr    (acs_index),
    .wr_data    ({acs_z, acs_decision}),
    .rd_en      (read_enable),
    .rd_addr    (read_address),
    .rd_data    (read_word)
  );

  // TRACEBACK
  logic        step_valid;
  logic [7:0]  step_index;
  logic [15:0] step_z;
  logic [3:0]  before_present;
  logic [3:0]  before_bit;
  logic [3:0]  after_present;
  logic [3:0]  after_bit;

  traceback u_traceback (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort          (det_start),
    .start          (trace_start),
    .start_high     (end_state_high),
    .rd_en          (read_enable),
    .rd_addr        (read_address),
    .rd_data        (read_word),
    .tb_valid       (tb_valid),
    .tb_index       (tb_index),
    .tb_bit         (tb_bit),
    .step_valid     (step_valid),
    .step_index     (step_index),
    .step_z         (step_z),
    .before_present (before_present),
    .before_bit     (before_bit),
    .after_present  (after_present),
    .after_bit      (after_bit),
    .done           (det_done)
  );

  // SOFT VALUES
  soft_values u_soft_values (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort          (det_start),
    .emit           (emit),
    .ss1            (ss[1]),
    .ss2            (ss[2]),
    .ss3            (ss[3]),
    .ss4            (ss[4]),
    .shift          (shift),
    .step_valid     (step_valid),
    .step_index     (step_index),
    .step_z         (step_z),
    .before_present (before_present),
    .before_bit     (before_bit),
    .after_present  (after_present),
    .after_bit      (after_bit),
    .soft_valid     (soft_valid),
    .soft_index     (soft_index),
    .soft_value     (soft_value)
  );

endmodule
