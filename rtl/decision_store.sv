// Decisions of both users for the current detection pass.
module decision_store (
  input  logic         clk,
  input  logic         tb_valid,
  input  logic [7:0]   tb_index,
  input  logic         tb_bit,
  input  logic         user,
  output logic [147:0] dec0,
  output logic [147:0] dec1
);

  // Every detection writes all 148 bits of its user before they are read, so
  // the store has no reset.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 148; m++) begin
      if (tb_valid && !user && tb_index == 8'(m)) begin
        dec0[m] <= tb_bit;
      end
      if (tb_valid && user && tb_index == 8'(m)) begin
        dec1[m] <= tb_bit;
      end
    end
  end

endmodule
