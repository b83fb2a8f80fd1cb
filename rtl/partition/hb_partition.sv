// Atom partition

module hb_partition
  import hb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic         adv,
  input  logic         frc_valid,
  input  logic [2:0]   frc_kind,
  input  logic [6:0]   frc_word,
  input  logic [191:0] frc_data,
  input  logic [63:0]  frc_scale,
  output logic         upd_valid,
  output logic [191:0] upd_pos,
  output logic         chk_valid,
  output logic         chk_flag
);

  localparam logic [1:0] FORCE    = TAG_FORCE[1:0];
  localparam logic [1:0] REBUILD  = TAG_REBUILD[1:0];
  localparam logic [1:0] LOAD_POS = TAG_LOAD_POS[1:0];
  localparam logic [1:0] LOAD_VEL = TAG_LOAD_VEL[1:0];

  // The chains are stitched into the netlist
  assign scan_out = '0;

  // Port registers for reset and advance
  logic reset_n_q;
  logic advance;

  // Hold the pipeline still while the reset is low. After a test session
  // the advance and slot flops hold scan data, and a memory write from them
  // on the first functional edge would change the stored atoms.
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    advance <= adv & rst_n;
  end

  // Slot state per stage. A slot holds a data word, a threshold write or
  // nothing. With one lane, a data word takes two slots, and the second
  // (half) carries atom 1 through the empty slot that follows every word.
  logic [8:0] data_slot;
  logic [8:0] threshold_slot;
  logic [8:0] half_slot;
  logic [7:0] busy;
  logic [8:1] load;
  logic       second_half;

  assign busy = data_slot[7:0] | threshold_slot[7:0];

  for (genvar k = 1; k < 9; k++) begin : g_load
    assign load[k] = advance & busy[k-1];
  end

  assign second_half = (LANES == 1) && data_slot[0] && !half_slot[0];

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      data_slot <= '0;
      threshold_slot <= '0;
      half_slot <= '0;
    end else if (advance) begin
      data_slot[0] <= second_half || (frc_valid && !frc_kind[2]);
      threshold_slot[0] <= !second_half && frc_valid && (frc_kind == KIND_THRESHOLD);
      half_slot[0] <= second_half;
      data_slot[8:1] <= data_slot[7:0];
      threshold_slot[8:1] <= threshold_slot[7:0];
      half_slot[8:1] <= half_slot[7:0];
    end
  end

  // Input register. Load data and threshold writes pass the multipliers
  // with a scale of zero, which is set here, ahead of the register.
  logic [191:0] data_in;
  logic [63:0]  scale_in;
  logic         frc_pass;
  logic [191:0] data_0;
  logic [63:0]  scale_0;
  logic [2:0][63:0] scale_copies;
  logic [1:0]   kind_0;
  logic [6:0]   word_0;

  assign data_in[191:96] = frc_data[191:96];
  assign data_in[95:0] = second_half ? data_0[191:96] : frc_data[95:0];
  assign frc_pass = frc_kind[1] || (frc_kind == KIND_THRESHOLD);
  assign scale_in[63:32] = frc_pass ? 32'd0 : frc_scale[63:32];
  assign scale_in[31:0] = second_half ? scale_0[63:32] : (frc_pass ? 32'd0 : frc_scale[31:0]);

  // Keep one copy of the scale per axis, since each scale bit feeds a row
  // of every partial product and one register cannot drive all three axes
  // in time.
  hb_pipe_reg #(
    .WIDTH(384)
  ) u_input_data (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (advance & (frc_valid | second_half)),
    .d      ({data_in, {3{scale_in}}}),
    .q      ({data_0, scale_copies})
  );

  assign scale_0 = scale_copies[0];

  hb_pipe_reg #(
    .WIDTH(9)
  ) u_input_tag (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (advance & frc_valid & ~second_half),
    .d      ({frc_kind[1:0], frc_word}),
    .q      ({kind_0, word_0})
  );

  // Kind and word address along the pipeline
  logic [8:0][1:0] kind;
  logic [5:0][6:0] word;

  assign kind[0] = kind_0;
  assign word[0] = word_0;

  for (genvar k = 1; k < 9; k++) begin : g_tag
    if (k < 6) begin : g_with_word
      hb_pipe_reg #(
        .WIDTH(9)
      ) u_tag (
        .clk    (clk),
        .scan_en(scan_en),
        .load   (load[k]),
        .d      ({kind[k-1], word[k-1]}),
        .q      ({kind[k], word[k]})
      );
    end else begin : g_kind_only
      hb_pipe_reg #(
        .WIDTH(2)
      ) u_tag (
        .clk    (clk),
        .scan_en(scan_en),
        .load   (load[k]),
        .d      (kind[k-1]),
        .q      (kind[k])
      );
    end
  end

  // Decoded controls
  logic pass_data;
  logic take_velocity;
  logic take_position;
  logic integrate;
  logic read_state;
  logic velocity_write;
  logic reference_access;
  logic reference_write;
  logic position_write;
  logic check;

  assign pass_data = threshold_slot[0] | kind[0][1];
  assign take_velocity = !threshold_slot[3] && (kind[3] == LOAD_VEL);
  assign take_position = threshold_slot[3] || (kind[3] == LOAD_POS);
  assign integrate = !threshold_slot[3] && !kind[3][1];

  assign read_state = advance && data_slot[0] && !half_slot[0];
  assign velocity_write = advance && data_slot[4] && (kind[4] != LOAD_POS);
  assign reference_write = (kind[4] == REBUILD) || (kind[4] == LOAD_POS);
  assign position_write = advance && data_slot[5] && (kind[5] != LOAD_VEL);
  assign check = (kind[8] == FORCE) || (kind[8] == LOAD_VEL);

  // With one lane the reference word is read in the first slot of a word
  // and written in the second, once both halves are known
  if (LANES == 2) begin : g_reference_two
    assign reference_access = advance && data_slot[4];
  end else begin : g_reference_one
    assign reference_access = advance && data_slot[4] && (reference_write == half_slot[4]);
  end

  // Memories
  logic [2:0][63:0] velocity_read;
  logic [2:0][63:0] position_read;
  logic [2:0][63:0] reference_read;
  logic [2:0][63:0] velocity_data;
  logic [2:0][63:0] position_data;
  logic [2:0][63:0] reference_data;
  logic [63:0]      velocity_mask;
  logic [63:0]      position_mask;

  hb_regfile_128x64 u_pos_x (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (read_state),
    .read_address (word[0]),
    .read_data    (position_read[0]),
    .write_enable (position_write),
    .write_address(word[5]),
    .write_data   (position_data[0]),
    .write_mask   (position_mask)
  );

  hb_regfile_128x64 u_pos_y (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (read_state),
    .read_address (word[0]),
    .read_data    (position_read[1]),
    .write_enable (position_write),
    .write_address(word[5]),
    .write_data   (position_data[1]),
    .write_mask   (position_mask)
  );

  hb_regfile_128x64 u_pos_z (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (read_state),
    .read_address (word[0]),
    .read_data    (position_read[2]),
    .write_enable (position_write),
    .write_address(word[5]),
    .write_data   (position_data[2]),
    .write_mask   (position_mask)
  );

  hb_regfile_128x64 u_vel_x (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (read_state),
    .read_address (word[0]),
    .read_data    (velocity_read[0]),
    .write_enable (velocity_write),
    .write_address(word[4]),
    .write_data   (velocity_data[0]),
    .write_mask   (velocity_mask)
  );

  hb_regfile_128x64 u_vel_y (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (read_state),
    .read_address (word[0]),
    .read_data    (velocity_read[1]),
    .write_enable (velocity_write),
    .write_address(word[4]),
    .write_data   (velocity_data[1]),
    .write_mask   (velocity_mask)
  );

  hb_regfile_128x64 u_vel_z (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read_enable  (read_state),
    .read_address (word[0]),
    .read_data    (velocity_read[2]),
    .write_enable (velocity_write),
    .write_address(word[4]),
    .write_data   (velocity_data[2]),
    .write_mask   (velocity_mask)
  );

  hb_ram_128x64 u_ref_x (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .enable      (reference_access),
    .write_enable(reference_write),
    .address     (word[4]),
    .write_data  (reference_data[0]),
    .read_data   (reference_read[0])
  );

  hb_ram_128x64 u_ref_y (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .enable      (reference_access),
    .write_enable(reference_write),
    .address     (word[4]),
    .write_data  (reference_data[1]),
    .read_data   (reference_read[1])
  );

  hb_ram_128x64 u_ref_z (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .enable      (reference_access),
    .write_enable(reference_write),
    .address     (word[4]),
    .write_data  (reference_data[2]),
    .read_data   (reference_read[2])
  );

  // Lanes
  logic [LANES-1:0][95:0] lane_velocity_read;
  logic [LANES-1:0][95:0] lane_position_read;
  logic [LANES-1:0][95:0] lane_reference_read;
  logic [LANES-1:0][95:0] lane_velocity;
  logic [LANES-1:0][95:0] lane_position_new;
  logic [LANES-1:0][95:0] lane_position;
  logic [LANES-1:0][95:0] lane_position_6;
  logic [LANES-1:0]       lane_over;
  logic [63:0]            threshold;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    hb_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .load          (load[8:1]),
      .force_in      (data_0[96*l +: 96]),
      .scale         ({scale_copies[2][32*l +: 32], scale_copies[1][32*l +: 32], scale_copies[0][32*l +: 32]}),
      .pass_data     (pass_data),
      .velocity_read (lane_velocity_read[l]),
      .position_read (lane_position_read[l]),
      .take_velocity (take_velocity),
      .take_position (take_position),
      .integrate     (integrate),
      .velocity_new  (lane_velocity[l]),
      .position_new  (lane_position_new[l]),
      .position      (lane_position[l]),
      .reference_read(lane_reference_read[l]),
      .position_6    (lane_position_6[l]),
      .threshold     (threshold),
      .over          (lane_over[l])
    );
  end

  // Memory halves to lanes and back
  if (LANES == 2) begin : g_two
    for (genvar a = 0; a < 3; a++) begin : g_axis
      for (genvar l = 0; l < 2; l++) begin : g_half
        assign lane_velocity_read[l][32*a +: 32] = velocity_read[a][32*l +: 32];
        assign lane_position_read[l][32*a +: 32] = position_read[a][32*l +: 32];
        assign lane_reference_read[l][32*a +: 32] = reference_read[a][32*l +: 32];
      end

      assign velocity_data[a] = {lane_velocity[1][32*a +: 32], lane_velocity[0][32*a +: 32]};
      assign position_data[a] = {lane_position[1][32*a +: 32], lane_position[0][32*a +: 32]};
      assign reference_data[a] = {lane_position_new[1][32*a +: 32], lane_position_new[0][32*a +: 32]};
    end

    assign velocity_mask = '1;
    assign position_mask = '1;
    assign upd_pos = {lane_position[1], lane_position[0]};
  end else begin : g_one
    logic [95:0] position_held;

    for (genvar a = 0; a < 3; a++) begin : g_axis
      assign lane_velocity_read[0][32*a +: 32] = half_slot[1] ? velocity_read[a][63:32] : velocity_read[a][31:0];
      assign lane_position_read[0][32*a +: 32] = half_slot[1] ? position_read[a][63:32] : position_read[a][31:0];
      assign lane_reference_read[0][32*a +: 32] = half_slot[5] ? reference_read[a][63:32] : reference_read[a][31:0];

      assign velocity_data[a] = {2{lane_velocity[0][32*a +: 32]}};
      assign position_data[a] = {2{lane_position[0][32*a +: 32]}};
      assign reference_data[a] = {lane_position_new[0][32*a +: 32], lane_position[0][32*a +: 32]};
    end

    // write each half of a word through the mask
    assign velocity_mask = half_slot[4] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    assign position_mask = half_slot[5] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    // keep atom 0 while atom 1 takes the lane's position register
    hb_pipe_reg #(
      .WIDTH(96)
    ) u_position_held (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (advance & data_slot[4] & half_slot[4]),
      .d      (lane_position[0]),
      .q      (position_held)
    );

    assign upd_pos = {lane_position[0], position_held};
  end

  // Threshold, carried to the compare stage in word order
  logic [63:0] threshold_7;
  logic [63:0] threshold_8;

  hb_pipe_reg #(
    .WIDTH(64)
  ) u_threshold_7 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (advance & threshold_slot[6]),
    .d      (lane_position_6[0][63:0]),
    .q      (threshold_7)
  );

  hb_pipe_reg #(
    .WIDTH(64)
  ) u_threshold_8 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (advance & threshold_slot[7]),
    .d      (threshold_7),
    .q      (threshold_8)
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      threshold <= '0;
    end else if (advance && threshold_slot[8]) begin
      threshold <= threshold_8;
    end
  end

  // Results
  logic over;
  logic last_slot;

  assign over = check && (|lane_over);
  assign last_slot = data_slot[8] && (LANES == 2 || half_slot[8]);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      upd_valid <= 1'b0;
      chk_valid <= 1'b0;
    end else if (advance) begin
      upd_valid <= data_slot[4] && (LANES == 2 || half_slot[4]);
      chk_valid <= last_slot;
    end
  end

  if (LANES == 2) begin : g_flag_two
    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        chk_flag <= 1'b0;
      end else if (advance && last_slot) begin
        chk_flag <= over;
      end
    end
  end else begin : g_flag_one
    logic over_held;

    // keep atom 0's flag for the word's second slot
    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        over_held <= 1'b0;
        chk_flag <= 1'b0;
      end else if (advance && data_slot[8]) begin
        if (half_slot[8]) begin
          chk_flag <= over || over_held;
        end else begin
          over_held <= over;
        end
      end
    end
  end

endmodule
