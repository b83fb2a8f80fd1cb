// Matched inverter pair

module hb_delay_pair (
  input  logic a,
  output logic y
);

  logic mid;

  INVx1_ASAP7_75t_R u_first (
    .A(a),
    .Y(mid)
  );

  INVx1_ASAP7_75t_R u_second (
    .A(mid),
    .Y(y)
  );

endmodule
