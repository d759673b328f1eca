// Normalised reciprocal of a positive 16-bit pivot, two quotient bits a cycle.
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
  logic [2:0]  step;
  logic [15:0] divisor;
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
  logic [16:0] first_shift;
  logic [16:0] first_rest;
  logic        first_bit;
  logic [16:0] second_shift;
  logic [16:0] second_rest;
  logic        second_bit;

  always_comb begin
    first_shift = {remainder[15:0], 1'b0};
    first_bit = first_shift >= {1'b0, divisor};
    first_rest = first_bit ? first_shift - {1'b0, divisor} : first_shift;
    second_shift = {first_rest[15:0], 1'b0};
    second_bit = second_shift >= {1'b0, divisor};
    second_rest = second_bit ? second_shift - {1'b0, divisor} : second_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy && step == 3'd7;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 3'd1;
        if (step == 3'd7) begin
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
      exponent <= top;
      remainder <= 17'h04000;
      quotient <= '0;
    end else if (busy) begin
      remainder <= second_rest;
      quotient <= {quotient[13:0], first_bit, second_bit};
    end
  end

  assign mantissa = quotient[15] ? 15'h7fff : quotient[14:0];

endmodule
