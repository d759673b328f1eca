// Two-stage synchronizer for a level from another clock domain.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // No reset here, so a reset of either domain cannot disturb the chain.
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
