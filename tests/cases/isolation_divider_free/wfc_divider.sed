s/always_ff @(posedge operand_clk) begin/always_ff @(posedge clk) begin/
