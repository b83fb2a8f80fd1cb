// Inverter cell for the project's own simulations

module INVx1_ASAP7_75t_R (
  input  wire  A,
  output wire  Y
);

  // take the output edge delays from the corner the bench sets, or none
`ifdef INV_RISE_PS
  assign #(`INV_RISE_PS * 1ps, `INV_FALL_PS * 1ps) Y = ~A;
`else
  assign Y = ~A;
`endif

endmodule
