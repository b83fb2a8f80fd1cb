// Attribute delay line

module hb_attr_delay
  import hb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         adv,

  input  logic         word_valid,
  input  logic         word_last,
  input  logic [255:0] attr,

  output logic         out_valid,
  output logic         out_last,
  output logic [255:0] out_attr
);

  // Hold the row until the partitions return the word's positions, which
  // is one stage for the frc register and the partition's own latency.
  localparam int STAGES = PART_UPD_LATENCY + 2;

  logic         valid [STAGES+1];
  logic         last [STAGES+1];
  logic [255:0] row [STAGES+1];

  assign valid[0] = word_valid;
  assign last[0] = word_last;
  assign row[0] = attr;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
      end else if (adv) begin
        valid[s] <= valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      if (adv) begin
        last[s] <= last[s-1];
      end
    end

    hb_pipe_reg #(.WIDTH(256)) u_row (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (adv & valid[s-1]),
      .d      (row[s-1]),
      .q      (row[s])
    );
  end

  assign out_valid = valid[STAGES];
  assign out_last = last[STAGES];
  assign out_attr = row[STAGES];

endmodule
