// Stagger delay unit

module hb_delay_unit #(
  parameter int BASE_PAIRS = 14
) (
  input  logic       a,
  input  logic [5:0] coarse,
  input  logic [5:0] coarse_n,
  input  logic       extra,
  input  logic       extra_n,
  output logic       y
);

  logic [BASE_PAIRS:0] base;
  logic [6:0]          stage;

  // fixed part
  assign base[0] = a;

  for (genvar i = 0; i < BASE_PAIRS; i++) begin : g_base
    hb_delay_pair u_pair (
      .a(base[i]),
      .y(base[i+1])
    );
  end

  // binary-weighted sections, one shared setting
  assign stage[0] = base[BASE_PAIRS];

  for (genvar i = 0; i < 6; i++) begin : g_coarse
    hb_delay_section #(
      .PAIRS(2 ** i)
    ) u_section (
      .a    (stage[i]),
      .sel  (coarse[i]),
      .sel_n(coarse_n[i]),
      .y    (stage[i+1])
    );
  end

  // one extra pair for this unit alone
  hb_delay_section #(
    .PAIRS(1)
  ) u_fine (
    .a    (stage[6]),
    .sel  (extra),
    .sel_n(extra_n),
    .y    (y)
  );

endmodule
