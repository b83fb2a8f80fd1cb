// Word slot register

module hb_slot_reg #(
  parameter int CONTROL_WIDTH = 8,
  parameter int DATA_WIDTH = 768
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     adv,
  input  logic                     carry_data,
  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic [DATA_WIDTH-1:0]    data_in,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [DATA_WIDTH-1:0]    data_out
);

  localparam int CHUNK = 192;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_out <= '0;
    end else if (adv) begin
      control_out <= control_in;
    end
  end

  // load the payload only for a word that carries one
  for (genvar c = 0; c < DATA_WIDTH / CHUNK; c++) begin : g_chunk
    hb_pipe_reg #(.WIDTH(CHUNK)) u_data (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (adv & carry_data),
      .d      (data_in[CHUNK*c +: CHUNK]),
      .q      (data_out[CHUNK*c +: CHUNK])
    );
  end

endmodule
