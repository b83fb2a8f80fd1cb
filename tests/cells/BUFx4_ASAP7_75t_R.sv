// Buffer cell for the project's own simulations

module BUFx4_ASAP7_75t_R (
  input  wire  A,
  output wire  Y
);

  // take the output edge delays from the corner the bench sets, or none
`ifdef BUF_RISE_PS
  assign #(`BUF_RISE_PS * 1ps, `BUF_FALL_PS * 1ps) Y = A;
`else
  assign Y = A;
`endif

endmodule
