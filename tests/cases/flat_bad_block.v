// Block of the flat timing case, two inverters ahead of its only register

module flat_bad_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire n0;
  wire n1;

  INVx1_ASAP7_75t_R u_inv0 (.A(d), .Y(n0));
  INVx1_ASAP7_75t_R u_inv1 (.A(n0), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(n1), .QN(q));
endmodule
