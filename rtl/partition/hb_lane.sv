// Lane: integrate one atom and check its displacement

module hb_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [8:1]  load,

  // stage 0
  input  logic [95:0] force_in,
  input  logic [95:0] scale,
  input  logic        pass_data,

  // stage 1, memory outputs
  input  logic [95:0] velocity_read,
  input  logic [95:0] position_read,

  // stage 3
  input  logic        take_velocity,
  input  logic        take_position,
  input  logic        integrate,

  // stage 4
  output logic [95:0] velocity_new,
  output logic [95:0] position_new,

  // stage 5
  output logic [95:0] position,
  input  logic [95:0] reference_read,

  // stage 6
  output logic [95:0] position_6,

  // stage 8
  input  logic [63:0] threshold,
  output logic        over
);

  // Stages 1 to 3: velocity step of each axis
  logic [95:0] step_3;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    hb_multiplier u_multiplier (
      .clk          (clk),
      .scan_en      (scan_en),
      .load         (load[3:1]),
      .force_in     (force_in[32*a +: 32]),
      .scale        (scale[32*a +: 32]),
      .pass_data    (pass_data),
      .velocity_step(step_3[32*a +: 32])
    );
  end

  // Stage 2: capture the memory outputs
  logic [95:0] velocity_2;
  logic [95:0] position_2;

  hb_pipe_reg #(
    .WIDTH(192)
  ) u_stage_2 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (load[2]),
    .d      ({velocity_read, position_read}),
    .q      ({velocity_2, position_2})
  );

  logic [95:0] velocity_3;
  logic [95:0] position_3;

  hb_pipe_reg #(
    .WIDTH(192)
  ) u_stage_3 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (load[3]),
    .d      ({velocity_2, position_2}),
    .q      ({velocity_3, position_3})
  );

  // Stage 4: saturating velocity add, or the loaded data
  logic [95:0] velocity_d;
  logic [95:0] position_d;

  for (genvar a = 0; a < 3; a++) begin : g_velocity
    logic [31:0] velocity;
    logic [31:0] step;
    logic [31:0] total;
    logic        overflow;
    logic [31:0] saturated;

    assign velocity = velocity_3[32*a +: 32];
    assign step = step_3[32*a +: 32];
    assign total = velocity + step;
    assign overflow = (velocity[31] == step[31]) && (total[31] != velocity[31]);
    assign saturated = overflow ? {velocity[31], {31{~velocity[31]}}} : total;

    assign velocity_d[32*a +: 32] = take_velocity ? step : saturated;
    assign position_d[32*a +: 32] = take_position ? step : position_3[32*a +: 32];
  end

  logic [95:0] position_4;
  logic [2:0]  integrate_4;

  // keep a copy of integrate per axis to spare the adders a wide fan-out
  hb_pipe_reg #(
    .WIDTH(195)
  ) u_stage_4 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (load[4]),
    .d      ({velocity_d, position_d, {3{integrate}}}),
    .q      ({velocity_new, position_4, integrate_4})
  );

  // Stage 5: position add, modulo the box
  for (genvar a = 0; a < 3; a++) begin : g_position
    logic [31:0] velocity;

    assign velocity = integrate_4[a] ? velocity_new[32*a +: 32] : 32'd0;
    assign position_new[32*a +: 32] = position_4[32*a +: 32] + velocity;
  end

  hb_pipe_reg #(
    .WIDTH(96)
  ) u_stage_5 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (load[5]),
    .d      (position_new),
    .q      (position)
  );

  // Stage 6: new position beside the reference read
  logic [95:0] reference_6;

  hb_pipe_reg #(
    .WIDTH(192)
  ) u_stage_6 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (load[6]),
    .d      ({position, reference_read}),
    .q      ({position_6, reference_6})
  );

  // Stages 7 to 9: squares, sum and compare
  hb_check u_check (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (load[8:7]),
    .position (position_6),
    .reference(reference_6),
    .threshold(threshold),
    .over     (over)
  );

endmodule
