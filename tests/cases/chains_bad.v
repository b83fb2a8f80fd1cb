// Partition with a short chain, a broken chain and a flop left out

module chains_bad (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire q00, q01, q02, q02_buffered, q03;
  wire q10, q11;
  wire q20, q21, low;
  wire q_loose;

  // chain 0: four flops, one hold buffer
  SDFHx1_ASAP7_75t_R f00 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q00));
  SDFHx1_ASAP7_75t_R f01 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q00), .QN(q01));
  SDFHx1_ASAP7_75t_R f02 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q01), .QN(q02));
  BUFx2_ASAP7_75t_R hold1 (.A(q02), .Y(q02_buffered));
  SDFHx1_ASAP7_75t_R f03 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q02_buffered), .QN(q03));
  BUFx2_ASAP7_75t_R output0 (.A(q03), .Y(scan_out[0]));

  // chain 1: two flops, half the length of chain 0
  SDFHx1_ASAP7_75t_R f10 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q10));
  SDFHx1_ASAP7_75t_R f11 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q10), .QN(q11));
  BUFx2_ASAP7_75t_R output1 (.A(q11), .Y(scan_out[1]));

  // chain 2: the second flop takes SI from a tie cell, so f20 leads nowhere
  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R f20 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(q20));
  SDFHx1_ASAP7_75t_R f21 (.CLK(clk), .D(q20), .SE(scan_en), .SI(low), .QN(q21));
  BUFx2_ASAP7_75t_R output2 (.A(q21), .Y(scan_out[2]));

  // a scan flop in no chain
  SDFHx1_ASAP7_75t_R loose (.CLK(clk), .D(q11), .SE(scan_en), .SI(low), .QN(q_loose));
endmodule
