// Inverter cell for the project's own simulations

`ifndef INV_RISE_PS
`define INV_RISE_PS 0
`endif
`ifndef INV_FALL_PS
`define INV_FALL_PS 0
`endif

module INVx1_ASAP7_75t_R (
  input  wire  A,
  output wire  Y
);

  // take the output edge delays from the corner the bench sets
  assign #(`INV_RISE_PS * 1ps, `INV_FALL_PS * 1ps) Y = ~A;

endmodule
