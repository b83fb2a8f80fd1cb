// Flip-flop cell for the project's own simulations

`ifndef DFF_CLK_Q_PS
`define DFF_CLK_Q_PS 0
`endif

module DFFHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  // store on the rising edge and drive the complement
  always @(posedge CLK) begin
    QN <= #(`DFF_CLK_Q_PS * 1ps) ~D;
  end

endmodule
