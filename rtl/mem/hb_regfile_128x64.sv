// Position and velocity memory

module hb_regfile_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic blocked;

  // keep the macro idle in shift and capture
  assign blocked = scan_en | test_mode;

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .wdata_in (write_data),
    .raddr_in (read_address),
    .waddr_in (write_address),
    .wmask_in (write_mask),
    .wen_in   (write_enable & ~blocked),
    .ren_in   (read_enable & ~blocked),
    .wclk     (clk),
    .rclk     (clk)
  );

endmodule
