// Every gate in front of registers with a reset value is open while the core is in reset.
module reset_gates_check (
  input logic core_clk,
  input logic core_rst_n
);

  int checked = 0;
  int closed = 0;

  // Each closed gate is reported, and the run is failed in the final block,
  // after the bench's own verdict.
  task automatic expect_open(input logic enable, input string gate);
    if (enable !== 1'b1) begin
      closed++;
      if (closed <= 20) begin
        $display("BENCH FAIL %s closed in a core reset at %0t", gate, $time);
      end
    end
  endtask

  // The synchronized reset is sampled at the edge, before the flops behind it move.
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      checked++;
      expect_open(u_cg_estimator.enable, "u_cg_estimator");
      expect_open(u_cg_trellis.enable, "u_cg_trellis");
    end
  end

  for (genvar r = 0; r < 10; r++) begin : g_tap
    always @(posedge core_clk) begin
      if (core_rst_n === 1'b0) begin
        expect_open(u_estimator.g_tap_bank[r].u_cg_tap.enable, $sformatf("u_cg_tap of tap %0d", r));
      end
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_lag
    always @(posedge core_clk) begin
      if (core_rst_n === 1'b0) begin
        expect_open(u_estimator.g_lag_user[l / 4].g_lag_bank[l % 4].u_cg_lag.enable, $sformatf("u_cg_lag of lag %0d", l));
      end
    end
  end

  final begin
    if (checked == 0) begin
      $display("BENCH FAIL reset gates: no core reset edge was checked");
    end else if (closed != 0) begin
      $display("BENCH FAIL reset gates: %0d gate edges closed in %0d core reset edges", closed, checked);
    end
  end

endmodule

bind camas_mud reset_gates_check u_reset_gates_check (.core_clk (core_clk), .core_rst_n (core_rst_n));
