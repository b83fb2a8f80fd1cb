// Advance root

module hb_advance (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a_n,
  input  logic       rst_b_n,

  input  logic [2:0] write_ptr,
  input  logic [2:0] pp_read_ptr,
  input  logic [2:0] ex_read_ptr,

  output logic       adv_root,
  output logic       adv_a,
  output logic       adv_b
);

  localparam int DEPTH = 4;

  logic [2:0] pp_held;
  logic [2:0] ex_held;
  logic [2:0] held;
  logic [3:0] worst;

  // entries that each stream has still to read
  assign pp_held = write_ptr - pp_read_ptr;
  assign ex_held = write_ptr - ex_read_ptr;
  assign held = (pp_held > ex_held) ? pp_held : ex_held;

  // A decision here lets the record stage write two edges later, after the
  // writes already granted by adv_b and adv_root, and no stream may read
  // meanwhile. Advance only if the buffer then still has a free entry.
  assign worst = {1'b0, held} + {3'd0, adv_b} + {3'd0, adv_root} + 4'd1;

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      adv_root <= 1'b0;
      adv_b <= 1'b0;
    end else begin
      adv_root <= worst <= 4'(DEPTH);
      adv_b <= adv_root;
    end
  end

  // copy for the input side, equal to adv_b in every cycle
  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      adv_a <= 1'b0;
    end else begin
      adv_a <= adv_root;
    end
  end

endmodule
