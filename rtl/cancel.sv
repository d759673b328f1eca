// Regenerates the stronger user and writes the residual of the window.
module cancel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  output logic         done,

  // BURST AND USER
  input  logic         strong_user,
  input  logic [7:0]   base,
  input  logic [1:0]   offset0,
  input  logic [1:0]   offset1,
  input  logic [319:0] taps,
  input  logic [147:0] dec0,
  input  logic [147:0] dec1,

  // SAMPLE READ
  output logic         rd_en,
  output logic [7:0]   rd_index,
  input  logic [31:0]  rd_data,

  // RESIDUAL WRITE
  output logic         wr_en,
  output logic [7:0]   wr_index,
  output logic [31:0]  wr_data
);

  localparam logic [7:0] LAST_SAMPLE = 8'd159;

  function automatic logic [18:0] weighted(input logic present, input logic negative, input logic [15:0] value);
    logic [18:0] wide;
    wide = {{3{value[15]}}, value};
    return present ? (negative ? -wide : wide) : 19'd0;
  endfunction

  function automatic logic [15:0] saturate(input logic [19:0] value);
    if ($signed(value) > 20'sd32767) begin
      return 16'h7FFF;
    end
    if ($signed(value) < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // BANK CLOCKS
  // Each bank clocks only in the cycles that load it.
  logic running;
  logic regen_valid;
  logic residual_valid;
  logic count_clk;
  logic read_clk;
  logic window_clk;
  logic regen_clk;
  logic write_clk;

  clock_gate u_cg_count (
    .clk         (clk),
    .enable      (start | running),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  clock_gate u_cg_read (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  clock_gate u_cg_window (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  clock_gate u_cg_regen (
    .clk         (clk),
    .enable      (regen_valid),
    .test_enable (scan_en),
    .gclk        (regen_clk)
  );

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (residual_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // SAMPLE ORDER
  // Samples go from n = 159 down to 0, the order in which traceback writes the
  // decisions, so cancel may start together with the traceback.
  logic        user;
  logic [7:0]  sample;
  logic [8:0]  oldest;                     // n - d - 4, signed
  logic [1:0]  offset;

  assign offset = strong_user ? offset1 : offset0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (sample == 8'd0) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      user <= strong_user;
    end
  end

  // SYMBOL WINDOW
  // window bit k holds symbol n - d - k of the sample read in this cycle.
  logic [147:0] decisions;
  logic         oldest_present;
  logic         oldest_bit;
  logic [4:0]   window_present;
  logic [4:0]   window_bit;

  assign decisions = user ? dec1 : dec0;
  assign oldest_present = ~oldest[8] & (oldest <= 9'd147);

  always_comb begin
    oldest_bit = 1'b0;
    for (int m = 0; m < 148; m++) begin
      if (oldest[7:0] == 8'(m)) begin
        oldest_bit = decisions[m];
      end
    end
  end

  always_ff @(posedge count_clk) begin
    if (start) begin
      sample <= LAST_SAMPLE;
      oldest <= 9'(LAST_SAMPLE) - 9'd4 - {7'd0, offset};
      window_present <= 5'b00000;
    end else begin
      sample <= sample - 8'd1;
      oldest <= oldest - 9'd1;
      window_present <= {oldest_present, window_present[4:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (running && !start) begin
      window_bit <= {oldest_bit, window_bit[4:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= running;
    end
  end

  // REGENERATION
  // The sample arrives two cycles after its read, so the window is delayed by
  // one cycle and the regenerated value by another.
  logic [7:0]   read_sample;
  logic [7:0]   regen_sample;
  logic [7:0]   residual_sample;
  logic [4:0]   delayed_present;
  logic [4:0]   delayed_bit;
  logic [159:0] user_taps;
  logic [18:0]  regen_re;
  logic [18:0]  regen_im;

  assign user_taps = user ? taps[319:160] : taps[159:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regen_valid <= 1'b0;
      residual_valid <= 1'b0;
    end else begin
      regen_valid <= rd_en;
      residual_valid <= regen_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    rd_index <= base + sample;
    read_sample <= sample;
  end

  always_ff @(posedge window_clk) begin
    regen_sample <= read_sample;
    delayed_present <= window_present;
    delayed_bit <= window_bit;
  end

  always_ff @(posedge regen_clk) begin
    residual_sample <= regen_sample;
    regen_re <= weighted(delayed_present[0], delayed_bit[0], user_taps[31:16])
              + weighted(delayed_present[1], delayed_bit[1], user_taps[63:48])
              + weighted(delayed_present[2], delayed_bit[2], user_taps[95:80])
              + weighted(delayed_present[3], delayed_bit[3], user_taps[127:112])
              + weighted(delayed_present[4], delayed_bit[4], user_taps[159:144]);
    regen_im <= weighted(delayed_present[0], delayed_bit[0], user_taps[15:0])
              + weighted(delayed_present[1], delayed_bit[1], user_taps[47:32])
              + weighted(delayed_present[2], delayed_bit[2], user_taps[79:64])
              + weighted(delayed_present[3], delayed_bit[3], user_taps[111:96])
              + weighted(delayed_present[4], delayed_bit[4], user_taps[143:128]);
  end

  // RESIDUAL
  logic [19:0] residual_re;
  logic [19:0] residual_im;

  assign residual_re = {{4{rd_data[31]}}, rd_data[31:16]} - {regen_re[18], regen_re};
  assign residual_im = {{4{rd_data[15]}}, rd_data[15:0]} - {regen_im[18], regen_im};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      done <= 1'b0;
    end else begin
      wr_en <= residual_valid;
      done <= wr_en & (wr_index == 8'd0);
    end
  end

  always_ff @(posedge write_clk) begin
    wr_index <= residual_sample;
    wr_data <= {saturate(residual_re), saturate(residual_im)};
  end

endmodule
