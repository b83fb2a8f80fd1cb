// Top of the port reference case, whose registers sit behind four clock buffers
// and one more behind a fifth

module flat_ports_bad_top (clk, din, dout, echo);
  input clk;
  input din;
  output dout;
  output echo;

  wire c1;
  wire c2;
  wire c3;
  wire clk_leaf;
  wire a;
  wire b;
  wire clk_echo;

  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R clkbuf_1 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R clkbuf_2 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R clkbuf_3 (.A(c3), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk_leaf), .D(din), .QN(a));
  flat_bad_block u_block (.clk(clk), .d(a), .q(b));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk_leaf), .D(b), .QN(dout));
  BUFx2_ASAP7_75t_R clkbuf_4 (.A(clk_leaf), .Y(clk_echo));
  DFFHQNx1_ASAP7_75t_R u_echo (.CLK(clk_echo), .D(b), .QN(echo));
endmodule
