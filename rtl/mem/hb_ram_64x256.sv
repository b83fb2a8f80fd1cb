// Single-port SRAM, 64 rows of 256 bits

module hb_ram_64x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_enable;

  // keep the macro idle in shift and capture
  assign macro_enable = enable & ~scan_en & ~test_mode;

  fakeram7_64x256 u_ram (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
