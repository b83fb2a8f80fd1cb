// Single-port RAM macro model

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [63:0] wd_in,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  logic [63:0] store [128];

  // read when enabled without write, data held otherwise
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= store[addr_in];
    end
  end

  // write the whole word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      store[addr_in] <= wd_in;
    end
  end

endmodule
