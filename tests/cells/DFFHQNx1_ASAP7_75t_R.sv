// Flip-flop cell for the project's own simulations

module DFFHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  // store on the rising edge and drive the complement
  always @(posedge CLK) begin
`ifdef DFF_CLK_Q_PS
    QN <= #(`DFF_CLK_Q_PS * 1ps) ~D;
`else
    QN <= ~D;
`endif
  end

endmodule
