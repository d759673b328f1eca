// Normalised reciprocal of a positive 16-bit pivot, four quotient bits a cycle.
module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] pivot,
  output logic        done,
  output logic [14:0] mantissa,   // floor(2^30 / m), clamped
  output logic [3:0]  exponent    // msb of the pivot
);

  logic        busy;
  logic [1:0]  step;
  logic [15:0] divisor;
  logic [17:0] divisor_3;
  logic [16:0] remainder;
  logic [15:0] quotient;
  logic [3:0]  top;
  logic [15:0] normalised;

  // NORMALISE
  always_comb begin
    top = '0;
    for (int b = 0; b < 16; b++) begin
      if (pivot[b]) begin
        top = 4'(b);
      end
    end
    normalised = pivot << (4'd15 - top);
  end

  // DIVIDE
  // Each radix-4 digit compares the shifted remainder with m, 2m and 3m at
  // once, so two digits a cycle cost two subtractions in series.
  function automatic logic [18:0] digit(input logic [16:0] rest,
                                        input logic [15:0] m,
                                        input logic [17:0] m3);
    logic [18:0] shifted;
    logic [18:0] less_1;
    logic [18:0] less_2;
    logic [18:0] less_3;
    shifted = {rest, 2'b00};
    less_1 = shifted - 19'(m);
    less_2 = shifted - {2'b00, m, 1'b0};
    less_3 = shifted - 19'(m3);
    if (!less_3[18]) begin
      return {2'd3, less_3[16:0]};
    end else if (!less_2[18]) begin
      return {2'd2, less_2[16:0]};
    end else if (!less_1[18]) begin
      return {2'd1, less_1[16:0]};
    end
    return {2'd0, shifted[16:0]};
  endfunction

  logic [18:0] first;
  logic [18:0] second;

  always_comb begin
    first = digit(remainder, divisor, divisor_3);
    second = digit(first[16:0], divisor, divisor_3);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy && step == 2'd3;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // The remainder starts at 2^14, the dividend bits above bit 15, and every
  // later dividend bit is zero.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= normalised;
      divisor_3 <= 18'(normalised) + {1'b0, normalised, 1'b0};
      exponent <= top;
      remainder <= 17'h04000;
      quotient <= '0;
    end else if (busy) begin
      remainder <= second[16:0];
      quotient <= {quotient[11:0], first[18:17], second[18:17]};
    end
  end

  assign mantissa = quotient[15] ? 15'h7fff : quotient[14:0];

endmodule
