// Clock multiplexer

module hb_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;
  logic path0_n;
  logic path1_n;

  INVx1_ASAP7_75t_R u_sel_inv (
    .A(sel),
    .Y(sel_n)
  );

  NAND2x1_ASAP7_75t_R u_path0 (
    .A(clk0),
    .B(sel_n),
    .Y(path0_n)
  );

  NAND2x1_ASAP7_75t_R u_path1 (
    .A(clk1),
    .B(sel),
    .Y(path1_n)
  );

  NAND2x2_ASAP7_75t_R u_join (
    .A(path0_n),
    .B(path1_n),
    .Y(clk_out)
  );

endmodule
