// Top of the hold class case: one hold buffer at each kind of endpoint, one
// that drives nothing, and hold buffers over a seventh of the cell area

module hold_top_bad (scan_clk, scan_en, test_mode, d, q, scan_in, scan_out);
  input scan_clk;
  input scan_en;
  input test_mode;
  input d;
  output q;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire path_part0, path_top_a, clk_part0, clk_top_a;
  wire si0, q0, to_block, from_block, si1, q1, si2, q2, d3, q3, block_enable, spare;

  // group multiplexers of the hub
  NAND2x1_ASAP7_75t_R \u_hub.u_clock_part0.u_path1  (.A(scan_clk), .B(test_mode), .Y(path_part0));
  NAND2x2_ASAP7_75t_R \u_hub.u_clock_part0.u_join  (.A(path_part0), .B(path_part0), .Y(clk_part0));
  NAND2x1_ASAP7_75t_R \u_hub.u_clock_top_a.u_path1  (.A(scan_clk), .B(test_mode), .Y(path_top_a));
  NAND2x2_ASAP7_75t_R \u_hub.u_clock_top_a.u_join  (.A(path_top_a), .B(path_top_a), .Y(clk_top_a));

  // scan port into top A
  BUFx2_ASAP7_75t_R hold1 (.A(scan_in[0]), .Y(si0));
  SDFHx1_ASAP7_75t_R t0 (.CLK(clk_top_a), .D(d), .SE(scan_en), .SI(si0), .QN(q0));

  // crossings from top A into the block's segment and back
  BUFx2_ASAP7_75t_R hold2 (.A(q0), .Y(to_block));
  chains_block u_part0 (.clk(clk_part0), .scan_en(block_enable), .scan_in(to_block), .scan_out(from_block));
  BUFx2_ASAP7_75t_R hold3 (.A(from_block), .Y(si1));
  SDFHx1_ASAP7_75t_R t1 (.CLK(clk_top_a), .D(d), .SE(scan_en), .SI(si1), .QN(q1));

  // chain link inside top A
  BUFx4_ASAP7_75t_R hold4 (.A(q1), .Y(si2));
  SDFHx1_ASAP7_75t_R t2 (.CLK(clk_top_a), .D(d), .SE(scan_en), .SI(si2), .QN(q2));

  // functional path inside the top
  BUFx2_ASAP7_75t_R hold5 (.A(q2), .Y(d3));
  SDFHx1_ASAP7_75t_R t3 (.CLK(clk_top_a), .D(d3), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R output0 (.A(q3), .Y(scan_out[0]));
  INVx1_ASAP7_75t_R u_out (.A(q3), .Y(q));

  // functional pin of the block
  BUFx2_ASAP7_75t_R hold6 (.A(scan_en), .Y(block_enable));

  // a hold buffer that drives nothing
  BUFx2_ASAP7_75t_R hold7 (.A(q0), .Y(spare));
endmodule
