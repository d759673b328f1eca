// Survivor traceback, one word a cycle from symbol 147 down to symbol 3.
module traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        start,
  input  logic        start_high,          // start from state 8, else state 0

  // SURVIVOR READ
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,

  // DECISIONS
  output logic        tb_valid,
  output logic [7:0]  tb_index,
  output logic        tb_bit,

  // SYMBOL STEP FOR SOFT VALUES
  output logic        step_valid,
  output logic [7:0]  step_index,
  output logic [15:0] step_z,
  output logic [3:0]  before_present,      // symbol n-k in bit k-1
  output logic [3:0]  before_bit,
  output logic [3:0]  after_present,       // symbol n+k in bit k-1
  output logic [3:0]  after_bit,

  output logic        done
);

  localparam logic [7:0] LAST_SYMBOL = 8'd147;
  localparam logic [7:0] FIRST_TRACED = 8'd3;

  // READ ADDRESSES
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      rd_en <= 1'b0;
    end else if (start) begin
      rd_en <= 1'b1;
    end else if (rd_addr == FIRST_TRACED) begin
      rd_en <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rd_addr <= LAST_SYMBOL;
    end else if (rd_en) begin
      rd_addr <= rd_addr - 8'd1;
    end
  end

  // READ LATENCY
  // A word is in the store's read register two cycles after its address.
  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      read_pending <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      read_pending <= rd_en;
      step_valid <= read_pending;
    end
  end

  // STATE RECURSION
  logic [3:0] state;
  logic       dropped;

  assign dropped = rd_data[{1'b0, state}];

  always_ff @(posedge clk) begin
    if (start) begin
      state <= {start_high, 3'b000};
      step_index <= LAST_SYMBOL;
    end else if (step_valid) begin
      state <= {dropped, state[3:1]};
      step_index <= step_index - 8'd1;
    end
  end

  // NEIGHBOUR SYMBOLS
  // Symbol -1 is absent. Its decision bit in word 3 is never used.
  logic [3:0] history_present;
  logic [3:0] history_bit;

  always_ff @(posedge clk) begin
    if (start) begin
      history_present <= 4'b0000;
    end else if (step_valid) begin
      history_present <= {history_present[2:0], 1'b1};
      history_bit <= {history_bit[2:0], state[0]};
    end
  end

  assign step_z = rd_data[31:16];
  assign after_present = history_present;
  assign after_bit = history_bit;
  assign before_present = {step_index != FIRST_TRACED, 3'b111};

  assign before_bit = {dropped, state[3:1]};

  // DECISION OUTPUT
  logic       tail_active;
  logic [1:0] tail_index;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      tail_active <= 1'b0;
    end else if (step_valid && step_index == FIRST_TRACED) begin
      tail_active <= 1'b1;
    end else if (tail_index == 2'd0) begin
      tail_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      tail_index <= 2'd2;
    end else if (tail_active) begin
      tail_index <= tail_index - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      tb_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      tb_valid <= step_valid | tail_active;
      done <= tb_valid & (tb_index == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      tb_index <= step_index;
      tb_bit <= state[0];
    end else if (tail_active) begin
      tb_index <= {6'd0, tail_index};
      tb_bit <= 1'b0;
    end
  end

endmodule
