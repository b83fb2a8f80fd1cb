// Carry-save adder tree

module hb_csa_tree #(
  parameter int ROWS  = 8,
  parameter int WIDTH = 64
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [1:0][WIDTH-1:0]      result
);

  // Rows left after each level of 3:2 compressors
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  // Compress three rows into two at each level. The totals never exceed
  // WIDTH bits, so the carry shifted out at the top is always zero.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = level_rows[l][3*g];
      assign b = level_rows[l][3*g+1];
      assign c = level_rows[l][3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign level_rows[l+1][2*g] = a ^ b ^ c;
      assign level_rows[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level_rows[l+1][r-GROUPS] = level_rows[l][r];
    end

    for (genvar r = COUNT - GROUPS; r < ROWS; r++) begin : g_unused
      assign level_rows[l+1][r] = '0;
    end
  end

  assign result = level_rows[LEVELS][1:0];

endmodule
