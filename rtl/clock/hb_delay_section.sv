// Switchable delay section

module hb_delay_section #(
  parameter int PAIRS = 1
) (
  input  logic a,
  input  logic sel,
  input  logic sel_n,
  output logic y
);

  logic [PAIRS:0] node;
  logic           long_n;
  logic           short_n;

  assign node[0] = a;

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    hb_delay_pair u_pair (
      .a(node[i]),
      .y(node[i+1])
    );
  end

  // select with gates whose unused input is held, so that each arc has one delay
  NAND2x1_ASAP7_75t_R u_long (
    .A(node[PAIRS]),
    .B(sel),
    .Y(long_n)
  );

  NAND2x1_ASAP7_75t_R u_short (
    .A(a),
    .B(sel_n),
    .Y(short_n)
  );

  NAND2x1_ASAP7_75t_R u_join (
    .A(long_n),
    .B(short_n),
    .Y(y)
  );

endmodule
