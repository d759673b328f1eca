module estimator_tb;

  parameter int LANES = 12;

  localparam int HEADER = 8;
  localparam int COEF = HEADER;
  localparam int SAMPLES = COEF + 512;
  localparam int RESIDUAL = SAMPLES + 256;
  localparam int DECISIONS = RESIDUAL + 256;
  localparam int ESTIMATE = DECISIONS + 20;
  localparam int FILTER0 = ESTIMATE + 22;
  localparam int FILTER1 = FILTER0 + 148;
  localparam int PASS1 = FILTER1 + 148;
  localparam int FILTER2 = PASS1 + 21;
  localparam int PASS2 = FILTER2 + 148;
  localparam int SCENARIO = PASS2 + 21;
  localparam int MAX_SCENARIOS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = !clk;

  // DUT PORTS
  // The estimator's clock runs in every cycle here, so the bank gates take the same clock.
  logic         core_clk;
  logic         clock_en = 1'b1;
  logic         scan_en = 1'b0;

  assign core_clk = clk;

  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_op = '0;
  logic         cmd_user = 1'b0;
  logic         cmd_source = 1'b0;
  logic         cmd_done;
  logic [7:0]   burst_base = '0;
  logic [1:0]   burst_table = '0;
  logic [1:0]   burst_offset0 = '0;
  logic [1:0]   burst_offset1 = '0;
  logic [2:0]   burst_gain = '0;
  logic         strong_user;
  logic         fallback;
  logic [5:0]   noise_exp;
  logic [319:0] taps;
  logic [127:0] ss_bus;
  logic [11:0]  soft_shift;
  logic         sample_rd_en;
  logic [7:0]   sample_rd_index;
  logic [31:0]  sample_rd_data;
  logic         coef_rd_en;
  logic [8:0]   coef_rd_addr;
  logic [31:0]  coef_rd_data;
  logic         residual_rd_en;
  logic [7:0]   residual_rd_index;
  logic [31:0]  residual_rd_data;
  logic [147:0] dec0 = '0;
  logic [147:0] dec1 = '0;
  logic         mf_valid;
  logic [15:0]  mf_z;

  estimator #(
    .LANES (LANES)
  ) dut (
    .*
  );

  // STORE STAND-INS
  logic [31:0] vectors [1 + MAX_SCENARIOS * SCENARIO];
  logic [31:0] coef_memory [512];
  logic [31:0] sample_memory [256];
  logic [31:0] residual_memory [256];

  // The macro takes the request flops at the next edge and the store registers
  // its output one edge later, as in the three store modules. Data that no
  // read asked for is unknown.
  logic        sample_due;
  logic        coef_due;
  logic        residual_due;
  logic [31:0] sample_macro;
  logic [31:0] coef_macro;
  logic [31:0] residual_macro;

  always_ff @(posedge clk) begin
    sample_due <= sample_rd_en;
    coef_due <= coef_rd_en;
    residual_due <= residual_rd_en;
    sample_macro <= sample_memory[sample_rd_index];
    coef_macro <= coef_memory[coef_rd_addr];
    residual_macro <= residual_memory[residual_rd_index];
  end

  always_ff @(posedge clk) begin
    sample_rd_data <= sample_due ? sample_macro : 32'hxxxxxxxx;
    coef_rd_data <= coef_due ? coef_macro : 32'hxxxxxxxx;
    residual_rd_data <= residual_due ? residual_macro : 32'hxxxxxxxx;
  end

  // CHECKS
  int errors = 0;
  int base;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PHASE CYCLES
  int estimator_phase [8];
  int solver_phase [16];
  int worst_estimator_phase [8];
  int worst_solver_phase [16];

  always @(negedge clk) begin
    estimator_phase[int'(dut.state)]++;
    solver_phase[int'(dut.u_solver.state)]++;
  end

  task automatic clear_phases();
    for (int i = 0; i < 8; i++) begin
      estimator_phase[i] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      solver_phase[i] = 0;
    end
  endtask

  task automatic keep_phases();
    for (int i = 1; i < 8; i++) begin
      if (estimator_phase[i] > worst_estimator_phase[i]) begin
        worst_estimator_phase[i] = estimator_phase[i];
      end
    end
    for (int i = 1; i < 16; i++) begin
      if (solver_phase[i] > worst_solver_phase[i]) begin
        worst_solver_phase[i] = solver_phase[i];
      end
    end
  endtask

  task automatic expect_word(input string what, input logic [31:0] seen, input logic [31:0] want);
    if (seen !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %s: seen %08x, expected %08x", what, seen, want);
      end
    end
  endtask

  task automatic check_state(input string what, input int at, input bit with_fallback);
    int offset;
    offset = at;
    if (with_fallback) begin
      expect_word({what, " fallback"}, 32'(fallback), vectors[base + offset]);
      offset++;
    end
    for (int r = 0; r < 10; r++) begin
      expect_word($sformatf("%s tap %0d", what, r), taps[r*32 +: 32], vectors[base + offset + r]);
    end
    for (int i = 0; i < 8; i++) begin
      expect_word($sformatf("%s ss %0d", what, i), 32'(ss_bus[i*16 +: 16]),
                  vectors[base + offset + 10 + i]);
    end
    for (int u = 0; u < 2; u++) begin
      expect_word($sformatf("%s soft shift %0d", what, u), 32'(soft_shift[u*6 +: 6]),
                  vectors[base + offset + 18 + u]);
    end
  endtask

  task automatic command(input logic [1:0] op, input logic user, input logic source,
                         output int cycles);
    int start;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_user = user;
    cmd_source = source;
    start = cycle;
    @(negedge clk);
    cmd_valid = 1'b0;
    while (!cmd_done) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        $display("ERROR command %0d did not finish", op);
        errors++;
        break;
      end
    end
    cycles = cycle - start;
  endtask

  // One matched-filter run, collecting and checking the stream.
  task automatic filter(input string what, input logic user, input logic source, input int at,
                        output int cycles, output int gaps);
    int outputs;
    int last;
    outputs = 0;
    gaps = 0;
    last = 0;
    fork
      command(2'd1, user, source, cycles);
      begin
        while (outputs < 148 && errors < 100) begin
          @(negedge clk);
          if (mf_valid) begin
            expect_word($sformatf("%s z %0d", what, outputs), 32'(mf_z), vectors[base + at + outputs]);
            if (outputs > 0 && cycle - last != (LANES < 10 ? 2 : 1)) begin
              gaps++;
            end
            last = cycle;
            outputs++;
          end
        end
      end
    join
  endtask

  // A reset in the middle of an operation must leave the unit idle with
  // cleared results, ready for the next command.
  task automatic interrupted(input logic [1:0] op, input int after);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = op;
    @(negedge clk);
    cmd_valid = 1'b0;
    repeat (after) @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    expect_word("taps after reset", 32'(taps[31:0] | taps[319:288]), 32'd0);
    expect_word("done after reset", 32'({cmd_done, mf_valid, sample_rd_en, coef_rd_en}), 32'd0);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // SEQUENCE
  int scenarios;
  int estimate_cycles;
  int filter_cycles;
  int solve_cycles;
  int worst_estimate = 0;
  int worst_filter = 0;
  int worst_solve = 0;
  int gaps;
  int fallbacks = 0;
  string file;

  initial begin
    if (!$value$plusargs("vectors=%s", file)) begin
      file = "build/estimation/unit/vectors.hex";
    end
    $readmemh(file, vectors);
    scenarios = int'(vectors[0]);
    if (scenarios < 1 || scenarios > MAX_SCENARIOS) begin
      $display("ERROR no vectors in %s", file);
      $display("BENCH FAIL");
      $finish;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    for (int s = 0; s < scenarios; s++) begin
      base = 1 + s * SCENARIO;
      for (int i = 0; i < 512; i++) begin
        coef_memory[i] = vectors[base + COEF + i];
      end
      for (int i = 0; i < 256; i++) begin
        sample_memory[i] = vectors[base + SAMPLES + i];
        residual_memory[i] = vectors[base + RESIDUAL + i];
      end
      burst_offset0 <= vectors[base][1:0];
      burst_offset1 <= vectors[base + 1][1:0];
      burst_base <= vectors[base + 2][7:0];
      burst_table <= vectors[base + 3][1:0];
      burst_gain <= vectors[base + 4][2:0];
      for (int i = 0; i < 148; i++) begin
        dec0[i] <= vectors[base + DECISIONS + i / 32][i % 32];
        dec1[i] <= vectors[base + DECISIONS + 5 + i / 32][i % 32];
      end

      if (s == 0) begin
        interrupted(2'd0, 200);
        interrupted(2'd1, 40);
        interrupted(2'd2, 300);
      end
      clear_phases();
      command(2'd0, 1'b0, 1'b0, estimate_cycles);
      keep_phases();
      check_state("estimate", ESTIMATE, 1'b0);
      expect_word("noise exponent", 32'(noise_exp), vectors[base + ESTIMATE + 20]);
      expect_word("stronger user", 32'(strong_user), vectors[base + ESTIMATE + 21]);

      filter("filter user 0 samples", 1'b0, 1'b0, FILTER0, filter_cycles, gaps);
      expect_word("filter gaps", 32'(gaps), 32'd0);
      filter("filter user 1 residual", 1'b1, 1'b1, FILTER1, filter_cycles, gaps);
      expect_word("filter gaps", 32'(gaps), 32'd0);

      clear_phases();
      command(2'd2, 1'b0, 1'b0, solve_cycles);
      if (!fallback) begin
        keep_phases();
      end
      check_state("pass 1", PASS1, 1'b1);
      fallbacks += int'(fallback);
      expect_word("noise exponent kept", 32'(noise_exp), vectors[base + ESTIMATE + 20]);

      filter("filter user 1 after pass 1", 1'b1, 1'b0, FILTER2, filter_cycles, gaps);

      for (int i = 0; i < 148; i++) begin
        dec0[i] <= vectors[base + DECISIONS + 10 + i / 32][i % 32];
        dec1[i] <= vectors[base + DECISIONS + 15 + i / 32][i % 32];
      end
      command(2'd2, 1'b0, 1'b0, solve_cycles);
      check_state("pass 2", PASS2, 1'b1);

      worst_estimate = estimate_cycles > worst_estimate ? estimate_cycles : worst_estimate;
      worst_filter = filter_cycles > worst_filter ? filter_cycles : worst_filter;
      worst_solve = solve_cycles > worst_solve ? solve_cycles : worst_solve;
    end

    $display("FIGURE estimate_cycles %0d", worst_estimate);
    $display("FIGURE filter_cycles %0d", worst_filter);
    $display("FIGURE reestimate_cycles %0d", worst_solve);
    $display("FIGURE fallbacks %0d", fallbacks);
    // estimator states 1 to 4 and solver states 1 to 9, as declared in the RTL
    $display("FIGURE phase_estimate %0d", worst_estimator_phase[1]);
    $display("FIGURE phase_autocorrelation %0d", worst_estimator_phase[2]);
    $display("FIGURE phase_noise %0d", worst_estimator_phase[3]);
    $display("FIGURE phase_normal_equations %0d", worst_solver_phase[1] + worst_solver_phase[2]);
    $display("FIGURE phase_factorisation %0d", worst_solver_phase[3] + worst_solver_phase[4]
             + worst_solver_phase[5] + worst_solver_phase[6]);
    $display("FIGURE phase_scale_u %0d", worst_solver_phase[7]);
    $display("FIGURE phase_back_substitution %0d", worst_solver_phase[8] + worst_solver_phase[9]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("ERROR %0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
