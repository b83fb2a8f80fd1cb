// Register file macro model

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] store [128];

  // read port, data held until the next enabled edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= store[raddr_in];
    end
  end

  // write port, one mask bit per data bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      store[waddr_in] <= (store[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
