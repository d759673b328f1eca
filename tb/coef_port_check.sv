`timescale 1ns/1ps
// Check that the coefficient SRAM's register port is never clocked at a clk_cfg edge.
module coef_port_check (
  input logic port_clock,
  input logic select,
  input logic write,
  input logic test_mode,
  input logic scan_en
);

  // ARMING
  // The start state is random, so port clocks count only once a reset of
  // both domains has acted and ended.
  bit cfg_reset_seen = 0;
  bit judged = 0;

  always @(posedge camas_mud_tb.clk_core) begin
    if (camas_mud_tb.cfg_low_edges >= 2) cfg_reset_seen = 1;
    if (camas_mud_tb.core_reset_seen && cfg_reset_seen && camas_mud_tb.rst_core_n && camas_mud_tb.rst_cfg_n) judged = 1;
  end

  // EDGE TIMES
  realtime core_rise = -1.0e9;
  realtime cfg_rise = -1.0e9;

  always @(posedge camas_mud_tb.clk_core) begin
    core_rise = $realtime;
  end

  always @(posedge camas_mud_tb.clk_cfg) begin
    cfg_rise = $realtime;
  end

  // PORT CLOCKS
  longint port_clocks = 0;
  longint cycle_clocks = 0;
  bit pending = 0;
  realtime port_rise;

  always @(posedge port_clock) begin
    if (judged && !test_mode && !scan_en) begin
      port_clocks++;
      cycle_clocks++;
      pending = 1;
      port_rise = $realtime;
    end
  end

  // A port clock belongs to the latest clk_core rise, and it meets clk_cfg
  // when a clk_cfg rise lies within a quarter clk_core period of that rise.
  // The judgement waits for the clk_core fall, so that a clk_cfg edge which
  // trails clk_core is seen as well.
  always @(negedge camas_mud_tb.clk_core) begin
    realtime quarter;
    if (pending) begin
      pending = 0;
      quarter = camas_mud_tb.core_period / 4.0;
      if (port_rise - core_rise > quarter) begin
        camas_mud_tb.fail($sformatf("coefficient port 0 clocked %0.3f ns after a clk_core edge at %m", port_rise - core_rise));
        $error("coefficient port 0 clocked at %0.3f ns, away from any clk_core edge", port_rise);
      end else if (cfg_rise - core_rise <= quarter && core_rise - cfg_rise <= quarter) begin
        camas_mud_tb.fail($sformatf("coefficient port 0 clocked at a clk_cfg edge at %m"));
        $error("coefficient port 0 clocked at %0.3f ns, at the clk_cfg edge of %0.3f ns", port_rise, cfg_rise);
      end
    end
  end

  // ACCESSES
  // The select is held for one clk_cfg cycle, and the macro must be clocked
  // within it. The design's clk_cfg registers update after this block, so the
  // select seen here is the one of the cycle that ends.
  longint reads = 0;
  longint writes = 0;
  bit cycle_judged = 0;

  always @(posedge camas_mud_tb.clk_cfg) begin
    if (cycle_judged && !test_mode && !scan_en && select === 1'b1) begin
      if (write === 1'b1) writes++;
      else reads++;
      if (cycle_clocks == 0) begin
        camas_mud_tb.fail($sformatf("coefficient port 0 not clocked for a register %s at %m", write ? "write" : "read"));
        $error("coefficient port 0 not clocked in the clk_cfg cycle ending at %0.3f ns", $realtime);
      end
    end
    cycle_clocks = 0;
    cycle_judged = judged;
  end

  final begin
    $display("COEF PORT %0d port 0 clocks for %0d reads and %0d writes", port_clocks, reads, writes);
    if (reads + writes > 0 && port_clocks == 0) begin
      $error("coefficient port 0 never clocked for %0d reads and %0d writes", reads, writes);
    end
  end

endmodule

bind coef_store coef_port_check u_port_check (
  .port_clock (u_table.u_macro.clk0),
  .select     (cs),
  .write      (we),
  .test_mode  (test_mode),
  .scan_en    (scan_en)
);
