// Force distribution register of one partition

module hb_force_dist
  import hb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         adv,

  input  logic         word_data,
  input  logic         word_threshold,
  input  logic [1:0]   word_tag,
  input  logic [6:0]   word_index,
  input  logic [191:0] word_slice,
  input  logic [63:0]  threshold,
  input  logic [63:0]  scale_pair,

  output logic         frc_valid,
  output logic [2:0]   frc_kind,
  output logic [6:0]   frc_word,
  output logic [191:0] frc_data,
  output logic [63:0]  frc_scale
);

  logic [191:0] data_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frc_valid <= 1'b0;
    end else if (adv) begin
      frc_valid <= word_data | word_threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      frc_kind <= word_threshold ? KIND_THRESHOLD : {1'b0, word_tag};
      frc_word <= word_index;
    end
  end

  // send a threshold write in the low bits of every partition's slot
  assign data_next = word_threshold ? {word_slice[191:64], threshold} : word_slice;

  hb_pipe_reg #(.WIDTH(192)) u_data (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (adv & (word_data | word_threshold)),
    .d      (data_next),
    .q      (frc_data)
  );

  hb_pipe_reg #(.WIDTH(64)) u_scale (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (adv & word_data),
    .d      (scale_pair),
    .q      (frc_scale)
  );

endmodule
