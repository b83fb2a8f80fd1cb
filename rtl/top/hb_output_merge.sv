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

  logic          write_now;
  logic [1023:0] entry [DEPTH];
  logic          entry_last [DEPTH];

  logic          pp_pending;
  logic          pp_avail;
  logic          pp_take;
  logic [1023:0] pp_source;
  logic          pp_source_last;

  logic          ex_pending;
  logic          ex_avail;
  logic          ex_take;
  logic [1023:0] ex_source;
  logic          ex_source_last;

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

  assign ex_pending = ex_read_ptr != write_ptr;
  assign ex_avail = ex_pending | write_now;
  assign ex_source = ex_pending ? entry[ex_read_ptr[1:0]] : record;
  assign ex_source_last = ex_pending ? entry_last[ex_read_ptr[1:0]] : record_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pp_read_ptr <= 3'd0;
      ex_read_ptr <= 3'd0;
    end else begin
      pp_read_ptr <= pp_read_ptr + {2'd0, pp_take};
      ex_read_ptr <= ex_read_ptr + {2'd0, ex_take};
    end
  end

  // pair-pipeline stream, stage in mid-band and skid at the north edge
  hb_stream_port u_pp_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_live   (port_live),
    .source_avail(pp_avail),
    .source_last (pp_source_last),
    .source_data (pp_source),
    .source_take (pp_take),
    .port_valid  (pp_valid),
    .port_ready  (pp_ready),
    .port_last   (pp_last),
    .port_data   (pp_data)
  );

  // export stream, stage in mid-band and skid at the east end
  hb_stream_port u_ex_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_live   (port_live),
    .source_avail(ex_avail),
    .source_last (ex_source_last),
    .source_data (ex_source),
    .source_take (ex_take),
    .port_valid  (ex_valid),
    .port_ready  (ex_ready),
    .port_last   (ex_last),
    .port_data   (ex_data)
  );

endmodule
