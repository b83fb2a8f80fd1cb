// Force times scale, rounded

module hb_multiplier (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:1]  load,
  input  logic [31:0] force_in,
  input  logic [31:0] scale,
  input  logic        pass_data,
  output logic [31:0] velocity_step
);

  // The force is taken as unsigned here, and the sign is paid back in
  // stage 3 by subtracting scale * 2^32. Every row of the product is then
  // non-negative, so each group fits its carry-save rows in 40 bits.
  // With pass_data the scale must be zero, and the force rides through as
  // a product of force * 2^32, so load data needs no registers of its own.
  localparam int GROUPS = 4;
  localparam int GROUP_ROWS = 8;
  localparam int GROUP_WIDTH = 40;

  // Stage 1: partial products, eight rows per group
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_sum;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_carry;
  logic [31:0]                        sign_fix;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int EXTRA = (g == GROUPS - 1) ? 1 : 0;

    logic [GROUP_ROWS+EXTRA-1:0][GROUP_WIDTH-1:0] rows;

    for (genvar r = 0; r < GROUP_ROWS; r++) begin : g_row
      logic [GROUP_WIDTH-1:0] product;

      assign product = {8'd0, scale & {32{force_in[GROUP_ROWS*g+r]}}};
      assign rows[r] = product << r;
    end

    // add the rounding half and the passed data in the top group
    if (EXTRA == 1) begin : g_round
      assign rows[GROUP_ROWS] = {pass_data ? force_in : 32'd0, 8'h80};
    end

    hb_csa_tree #(
      .ROWS (GROUP_ROWS + EXTRA),
      .WIDTH(GROUP_WIDTH)
    ) u_tree (
      .rows  (rows),
      .result({group_carry[g], group_sum[g]})
    );
  end

  assign sign_fix = force_in[31] ? scale : 32'd0;

  logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_sum_1;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_carry_1;
  logic [31:0]                        sign_fix_1;

  hb_pipe_reg #(
    .WIDTH(2 * GROUPS * GROUP_WIDTH + 32)
  ) u_stage_1 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (load[1]),
    .d      ({group_sum, group_carry, sign_fix}),
    .q      ({group_sum_1, group_carry_1, sign_fix_1})
  );

  // Stage 2: merge the groups, carry out of the low half
  logic [2*GROUPS-1:0][63:0] merge_rows;
  logic [63:0]               merge_sum;
  logic [63:0]               merge_carry;
  logic [32:0]               low_half;

  for (genvar g = 0; g < GROUPS; g++) begin : g_merge
    assign merge_rows[2*g] = {{(64-GROUP_WIDTH){1'b0}}, group_sum_1[g]} << (GROUP_ROWS * g);
    assign merge_rows[2*g+1] = {{(64-GROUP_WIDTH){1'b0}}, group_carry_1[g]} << (GROUP_ROWS * g);
  end

  hb_csa_tree #(
    .ROWS (2 * GROUPS),
    .WIDTH(64)
  ) u_merge (
    .rows  (merge_rows),
    .result({merge_carry, merge_sum})
  );

  assign low_half = {1'b0, merge_sum[31:0]} + {1'b0, merge_carry[31:0]};

  logic [31:0] high_sum_2;
  logic [31:0] high_carry_2;
  logic        low_carry_2;
  logic [31:0] sign_fix_2;

  hb_pipe_reg #(
    .WIDTH(97)
  ) u_stage_2 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (load[2]),
    .d      ({merge_sum[63:32], merge_carry[63:32], low_half[32], sign_fix_1}),
    .q      ({high_sum_2, high_carry_2, low_carry_2, sign_fix_2})
  );

  // Stage 3: high half plus low carry, minus the sign fix
  logic [31:0] final_sum;
  logic [31:0] final_majority;
  logic [32:0] step;

  assign final_sum = high_sum_2 ^ high_carry_2 ^ ~sign_fix_2;
  assign final_majority = (high_sum_2 & high_carry_2) | (high_sum_2 & ~sign_fix_2) | (high_carry_2 & ~sign_fix_2);

  // add the one of the negation through the carry input
  assign step = {final_sum, 1'b1} + {final_majority[30:0], low_carry_2, 1'b1};

  hb_pipe_reg #(
    .WIDTH(32)
  ) u_stage_3 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (load[3]),
    .d      (step[32:1]),
    .q      (velocity_step)
  );

endmodule
