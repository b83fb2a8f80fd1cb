// Per-type scale table

module hb_scale_table (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         adv,

  input  logic         write,
  input  logic [5:0]   write_type,
  input  logic [31:0]  write_scale,

  input  logic [255:0] attr,
  output logic [255:0] scale
);

  logic [31:0] entry [64];

  // write entries in word order, at the stage of the lookups
  for (genvar t = 0; t < 64; t++) begin : g_entry
    hb_pipe_reg #(.WIDTH(32)) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (adv & write & (write_type == 6'(t))),
      .d      (write_scale),
      .q      (entry[t])
    );
  end

  // look up each atom's type, attribute bits 23:18
  for (genvar a = 0; a < 8; a++) begin : g_lookup
    assign scale[32*a +: 32] = entry[attr[32*a+18 +: 6]];
  end

endmodule
