// Single-port RAM macro model, 64 x 256

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [255:0] wd_in,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic         clk
);

  logic [255:0] store [64];

  // read when enabled without write, data held otherwise
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= store[addr_in];
    end
  end

  // write the whole row
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      store[addr_in] <= wd_in;
    end
  end

endmodule
