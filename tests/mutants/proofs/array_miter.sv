module array_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [159:0] in_a,
  input  logic [159:0] in_b,
  input  logic [9:0]   in_group,
  input  logic         in_first,
  input  logic [47:0]  in_init_a,
  input  logic [47:0]  in_init_b,
  input  logic         in_shift_a,
  input  logic         in_shift_b,
  input  logic         in_negate,
  input  logic [11:0]  in_tag
);

  logic [319:0] gold_product, gate_product;
  logic         gold_product_valid, gate_product_valid;
  logic [11:0]  gold_product_tag, gate_product_tag;
  logic [47:0]  gold_acc_a, gate_acc_a, gold_acc_b, gate_acc_b;
  logic         gold_acc_valid, gate_acc_valid;
  logic [11:0]  gold_acc_tag, gate_acc_tag;

  mac_array gold (
    .clk, .rst_n, .in_valid, .in_a, .in_b, .in_group, .in_first, .in_init_a, .in_init_b,
    .in_shift_a, .in_shift_b, .in_negate, .in_tag,
    .product (gold_product), .product_valid (gold_product_valid), .product_tag (gold_product_tag),
    .acc_a (gold_acc_a), .acc_b (gold_acc_b), .acc_valid (gold_acc_valid), .acc_tag (gold_acc_tag)
  );

  mac_array_mutant gate (
    .clk, .rst_n, .in_valid, .in_a, .in_b, .in_group, .in_first, .in_init_a, .in_init_b,
    .in_shift_a, .in_shift_b, .in_negate, .in_tag,
    .product (gate_product), .product_valid (gate_product_valid), .product_tag (gate_product_tag),
    .acc_a (gate_acc_a), .acc_b (gate_acc_b), .acc_valid (gate_acc_valid), .acc_tag (gate_acc_tag)
  );

  // ISSUE STREAM
  // These are the properties that the estimator's issue registers are proved to
  // have, and the reset rule of the interface (at least 16 core clock edges).
  logic       started;
  logic [4:0] reset_edges;
  logic       last_rst_n;
  logic       last_valid;

  initial begin
    started = 1'b0;
    reset_edges = '0;
    last_rst_n = 1'b0;
    last_valid = 1'b0;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_rst_n <= rst_n;
    last_valid <= in_valid;
    reset_edges <= rst_n ? 5'd0 : (reset_edges == 5'd31 ? reset_edges : reset_edges + 5'd1);
  end

  always_comb begin
    // reset
    if (!started) assume (!rst_n);
    if (rst_n && !last_rst_n) assume (reset_edges >= 5'd16);

    // idle issues, and sums without gaps
    if (reset_edges != 5'd1 && !in_valid) assume (in_a == '0 && in_tag == '0 && in_first && in_init_a == '0
                                                   && in_init_b == '0 && !in_negate);
    if (!last_rst_n) assume (!in_valid);
    if (in_valid) assume (in_tag != '0);
    if (in_valid && !in_first) assume (last_valid);

    // results: equal when the original has one, else none or tag 0
    if (started) begin
      assert (gold_product == gate_product && gold_product_valid == gate_product_valid
              && gold_product_tag == gate_product_tag);
      if (gold_acc_valid) assert (gate_acc_valid && gold_acc_a == gate_acc_a && gold_acc_b == gate_acc_b
                                  && gold_acc_tag == gate_acc_tag);
      else assert (!gate_acc_valid || gate_acc_tag == '0);
    end
  end

endmodule
