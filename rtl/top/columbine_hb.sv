// Columbine-HB atom home buffer

module columbine_hb
  import hb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [2:0]    in_tag,
  input  logic [767:0]  in_data,

  output logic          pp_valid,
  input  logic          pp_ready,
  output logic          pp_last,
  output logic [1023:0] pp_data,

  output logic          ex_valid,
  input  logic          ex_ready,
  output logic          ex_last,
  output logic [1023:0] ex_data,
  output logic          ex_pass_done,
  output logic          ex_rebuild,

  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  localparam int CONTROL_WIDTH = 13;

  logic clk_part [4];
  logic clk_top_a;
  logic clk_top_b;
  logic rst_sync_n;
  logic rst_a_n;
  logic rst_b_n;
  logic adv_root;
  logic adv_a;
  logic adv_b;
  logic flush;
  logic clear_n;
  logic adv_input;

  logic         head_take;
  logic         head_data;
  logic         head_scale;
  logic         head_threshold;
  logic         head_attr;
  logic [1:0]   head_tag;
  logic [6:0]   head_row;
  logic [6:0]   word_count;
  logic [767:0] head_bits;

  logic [CONTROL_WIDTH-1:0] head_control;
  logic [CONTROL_WIDTH-1:0] slot1_control;
  logic [CONTROL_WIDTH-1:0] slot2_control;
  logic [767:0] slot1_bits;
  logic [767:0] slot2_bits;
  logic         slot1_data;
  logic         slot1_scale;
  logic         slot1_threshold;
  logic         slot2_data;
  logic         slot2_scale;
  logic         slot2_threshold;
  logic [1:0]   slot2_tag;
  logic [6:0]   slot2_word;
  logic         slot2_last;

  logic [255:0] attr_q;
  logic [255:0] scale;

  logic         frc_valid [4];
  logic [2:0]   frc_kind [4];
  logic [6:0]   frc_word [4];
  logic [191:0] frc_data [4];
  logic [63:0]  frc_scale [4];
  logic [767:0] upd_pos;
  logic [3:0]   chk_valid;
  logic [3:0]   chk_flag;

  logic          late_valid;
  logic          late_last;
  logic [255:0]  late_attr;
  logic          record_valid;
  logic          record_last;
  logic [1023:0] record;
  logic [2:0]    write_ptr;
  logic [2:0]    pp_read_ptr;
  logic [2:0]    ex_read_ptr;

  // Clocks, groups and reset synchronizer. The top's flops are split between
  // the two shift groups by count: group A takes the input side up to the
  // record register, group B the output buffer and both stream ports.
  hb_clock_hub u_hub (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .clk_part0 (clk_part[0]),
    .clk_top_a (clk_top_a),
    .clk_part1 (clk_part[1]),
    .clk_part2 (clk_part[2]),
    .clk_top_b (clk_top_b),
    .clk_part3 (clk_part[3]),
    .rst_sync_n(rst_sync_n)
  );

  hb_reset_dist u_reset (
    .clk_a     (clk_top_a),
    .clk_b     (clk_top_b),
    .rst_sync_n(rst_sync_n),
    .rst_a_n   (rst_a_n),
    .rst_b_n   (rst_b_n)
  );

  hb_advance u_advance (
    .clk_a      (clk_top_a),
    .clk_b      (clk_top_b),
    .rst_a_n    (rst_a_n),
    .rst_b_n    (rst_b_n),
    .write_ptr  (write_ptr),
    .pp_read_ptr(pp_read_ptr),
    .ex_read_ptr(ex_read_ptr),
    .adv_root   (adv_root),
    .adv_a      (adv_a),
    .adv_b      (adv_b)
  );

  // force bus, cycle 0
  hb_input_stage u_input (
    .clk           (clk_top_a),
    .rst_n         (rst_a_n),
    .port_live     (rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .adv           (adv_a),
    .flush         (flush),
    .clear_n       (clear_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_tag        (in_tag),
    .in_data       (in_data),
    .head_take     (head_take),
    .head_data     (head_data),
    .head_scale    (head_scale),
    .head_threshold(head_threshold),
    .head_attr     (head_attr),
    .head_tag      (head_tag),
    .head_row      (head_row),
    .word_count    (word_count),
    .head_bits     (head_bits)
  );

  // slots 1 and 2 also move while a reset flushes them
  assign adv_input = adv_a | flush;

  assign head_control = {head_take & head_data,
                         head_take & head_scale,
                         head_take & head_threshold,
                         head_tag,
                         word_count,
                         word_count == 7'(WORDS - 1)};

  // attribute read, cycle 1
  hb_slot_reg #(.CONTROL_WIDTH(CONTROL_WIDTH)) u_slot1 (
    .clk        (clk_top_a),
    .rst_n      (clear_n),
    .scan_en    (scan_en),
    .adv        (adv_input),
    .carry_data (head_take & (head_data | head_scale | head_threshold)),
    .control_in (head_control),
    .data_in    (head_bits),
    .control_out(slot1_control),
    .data_out   (slot1_bits)
  );

  assign slot1_data = slot1_control[12];
  assign slot1_scale = slot1_control[11];
  assign slot1_threshold = slot1_control[10];

  hb_attr_table u_attr (
    .clk       (clk_top_a),
    .rst_n     (rst_a_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .adv       (adv_a),
    .head_take (head_take),
    .head_data (head_data),
    .head_attr (head_attr),
    .head_row  (head_row),
    .word_count(word_count),
    .row_data  (head_bits[287:32]),
    .attr_q    (attr_q)
  );

  // attribute register, cycle 2
  hb_slot_reg #(.CONTROL_WIDTH(CONTROL_WIDTH)) u_slot2 (
    .clk        (clk_top_a),
    .rst_n      (clear_n),
    .scan_en    (scan_en),
    .adv        (adv_input),
    .carry_data (slot1_data | slot1_scale | slot1_threshold),
    .control_in (slot1_control),
    .data_in    (slot1_bits),
    .control_out(slot2_control),
    .data_out   (slot2_bits)
  );

  assign slot2_data = slot2_control[12];
  assign slot2_scale = slot2_control[11];
  assign slot2_threshold = slot2_control[10];
  assign slot2_tag = slot2_control[9:8];
  assign slot2_word = slot2_control[7:1];
  assign slot2_last = slot2_control[0];

  // scale lookup into the distribution registers
  hb_scale_table u_scale (
    .clk        (clk_top_a),
    .scan_en    (scan_en),
    .adv        (adv_input),
    .write      (slot2_scale),
    .write_type (slot2_bits[13:8]),
    .write_scale(slot2_bits[63:32]),
    .attr       (attr_q),
    .scale      (scale)
  );

  // distribution, cycle 3, and partitions, cycles 4 to 9
  for (genvar k = 0; k < 4; k++) begin : g_part
    hb_force_dist u_dist (
      .clk           (clk_top_a),
      .rst_n         (rst_a_n),
      .scan_en       (scan_en),
      .adv           (adv_a),
      .word_data     (slot2_data),
      .word_threshold(slot2_threshold),
      .word_tag      (slot2_tag),
      .word_index    (slot2_word),
      .word_slice    (slot2_bits[192*k +: 192]),
      .threshold     (slot2_bits[95:32]),
      .scale_pair    (scale[64*k +: 64]),
      .frc_valid     (frc_valid[k]),
      .frc_kind      (frc_kind[k]),
      .frc_word      (frc_word[k]),
      .frc_data      (frc_data[k]),
      .frc_scale     (frc_scale[k])
    );
  end

  hb_partition u_part0 (
    .clk      (clk_part[0]),
    .rst_n    (rst_a_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (6'd0),
    .scan_out (),
    .adv      (adv_root),
    .frc_valid(frc_valid[0]),
    .frc_kind (frc_kind[0]),
    .frc_word (frc_word[0]),
    .frc_data (frc_data[0]),
    .frc_scale(frc_scale[0]),
    .upd_valid(),
    .upd_pos  (upd_pos[191:0]),
    .chk_valid(chk_valid[0]),
    .chk_flag (chk_flag[0])
  );

  hb_partition u_part1 (
    .clk      (clk_part[1]),
    .rst_n    (rst_a_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (6'd0),
    .scan_out (),
    .adv      (adv_root),
    .frc_valid(frc_valid[1]),
    .frc_kind (frc_kind[1]),
    .frc_word (frc_word[1]),
    .frc_data (frc_data[1]),
    .frc_scale(frc_scale[1]),
    .upd_valid(),
    .upd_pos  (upd_pos[383:192]),
    .chk_valid(chk_valid[1]),
    .chk_flag (chk_flag[1])
  );

  hb_partition u_part2 (
    .clk      (clk_part[2]),
    .rst_n    (rst_b_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (6'd0),
    .scan_out (),
    .adv      (adv_root),
    .frc_valid(frc_valid[2]),
    .frc_kind (frc_kind[2]),
    .frc_word (frc_word[2]),
    .frc_data (frc_data[2]),
    .frc_scale(frc_scale[2]),
    .upd_valid(),
    .upd_pos  (upd_pos[575:384]),
    .chk_valid(chk_valid[2]),
    .chk_flag (chk_flag[2])
  );

  hb_partition u_part3 (
    .clk      (clk_part[3]),
    .rst_n    (rst_b_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (6'd0),
    .scan_out (),
    .adv      (adv_root),
    .frc_valid(frc_valid[3]),
    .frc_kind (frc_kind[3]),
    .frc_word (frc_word[3]),
    .frc_data (frc_data[3]),
    .frc_scale(frc_scale[3]),
    .upd_valid(),
    .upd_pos  (upd_pos[767:576]),
    .chk_valid(chk_valid[3]),
    .chk_flag (chk_flag[3])
  );

  // attributes held to meet the partitions' positions
  hb_attr_delay u_attr_delay (
    .clk       (clk_top_a),
    .rst_n     (rst_a_n),
    .scan_en   (scan_en),
    .adv       (adv_a),
    .word_valid(slot2_data),
    .word_last (slot2_last),
    .attr      (attr_q),
    .out_valid (late_valid),
    .out_last  (late_last),
    .out_attr  (late_attr)
  );

  // records, cycle 10
  hb_record_reg u_record (
    .clk         (clk_top_a),
    .rst_n       (rst_a_n),
    .scan_en     (scan_en),
    .adv         (adv_a),
    .word_valid  (late_valid),
    .word_last   (late_last),
    .attr        (late_attr),
    .positions   (upd_pos),
    .record_valid(record_valid),
    .record_last (record_last),
    .record      (record)
  );

  // output buffer and stream stages, cycle 11, and port registers, cycle 12
  hb_output_merge u_output (
    .clk         (clk_top_b),
    .rst_n       (rst_b_n),
    .port_live   (rst_sync_n),
    .scan_en     (scan_en),
    .adv         (adv_b),
    .record_valid(record_valid),
    .record_last (record_last),
    .record      (record),
    .write_ptr   (write_ptr),
    .pp_read_ptr (pp_read_ptr),
    .ex_read_ptr (ex_read_ptr),
    .pp_valid    (pp_valid),
    .pp_ready    (pp_ready),
    .pp_last     (pp_last),
    .pp_data     (pp_data),
    .ex_valid    (ex_valid),
    .ex_ready    (ex_ready),
    .ex_last     (ex_last),
    .ex_data     (ex_data)
  );

  hb_pass_status u_pass (
    .clk          (clk_top_b),
    .rst_n        (rst_b_n),
    .port_live    (rst_sync_n),
    .adv          (adv_b),
    .record_valid (record_valid),
    .record_last  (record_last),
    .chk_valid    (chk_valid),
    .chk_flag     (chk_flag),
    .pp_taken_last(pp_valid & pp_ready & pp_last),
    .ex_taken_last(ex_valid & ex_ready & ex_last),
    .ex_pass_done (ex_pass_done),
    .ex_rebuild   (ex_rebuild)
  );

  // chains are stitched in the netlist
  assign scan_out = 32'd0;

endmodule
