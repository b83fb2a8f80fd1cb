// Register with a load enable

// Synthesis keeps this module as a level of its own, so that the hold
// multiplexer stays the last gate before every flop. Merged into the data
// select, it would put a late load enable behind the whole select tree.
(* keep_hierarchy *)
module hb_enable_reg #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (load) begin
      q <= d;
    end
  end

endmodule
