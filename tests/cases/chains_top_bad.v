// Top whose group A holds most scan flops, with a missing and a needless lockup latch

module chains_top_bad (scan_clk, scan_en, test_mode, scan_in, scan_out);
  input scan_clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire path_part0, path_top_a, clk_part0, clk_top_a, clk_top_a_leaf, clk_top_a_gated;
  wire q0, segment_out, q1, q2, q3, latch_q, q4, q5, loop_q;

  // group multiplexers of the hub
  NAND2x1_ASAP7_75t_R \u_hub.u_clock_part0.u_path1  (.A(scan_clk), .B(test_mode), .Y(path_part0));
  NAND2x2_ASAP7_75t_R \u_hub.u_clock_part0.u_join  (.A(path_part0), .B(path_part0), .Y(clk_part0));
  NAND2x1_ASAP7_75t_R \u_hub.u_clock_top_a.u_path1  (.A(scan_clk), .B(test_mode), .Y(path_top_a));
  NAND2x2_ASAP7_75t_R \u_hub.u_clock_top_a.u_join  (.A(path_top_a), .B(path_top_a), .Y(clk_top_a));
  BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk_top_a), .Y(clk_top_a_leaf));
  ICGx1_ASAP7_75t_R gate (.CLK(clk_top_a_leaf), .ENA(1'b1), .SE(scan_en), .GCLK(clk_top_a_gated));

  // chain 0: top A, the block's segment on part0, top A again without a lockup latch
  SDFHx1_ASAP7_75t_R t0 (.CLK(clk_top_a_leaf), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  chains_block u_part0 (.clk(clk_part0), .scan_en(scan_en), .scan_in(q0), .scan_out(segment_out));
  SDFHx1_ASAP7_75t_R t1 (.CLK(clk_top_a_leaf), .D(1'b0), .SE(scan_en), .SI(segment_out), .QN(q1));
  BUFx2_ASAP7_75t_R output0 (.A(q1), .Y(scan_out[0]));

  // chain 1: top A alone, with a lockup latch inside the group
  SDFHx1_ASAP7_75t_R t2 (.CLK(clk_top_a_gated), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_R t3 (.CLK(clk_top_a_gated), .D(1'b0), .SE(scan_en), .SI(q2), .QN(q3));
  DLLx1_ASAP7_75t_R lockup (.CLK(clk_top_a_leaf), .D(q3), .Q(latch_q));
  SDFHx1_ASAP7_75t_R t4 (.CLK(clk_top_a_gated), .D(1'b0), .SE(scan_en), .SI(latch_q), .QN(q4));
  SDFHx1_ASAP7_75t_R t5 (.CLK(clk_top_a_gated), .D(1'b0), .SE(scan_en), .SI(q4), .QN(q5));
  BUFx2_ASAP7_75t_R output1 (.A(q5), .Y(scan_out[1]));

  // a flop of the stagger loop, kept out of the chains
  DFFHQNx1_ASAP7_75t_R \u_hub.u_loop.step  (.CLK(scan_clk), .D(loop_q), .QN(loop_q));
endmodule
