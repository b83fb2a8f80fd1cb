// Record merge, output buffer and stream ports

module hb_output_merge
  import hb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_live,
  input  logic          scan_en,
  input  logic          adv,

  input  logic          word_valid,
  input  logic          word_last,
  input  logic [255:0]  attr,
  input  logic [767:0]  positions,

  output logic          record_valid,
  output logic          record_last,
  output logic [2:0]    write_ptr,
  output logic [2:0]    pp_read_ptr,
  output logic [2:0]    ex_read_ptr,

  output logic          pp_valid,
  input  logic          pp_ready,
  output logic          pp_last,
  output logic [1023:0] pp_data,

  output logic          ex_valid,
  input  logic          ex_ready,
  output logic          ex_last,
  output logic [1023:0] ex_data
);

  localparam int DEPTH = 4;

  logic [1023:0] record_next;
  logic [1023:0] record;
  logic          write_now;

  logic [1023:0] entry [DEPTH];
  logic          entry_last [DEPTH];

  logic          pp_pending;
  logic          pp_avail;
  logic          pp_load;
  logic [1023:0] pp_source;
  logic          pp_source_last;
  logic          pp_valid_q;

  logic          ex_pending;
  logic          ex_avail;
  logic          ex_skid_room;
  logic          ex_stage_move;
  logic          ex_stage_load;
  logic          ex_port_free;
  logic          ex_port_load;
  logic          ex_spare_load;
  logic          ex_spare_valid;
  logic          ex_spare_last;
  logic [1023:0] ex_spare_data;
  logic [1023:0] ex_source;
  logic          ex_source_last;
  logic          ex_stage_valid;
  logic          ex_stage_last;
  logic [1023:0] ex_stage_data;
  logic          ex_valid_q;

  // join positions and attributes, record i = {attr, z, y, x} of atom i
  for (genvar i = 0; i < 8; i++) begin : g_record
    assign record_next[128*i +: 128] = {attr[32*i +: 32], positions[96*i +: 96]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (adv) begin
      record_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      record_last <= word_last;
    end
  end

  for (genvar c = 0; c < 1024 / 128; c++) begin : g_record_reg
    hb_pipe_reg #(.WIDTH(128)) u_record (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (adv & word_valid),
      .d      (record_next[128*c +: 128]),
      .q      (record[128*c +: 128])
    );
  end

  // write every record into the buffer as the pipeline advances
  assign write_now = adv & record_valid;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_now && write_ptr[1:0] == 2'(e)) begin
        entry_last[e] <= record_last;
      end
    end

    for (genvar c = 0; c < 1024 / 128; c++) begin : g_chunk
      hb_pipe_reg #(.WIDTH(128)) u_entry (
        .clk    (clk),
        .scan_en(scan_en),
        .load   (write_now & (write_ptr[1:0] == 2'(e))),
        .d      (record[128*c +: 128]),
        .q      (entry[e][128*c +: 128])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
    end else if (write_now) begin
      write_ptr <= write_ptr + 3'd1;
    end
  end

  // Each stream reads the oldest record it has not sent, or takes the
  // record being written when it has sent all the others.
  assign pp_pending = pp_read_ptr != write_ptr;
  assign pp_avail = pp_pending | write_now;
  assign pp_source = pp_pending ? entry[pp_read_ptr[1:0]] : record;
  assign pp_source_last = pp_pending ? entry_last[pp_read_ptr[1:0]] : record_last;

  // pair-pipeline port, held in the cycle of a refused beat
  assign pp_load = pp_avail & (pp_ready | ~pp_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pp_valid_q <= 1'b0;
      pp_read_ptr <= 3'd0;
    end else begin
      pp_valid_q <= pp_avail | (pp_valid_q & ~pp_ready);
      pp_read_ptr <= pp_read_ptr + {2'd0, pp_load};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pp_last <= 1'b0;
    end else if (pp_load) begin
      pp_last <= pp_source_last;
    end
  end

  // The port data loads through an enable, not a clock gate. A gate's
  // enable is due a subtree's insertion delay before the flops' edge, which
  // the 418 ps left to pp_ready cannot give.
  always_ff @(posedge clk) begin
    if (pp_load) begin
      pp_data <= pp_source;
    end
  end

  assign pp_valid = pp_valid_q & port_live;

  // Export stage in mid-band, then a two-entry skid at the east edge: the
  // port register and a spare. The stage moves on the skid's registered
  // room alone, so ex_ready only reaches the registers beside its pin.
  assign ex_pending = ex_read_ptr != write_ptr;
  assign ex_avail = ex_pending | write_now;
  assign ex_source = ex_pending ? entry[ex_read_ptr[1:0]] : record;
  assign ex_source_last = ex_pending ? entry_last[ex_read_ptr[1:0]] : record_last;

  assign ex_skid_room = ~ex_spare_valid;
  assign ex_stage_move = ex_stage_valid & ex_skid_room;
  assign ex_stage_load = ex_avail & (~ex_stage_valid | ex_skid_room);
  assign ex_port_free = ex_ready | ~ex_valid_q;
  assign ex_port_load = ex_port_free & (ex_spare_valid | ex_stage_move);
  assign ex_spare_load = ex_stage_move & ~ex_port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_stage_valid <= 1'b0;
      ex_spare_valid <= 1'b0;
      ex_valid_q <= 1'b0;
      ex_read_ptr <= 3'd0;
    end else begin
      ex_stage_valid <= ex_stage_load | (ex_stage_valid & ~ex_stage_move);
      ex_spare_valid <= ex_spare_load | (ex_spare_valid & ~ex_port_free);
      ex_valid_q <= ex_port_load | (ex_valid_q & ~ex_ready);
      ex_read_ptr <= ex_read_ptr + {2'd0, ex_stage_load};
    end
  end

  always_ff @(posedge clk) begin
    if (ex_stage_load) begin
      ex_stage_last <= ex_source_last;
    end
  end

  always_ff @(posedge clk) begin
    if (ex_spare_load) begin
      ex_spare_last <= ex_stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_last <= 1'b0;
    end else if (ex_port_load) begin
      ex_last <= ex_spare_valid ? ex_spare_last : ex_stage_last;
    end
  end

  // stage and skid data load through enables, for the same reason
  always_ff @(posedge clk) begin
    if (ex_stage_load) begin
      ex_stage_data <= ex_source;
    end
  end

  always_ff @(posedge clk) begin
    if (ex_spare_load) begin
      ex_spare_data <= ex_stage_data;
    end
  end

  always_ff @(posedge clk) begin
    if (ex_port_load) begin
      ex_data <= ex_spare_valid ? ex_spare_data : ex_stage_data;
    end
  end

  assign ex_valid = ex_valid_q & port_live;

endmodule
