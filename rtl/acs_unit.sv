// Add-compare-select unit for one trellis state.
module acs_unit #(
  parameter bit NEGATIVE = 1'b0            // the state's newest symbol is -1
) (
  input  logic [23:0] metric0,             // predecessor with x = 0
  input  logic [23:0] metric1,             // predecessor with x = 1
  input  logic [19:0] bracket0,
  input  logic [19:0] bracket1,
  input  logic [23:0] delta,               // increment1 - increment0
  output logic [23:0] metric,
  output logic        decision
);

  logic [23:0] increment0;
  logic [23:0] increment1;
  logic [23:0] candidate0;
  logic [23:0] candidate1;
  logic [23:0] difference;

  // CANDIDATES
  assign increment0 = NEGATIVE ? -{{4{bracket0[19]}}, bracket0} : {{4{bracket0[19]}}, bracket0};
  assign increment1 = NEGATIVE ? -{{4{bracket1[19]}}, bracket1} : {{4{bracket1[19]}}, bracket1};
  assign candidate0 = metric0 + increment0;
  assign candidate1 = metric1 + increment1;

  // COMPARE
  // The sign of candidate0 - candidate1 replaces the test candidate1 - candidate0 > 0.
  // They differ only at a difference of -2^23, which the metric spread never reaches.
  assign difference = metric0 - metric1 - delta;
  assign decision = difference[23];

  // SELECT
  assign metric = decision ? candidate1 : candidate0;

endmodule
