// Record register

module hb_record_reg (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          adv,

  input  logic          word_valid,
  input  logic          word_last,
  input  logic [255:0]  attr,
  input  logic [767:0]  positions,

  output logic          record_valid,
  output logic          record_last,
  output logic [1023:0] record
);

  logic [1023:0] record_next;

  // join positions and attributes, record i = {attr, z, y, x} of atom i
  for (genvar i = 0; i < 8; i++) begin : g_join
    assign record_next[128*i +: 128] = {attr[32*i +: 32], positions[96*i +: 96]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (adv) begin
      record_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      record_last <= word_last;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_chunk
    hb_pipe_reg #(.WIDTH(128)) u_data (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (adv & word_valid),
      .d      (record_next[128*c +: 128]),
      .q      (record[128*c +: 128])
    );
  end

endmodule
