// Soft values of the data symbols from the traced decisions and the survivor words.
module soft_values (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        emit,
  input  logic [15:0] ss1,
  input  logic [15:0] ss2,
  input  logic [15:0] ss3,
  input  logic [15:0] ss4,
  input  logic [5:0]  shift,               // signed, positive shifts right

  // SYMBOL STEP
  input  logic        step_valid,
  input  logic [7:0]  step_index,
  input  logic [15:0] step_z,
  input  logic [3:0]  before_present,
  input  logic [3:0]  before_bit,
  input  logic [3:0]  after_present,
  input  logic [3:0]  after_bit,

  // OUTPUT
  output logic        soft_valid,
  output logic [6:0]  soft_index,
  output logic [7:0]  soft_value
);

  function automatic logic [19:0] weighted(input logic present, input logic negative, input logic [15:0] value);
    logic [19:0] wide;
    wide = {{4{value[15]}}, value};
    return present ? (negative ? -wide : wide) : 20'd0;
  endfunction

  // NEIGHBOURS
  logic        data_symbol;
  logic        neighbour_valid;
  logic [6:0]  neighbour_index;
  logic [15:0] neighbour_z;
  logic [3:0]  minus_present;
  logic [3:0]  minus_bit;
  logic [3:0]  plus_present;
  logic [3:0]  plus_bit;

  assign data_symbol = ((step_index >= 8'd3) & (step_index <= 8'd60)) | ((step_index >= 8'd87) & (step_index <= 8'd144));

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      neighbour_valid <= 1'b0;
    end else begin
      neighbour_valid <= step_valid & emit & data_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      neighbour_index <= (step_index <= 8'd60) ? 7'(step_index - 8'd3) : 7'(step_index - 8'd29);
      neighbour_z <= step_z;
      minus_present <= before_present;
      minus_bit <= before_bit;
      plus_present <= after_present;
      plus_bit <= after_bit;
    end
  end

  // INTERFERENCE REMOVAL
  logic        sum_valid;
  logic [6:0]  sum_index;
  logic [19:0] sum;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= neighbour_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (neighbour_valid) begin
      sum_index <= neighbour_index;
      sum <= {{4{neighbour_z[15]}}, neighbour_z}
           - weighted(minus_present[0], minus_bit[0], ss1)
           - weighted(plus_present[0], plus_bit[0], ss1)
           - weighted(minus_present[1], minus_bit[1], ss2)
           - weighted(plus_present[1], plus_bit[1], ss2)
           - weighted(minus_present[2], minus_bit[2], ss3)
           - weighted(plus_present[2], plus_bit[2], ss3)
           - weighted(minus_present[3], minus_bit[3], ss4)
           - weighted(plus_present[3], plus_bit[3], ss4);
    end
  end

  // SCALING
  // A right shift by R rounds as ((x >>> (R-1)) + 1) >>> 1. A left shift of 8 or
  // more saturates every nonzero value, so only three bits of it are shifted.
  logic        shift_right;
  logic [4:0]  right_amount;
  logic [5:0]  left_amount;
  logic        left_saturates;
  logic [19:0] right_value;
  logic [20:0] rounded;
  logic [26:0] left_value;
  logic [26:0] scaled;
  logic        above;
  logic        below;

  assign shift_right = ~shift[5] & (shift != 6'd0);
  assign right_amount = shift[4:0] - 5'd1;
  assign left_amount = 6'd0 - shift;
  assign left_saturates = ~shift_right & (left_amount > 6'd7) & (sum != 20'd0);
  assign right_value = $signed(sum) >>> right_amount;
  assign rounded = ($signed({right_value[19], right_value}) + 21'sd1) >>> 1;
  assign left_value = {{7{sum[19]}}, sum} << left_amount[2:0];
  assign scaled = shift_right ? {{6{rounded[20]}}, rounded} : left_value;
  assign above = ~scaled[26] & ((scaled > 27'd127) | left_saturates);
  assign below = scaled[26] & (($signed(scaled) < -27'sd127) | left_saturates);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      soft_index <= sum_index;
      if (above) begin
        soft_value <= 8'sd127;
      end else if (below) begin
        soft_value <= -8'sd127;
      end else begin
        soft_value <= scaled[7:0];
      end
    end
  end

endmodule
