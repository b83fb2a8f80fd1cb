// Routed block of the hold case, in which hold buffers are a fifth of the cell area

module hold_bad (clk, d, q);
  input clk;
  input d;
  output q;

  wire n1, n2, n3, n4, clk_leaf;

  BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_leaf), .D(d), .QN(n1));
  INVx1_ASAP7_75t_R u1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R hold1 (.A(n2), .Y(n3));
  BUFx4_ASAP7_75t_R hold2 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk_leaf), .D(n4), .QN(q));
endmodule
