// Hardened block of the top chain case: one segment of two flops

module chains_block (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire q0, q1;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R output0 (.A(q1), .Y(scan_out[0]));
endmodule
