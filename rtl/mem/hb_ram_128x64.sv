// Reference position memory

module hb_ram_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic blocked;

  // keep the macro idle in shift and capture
  assign blocked = scan_en | test_mode;

  fakeram7_128x64 u_macro (
    .rd_out (read_data),
    .wd_in  (write_data),
    .addr_in(address),
    .we_in  (write_enable),
    .ce_in  (enable & ~blocked),
    .clk    (clk)
  );

endmodule
