// Reset synchronizer bypass

module hb_reset_bypass (
  input  logic synced_n,
  input  logic direct_n,
  input  logic test_mode,
  output logic reset_n
);

  logic test_mode_n;
  logic path0_n;
  logic path1_n;

  // Build the multiplexer from kit cells, so that the case analysis on
  // test_mode cuts rst_n off in functional mode. Synthesis turned a plain
  // multiplexer into a gate with a consensus term, through which rst_n
  // still reached the reset registers.
  INVx1_ASAP7_75t_R u_sel_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  NAND2x1_ASAP7_75t_R u_path0 (
    .A(synced_n),
    .B(test_mode_n),
    .Y(path0_n)
  );

  NAND2x1_ASAP7_75t_R u_path1 (
    .A(direct_n),
    .B(test_mode),
    .Y(path1_n)
  );

  NAND2x1_ASAP7_75t_R u_join (
    .A(path0_n),
    .B(path1_n),
    .Y(reset_n)
  );

endmodule
