// Square of a 32-bit magnitude

module hb_square (
  input  logic [31:0]      value,
  input  logic             add_one,
  output logic [1:0][63:0] result
);

  // Row i holds value[i] at bit 2i and value[i] & value[j] at bit i+j+1
  // for every j above i. Rows i and i+16 never overlap for i from 1 to 15,
  // so they share one row, which leaves 17 rows and the correction.
  logic [31:0][63:0] triangle;

  for (genvar i = 0; i < 32; i++) begin : g_triangle
    logic [63:0] upper;

    assign upper = {32'd0, value} >> (i + 1);
    assign triangle[i] = value[i] ? ((upper << (2 * i + 2)) | (64'd1 << (2 * i))) : 64'd0;
  end

  logic [17:0][63:0] rows;

  assign rows[0] = triangle[0];
  assign rows[1] = triangle[16];

  for (genvar i = 1; i < 16; i++) begin : g_pack
    assign rows[i+1] = triangle[i] | triangle[i+16];
  end

  // add 2a + 1 when the magnitude is one above the folded value
  assign rows[17] = add_one ? {31'd0, value, 1'b1} : 64'd0;

  hb_csa_tree #(
    .ROWS (18),
    .WIDTH(64)
  ) u_tree (
    .rows  (rows),
    .result(result)
  );

endmodule
