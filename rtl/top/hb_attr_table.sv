// Attribute table

module hb_attr_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         adv,

  input  logic         head_take,
  input  logic         head_data,
  input  logic         head_attr,
  input  logic [6:0]   head_row,
  input  logic [6:0]   word_count,
  input  logic [255:0] row_data,

  output logic [255:0] attr_q
);

  logic         access;
  logic [6:0]   row;
  logic         read_issued;
  logic         read_upper;
  logic [255:0] read_data [2];
  logic [255:0] attr_read;

  // address the word's row, or the row that a configuration word writes
  assign access = head_take & (head_data | head_attr);
  assign row = head_attr ? head_row : word_count;

  hb_ram_64x256 u_attr0 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (access & ~row[6]),
    .write     (head_attr),
    .address   (row[5:0]),
    .write_data(row_data),
    .read_data (read_data[0])
  );

  hb_ram_64x256 u_attr1 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .enable    (access & row[6]),
    .write     (head_attr),
    .address   (row[5:0]),
    .write_data(row_data),
    .read_data (read_data[1])
  );

  // remember which macro holds the row being read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_upper <= 1'b0;
    end else if (adv) begin
      read_issued <= head_take & head_data;
      read_upper <= word_count[6];
    end
  end

  assign attr_read = read_upper ? read_data[1] : read_data[0];

  // capture the row on the next advancing edge, since the macro output
  // changes on the next read
  hb_pipe_reg #(.WIDTH(256)) u_attr_q (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (adv & read_issued),
    .d      (attr_read),
    .q      (attr_q)
  );

endmodule
