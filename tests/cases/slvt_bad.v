// Block with three SLVT cells in ten

module slvt_bad (a, b, y);
  input a;
  input b;
  output y;

  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

  NAND2x1_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  NAND2x1_ASAP7_75t_L u4 (.A(n3), .B(a), .Y(n4));
  INVx1_ASAP7_75t_L u5 (.A(n4), .Y(n5));
  NAND2x1_ASAP7_75t_R u6 (.A(n5), .B(b), .Y(n6));
  INVx1_ASAP7_75t_R u7 (.A(n6), .Y(n7));
  NAND2x1_ASAP7_75t_R u8 (.A(n7), .B(n1), .Y(n8));
  INVx1_ASAP7_75t_R u9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R u10 (.A(n9), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  FILLER_ASAP7_75t_R fill1 ();
endmodule
