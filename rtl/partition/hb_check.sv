// Displacement check

module hb_check (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [8:7]  load,
  input  logic [95:0] position,
  input  logic [95:0] reference,
  input  logic [63:0] threshold,
  output logic        over
);

  // Stage 7: displacement, folded to a magnitude. A negative d is kept as
  // its one's complement plus a flag, and the missing one is added back as
  // an extra row of the square, since (a + 1)^2 = a^2 + 2a + 1.
  logic [2:0][31:0] folded;
  logic [2:0]       negative;

  for (genvar a = 0; a < 3; a++) begin : g_fold
    logic [31:0] displacement;

    assign displacement = position[32*a +: 32] - reference[32*a +: 32];
    assign negative[a] = displacement[31];
    assign folded[a] = displacement ^ {32{displacement[31]}};
  end

  logic [2:0][31:0] folded_7;
  logic [2:0]       negative_7;

  hb_pipe_reg #(
    .WIDTH(99)
  ) u_stage_7 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (load[7]),
    .d      ({folded, negative}),
    .q      ({folded_7, negative_7})
  );

  // Stage 8: square of each axis down to two rows
  logic [5:0][63:0] square_rows;

  for (genvar a = 0; a < 3; a++) begin : g_square
    hb_square u_square (
      .value  (folded_7[a]),
      .add_one(negative_7[a]),
      .result (square_rows[2*a +: 2])
    );
  end

  logic [5:0][63:0] square_rows_8;

  hb_pipe_reg #(
    .WIDTH(384)
  ) u_stage_8 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (load[8]),
    .d      (square_rows),
    .q      (square_rows_8)
  );

  // Compare: the sum exceeds the threshold exactly when sum + ~threshold
  // carries out of bit 63
  logic [6:0][64:0] compare_rows;
  logic [64:0]      compare_sum;
  logic [64:0]      compare_carry;
  logic [64:0]      total;

  for (genvar r = 0; r < 6; r++) begin : g_compare
    assign compare_rows[r] = {1'b0, square_rows_8[r]};
  end

  assign compare_rows[6] = {1'b0, ~threshold};

  hb_csa_tree #(
    .ROWS (7),
    .WIDTH(65)
  ) u_tree (
    .rows  (compare_rows),
    .result({compare_carry, compare_sum})
  );

  assign total = compare_sum + compare_carry;
  assign over = total[64];

endmodule
