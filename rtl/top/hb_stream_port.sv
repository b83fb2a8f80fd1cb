// Stream stage and port skid

module hb_stream_port #(
  parameter int SLICES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_live,

  input  logic              source_avail,
  input  logic [SLICES-1:0] source_slice_avail,
  input  logic              source_last,
  input  logic [1023:0]     source_data,
  output logic              source_take,

  output logic              port_valid,
  input  logic              port_ready,
  output logic              port_last,
  output logic [1023:0]     port_data
);

  localparam int SLICE_WIDTH = 1024 / SLICES;

  logic          stage_valid;
  logic          stage_last;
  logic [1023:0] stage_data;
  logic          stage_room;
  logic          stage_move;
  logic          spare_valid;
  logic          spare_last;
  logic          spare_load;
  logic [1023:0] spare_data;
  logic          port_valid_q;
  logic          port_free;
  logic          port_load;
  logic [1023:0] port_next;

  // The stage moves on the skid's registered room alone, so the port's
  // ready reaches only the hold enables and flags of the skid.
  assign stage_room = ~stage_valid | ~spare_valid;
  assign stage_move = stage_valid & ~spare_valid;
  assign source_take = source_avail & stage_room;

  assign port_free = port_ready | ~port_valid_q;
  assign port_load = port_free & (spare_valid | stage_move);
  assign spare_load = stage_move & ~port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      spare_valid <= 1'b0;
      port_valid_q <= 1'b0;
    end else begin
      stage_valid <= source_take | (stage_valid & ~stage_move);
      spare_valid <= spare_load | (spare_valid & ~port_free);
      port_valid_q <= port_load | (port_valid_q & ~port_ready);
    end
  end

  // The data registers load through enables, not clock gates. A gate's
  // enable is due a subtree's insertion delay before the flops' edge, which
  // the ready's budget cannot give.
  always_ff @(posedge clk) begin
    if (source_take) begin
      stage_last <= source_last;
    end
  end

  // Each 64-bit slice of the stage loads on its own copy of the source's
  // availability, so that no one net drives all 1,024 enables.
  for (genvar s = 0; s < SLICES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (source_slice_avail[s] & stage_room) begin
        stage_data[SLICE_WIDTH*s +: SLICE_WIDTH] <= source_data[SLICE_WIDTH*s +: SLICE_WIDTH];
      end
    end
  end

  // spare, filled when the port refuses the stage's beat
  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_last <= stage_last;
    end
  end

  hb_enable_reg #(.WIDTH(1024)) u_spare (
    .clk (clk),
    .load(spare_load),
    .d   (stage_data),
    .q   (spare_data)
  );

  // port register, from the spare first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_last <= 1'b0;
    end else if (port_load) begin
      port_last <= spare_valid ? spare_last : stage_last;
    end
  end

  assign port_next = spare_valid ? spare_data : stage_data;

  hb_enable_reg #(.WIDTH(1024)) u_port (
    .clk (clk),
    .load(port_load),
    .d   (port_next),
    .q   (port_data)
  );

  assign port_valid = port_valid_q & port_live;

endmodule
