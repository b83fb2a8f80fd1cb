// NAND cell for the project's own simulations

`ifndef NAND2X2_RISE_PS
`define NAND2X2_RISE_PS 0
`endif
`ifndef NAND2X2_FALL_PS
`define NAND2X2_FALL_PS 0
`endif

module NAND2x2_ASAP7_75t_R (
  input  wire  A,
  input  wire  B,
  output wire  Y
);

  // take the output edge delays from the corner the bench sets
  assign #(`NAND2X2_RISE_PS * 1ps, `NAND2X2_FALL_PS * 1ps) Y = ~(A & B);

endmodule
