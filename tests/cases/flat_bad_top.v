// Top of the flat timing case, whose register path runs through the block

module flat_bad_top (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire a;
  wire b;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(din), .QN(a));
  flat_bad_block u_block (.clk(clk), .d(a), .q(b));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(b), .QN(dout));
endmodule
