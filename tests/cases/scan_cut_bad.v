// Partition with one scan flop and one clock gate off scan_en

module hb_partition (adv, chk_flag, chk_valid, clk, frc_valid, rst_n, scan_en, test_mode, upd_valid, frc_data,
  frc_kind, frc_scale, frc_word, scan_in, scan_out, upd_pos);
  input adv;
  output chk_flag;
  output chk_valid;
  input clk;
  input frc_valid;
  input rst_n;
  input scan_en;
  input test_mode;
  output upd_valid;
  input [191:0] frc_data;
  input [2:0] frc_kind;
  input [63:0] frc_scale;
  input [6:0] frc_word;
  input [5:0] scan_in;
  output [5:0] scan_out;
  output [191:0] upd_pos;

  wire gclk_good, gclk_bad;
  wire q00, q01, q02, q10, q11, q12, q20, q21, q22, q30, q31, q32, q40, q41, q42, q50, q51, q52;

  // the gate of chain 1 is open in shift; the gate of chain 4 has its SE tied low
  ICGx1_ASAP7_75t_R u_gate_good (.CLK(clk), .ENA(adv), .SE(scan_en), .GCLK(gclk_good));
  ICGx1_ASAP7_75t_R u_gate_bad (.CLK(clk), .ENA(frc_valid), .SE(1'b0), .GCLK(gclk_bad));

  // chain 0
  SDFHx1_ASAP7_75t_R f00 (.CLK(clk), .D(frc_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q00));
  SDFHx1_ASAP7_75t_R f01 (.CLK(clk), .D(frc_data[1]), .SE(scan_en), .SI(q00), .QN(q01));
  SDFHx1_ASAP7_75t_R f02 (.CLK(clk), .D(frc_data[2]), .SE(scan_en), .SI(q01), .QN(q02));
  BUFx2_ASAP7_75t_R output0 (.A(q02), .Y(scan_out[0]));

  // chain 1, behind the open gate
  SDFHx1_ASAP7_75t_R f10 (.CLK(gclk_good), .D(frc_data[8]), .SE(scan_en), .SI(scan_in[1]), .QN(q10));
  SDFHx1_ASAP7_75t_R f11 (.CLK(gclk_good), .D(frc_data[9]), .SE(scan_en), .SI(q10), .QN(q11));
  SDFHx1_ASAP7_75t_R f12 (.CLK(gclk_good), .D(frc_data[10]), .SE(scan_en), .SI(q11), .QN(q12));
  BUFx2_ASAP7_75t_R output1 (.A(q12), .Y(scan_out[1]));

  // chain 2: f21 has its SE tied low, so it takes D in shift
  SDFHx1_ASAP7_75t_R f20 (.CLK(clk), .D(frc_data[16]), .SE(scan_en), .SI(scan_in[2]), .QN(q20));
  SDFHx1_ASAP7_75t_R f21 (.CLK(clk), .D(frc_data[17]), .SE(1'b0), .SI(q20), .QN(q21));
  SDFHx1_ASAP7_75t_R f22 (.CLK(clk), .D(frc_data[18]), .SE(scan_en), .SI(q21), .QN(q22));
  BUFx2_ASAP7_75t_R output2 (.A(q22), .Y(scan_out[2]));

  // chain 3
  SDFHx1_ASAP7_75t_R f30 (.CLK(clk), .D(frc_data[24]), .SE(scan_en), .SI(scan_in[3]), .QN(q30));
  SDFHx1_ASAP7_75t_R f31 (.CLK(clk), .D(frc_data[25]), .SE(scan_en), .SI(q30), .QN(q31));
  SDFHx1_ASAP7_75t_R f32 (.CLK(clk), .D(frc_data[26]), .SE(scan_en), .SI(q31), .QN(q32));
  BUFx2_ASAP7_75t_R output3 (.A(q32), .Y(scan_out[3]));

  // chain 4, behind the gate with SE tied low
  SDFHx1_ASAP7_75t_R f40 (.CLK(gclk_bad), .D(frc_data[32]), .SE(scan_en), .SI(scan_in[4]), .QN(q40));
  SDFHx1_ASAP7_75t_R f41 (.CLK(gclk_bad), .D(frc_data[33]), .SE(scan_en), .SI(q40), .QN(q41));
  SDFHx1_ASAP7_75t_R f42 (.CLK(gclk_bad), .D(frc_data[34]), .SE(scan_en), .SI(q41), .QN(q42));
  BUFx2_ASAP7_75t_R output4 (.A(q42), .Y(scan_out[4]));

  // chain 5
  SDFHx1_ASAP7_75t_R f50 (.CLK(clk), .D(frc_data[40]), .SE(scan_en), .SI(scan_in[5]), .QN(q50));
  SDFHx1_ASAP7_75t_R f51 (.CLK(clk), .D(frc_data[41]), .SE(scan_en), .SI(q50), .QN(q51));
  SDFHx1_ASAP7_75t_R f52 (.CLK(clk), .D(frc_data[42]), .SE(scan_en), .SI(q51), .QN(q52));
  BUFx2_ASAP7_75t_R output5 (.A(q52), .Y(scan_out[5]));
endmodule
