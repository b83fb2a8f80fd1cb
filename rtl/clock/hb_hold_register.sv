// Stagger tap and calibration flag

module hb_hold_register (
  input  logic       clk,
  input  logic [5:0] coarse_next,
  input  logic [2:0] fine_next,
  input  logic       done_next,
  output logic [5:0] coarse,
  output logic [2:0] fine,
  output logic       done
);

  logic [5:0] coarse_next_n;
  logic [2:0] fine_next_n;
  logic       done_next_n;

  // store the complement, so that QN gives the true value
  assign coarse_next_n = ~coarse_next;
  assign fine_next_n = ~fine_next;
  assign done_next_n = ~done_next;

  // explicit cells, because shift-mode timing sets these outputs by case analysis
  DFFHQNx1_ASAP7_75t_R u_coarse0 (.CLK(clk), .D(coarse_next_n[0]), .QN(coarse[0]));
  DFFHQNx1_ASAP7_75t_R u_coarse1 (.CLK(clk), .D(coarse_next_n[1]), .QN(coarse[1]));
  DFFHQNx1_ASAP7_75t_R u_coarse2 (.CLK(clk), .D(coarse_next_n[2]), .QN(coarse[2]));
  DFFHQNx1_ASAP7_75t_R u_coarse3 (.CLK(clk), .D(coarse_next_n[3]), .QN(coarse[3]));
  DFFHQNx1_ASAP7_75t_R u_coarse4 (.CLK(clk), .D(coarse_next_n[4]), .QN(coarse[4]));
  DFFHQNx1_ASAP7_75t_R u_coarse5 (.CLK(clk), .D(coarse_next_n[5]), .QN(coarse[5]));
  DFFHQNx1_ASAP7_75t_R u_fine0 (.CLK(clk), .D(fine_next_n[0]), .QN(fine[0]));
  DFFHQNx1_ASAP7_75t_R u_fine1 (.CLK(clk), .D(fine_next_n[1]), .QN(fine[1]));
  DFFHQNx1_ASAP7_75t_R u_fine2 (.CLK(clk), .D(fine_next_n[2]), .QN(fine[2]));
  DFFHQNx1_ASAP7_75t_R u_done (.CLK(clk), .D(done_next_n), .QN(done));

endmodule
