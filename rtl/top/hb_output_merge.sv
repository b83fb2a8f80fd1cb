// Output buffer and stream ports

module hb_output_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_live,
  input  logic          scan_en,
  input  logic          adv,

  input  logic          record_valid,
  input  logic          record_last,
  input  logic [1023:0] record,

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
  localparam int SLICES = 16;
  localparam int SLICE_WIDTH = 1024 / SLICES;
  localparam logic [DEPTH:0] TAKE_RECORD = {1'b1, DEPTH'(0)};

  logic              write_now;
  logic [2:0]        write_next;
  logic [1023:0]     entry [DEPTH];
  logic              entry_last [DEPTH];

  logic              pp_pending;
  logic              pp_avail;
  logic              pp_take;
  logic [2:0]        pp_read_next;
  logic [DEPTH:0]    pp_select_next;
  logic [SLICES-1:0] pp_slice_avail;
  logic [1023:0]     pp_source;
  logic              pp_source_last;

  logic              ex_pending;
  logic              ex_avail;
  logic              ex_take;
  logic [2:0]        ex_read_next;
  logic [DEPTH:0]    ex_select_next;
  logic [SLICES-1:0] ex_slice_avail;
  logic [1023:0]     ex_source;
  logic              ex_source_last;

  // read select: bit e for entry e, bit DEPTH for the record being written
  function automatic logic [DEPTH:0] read_select(input logic [2:0] read_pointer,
                                                 input logic [2:0] write_pointer);
    read_select = '0;
    if (read_pointer == write_pointer) begin
      read_select[DEPTH] = 1'b1;
    end else begin
      read_select[3'(read_pointer[1:0])] = 1'b1;
    end
  endfunction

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

  // step the pointers
  assign write_next = write_ptr + {2'd0, write_now};
  assign pp_read_next = pp_read_ptr + {2'd0, pp_take};
  assign ex_read_next = ex_read_ptr + {2'd0, ex_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      pp_read_ptr <= 3'd0;
      ex_read_ptr <= 3'd0;
    end else begin
      write_ptr <= write_next;
      pp_read_ptr <= pp_read_next;
      ex_read_ptr <= ex_read_next;
    end
  end

  // Each stream reads the oldest record it has not sent, or takes the
  // record being written when it has sent all the others.
  assign pp_pending = pp_read_ptr != write_ptr;
  assign pp_avail = pp_pending | write_now;
  assign pp_source_last = pp_pending ? entry_last[pp_read_ptr[1:0]] : record_last;

  assign ex_pending = ex_read_ptr != write_ptr;
  assign ex_avail = ex_pending | write_now;
  assign ex_source_last = ex_pending ? entry_last[ex_read_ptr[1:0]] : record_last;

  // The read select of each stream is decoded from the pointers' next values
  // and registered once for every 64-bit slice, so that no pointer or compare
  // drives all 1,024 stage bits. The keep attribute holds the equal copies
  // apart through synthesis.
  assign pp_select_next = read_select(pp_read_next, write_next);
  assign ex_select_next = read_select(ex_read_next, write_next);

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    (* keep *) logic [DEPTH:0] pp_select;
    (* keep *) logic [DEPTH:0] ex_select;
    logic [SLICE_WIDTH-1:0] pp_slice;
    logic [SLICE_WIDTH-1:0] ex_slice;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pp_select <= TAKE_RECORD;
        ex_select <= TAKE_RECORD;
      end else begin
        pp_select <= pp_select_next;
        ex_select <= ex_select_next;
      end
    end

    always_comb begin
      pp_slice = {SLICE_WIDTH{pp_select[DEPTH]}} & record[SLICE_WIDTH*s +: SLICE_WIDTH];
      ex_slice = {SLICE_WIDTH{ex_select[DEPTH]}} & record[SLICE_WIDTH*s +: SLICE_WIDTH];
      for (int e = 0; e < DEPTH; e++) begin
        pp_slice = pp_slice | ({SLICE_WIDTH{pp_select[e]}} & entry[e][SLICE_WIDTH*s +: SLICE_WIDTH]);
        ex_slice = ex_slice | ({SLICE_WIDTH{ex_select[e]}} & entry[e][SLICE_WIDTH*s +: SLICE_WIDTH]);
      end
    end

    assign pp_source[SLICE_WIDTH*s +: SLICE_WIDTH] = pp_slice;
    assign ex_source[SLICE_WIDTH*s +: SLICE_WIDTH] = ex_slice;

    // the slice's own copy of each stream's availability
    assign pp_slice_avail[s] = ~pp_select[DEPTH] | write_now;
    assign ex_slice_avail[s] = ~ex_select[DEPTH] | write_now;
  end

  // pair-pipeline stream, stage in mid-band and skid at the north edge
  hb_stream_port #(.SLICES(SLICES)) u_pp_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_live         (port_live),
    .source_avail      (pp_avail),
    .source_slice_avail(pp_slice_avail),
    .source_last       (pp_source_last),
    .source_data       (pp_source),
    .source_take       (pp_take),
    .port_valid        (pp_valid),
    .port_ready        (pp_ready),
    .port_last         (pp_last),
    .port_data         (pp_data)
  );

  // export stream, stage in mid-band and skid at the east end
  hb_stream_port #(.SLICES(SLICES)) u_ex_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_live         (port_live),
    .source_avail      (ex_avail),
    .source_slice_avail(ex_slice_avail),
    .source_last       (ex_source_last),
    .source_data       (ex_source),
    .source_take       (ex_take),
    .port_valid        (ex_valid),
    .port_ready        (ex_ready),
    .port_last         (ex_last),
    .port_data         (ex_data)
  );

endmodule
