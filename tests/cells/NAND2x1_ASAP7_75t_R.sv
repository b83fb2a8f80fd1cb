// NAND cell for the project's own simulations

module NAND2x1_ASAP7_75t_R (
  input  wire  A,
  input  wire  B,
  output wire  Y
);

  // take the output edge delays from the corner the bench sets, or none
`ifdef NAND_RISE_PS
  assign #(`NAND_RISE_PS * 1ps, `NAND_FALL_PS * 1ps) Y = ~(A & B);
`else
  assign Y = ~(A & B);
`endif

endmodule
