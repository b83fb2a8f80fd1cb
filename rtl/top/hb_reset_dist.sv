// Reset distribution

module hb_reset_dist (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_sync_n,
  output logic rst_a_n,
  output logic rst_b_n
);

  // one register per group, for the partitions and top flops of its side
  always_ff @(posedge clk_a) begin
    rst_a_n <= rst_sync_n;
  end

  always_ff @(posedge clk_b) begin
    rst_b_n <= rst_sync_n;
  end

endmodule
