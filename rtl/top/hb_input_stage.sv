// Force bus input stage

module hb_input_stage
  import hb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_live,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         adv,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [2:0]   in_tag,
  input  logic [767:0] in_data,

  output logic         flush,
  output logic         clear_n,

  output logic         head_take,
  output logic         head_data,
  output logic         head_scale,
  output logic         head_threshold,
  output logic         head_attr,
  output logic [1:0]   head_tag,
  output logic [6:0]   head_row,
  output logic [6:0]   word_count,
  output logic [767:0] head_bits
);

  localparam int SLICE = 192;

  logic         ready_q;
  logic         transfer;
  logic         port_valid;
  logic [5:0]   in_kind;
  logic [5:0]   port_kind;
  logic [767:0] port_bits;

  logic [1:0]   skid_count;
  logic         skid_write_ptr;
  logic         skid_read_ptr;
  logic [5:0]   skid_kind [2];
  logic [767:0] skid_bits [2];
  logic [1:0]   skid_count_next;
  logic         skid_load [2];

  logic         head_valid;
  logic [5:0]   head_kind;
  logic         from_skid;
  logic         to_skid;
  logic         bubble;
  logic         ready_next;
  logic [4:0]   reset_age;
  logic         go;

  // count only what the source sees taken
  assign transfer = in_valid & in_ready;

  // A reset first flushes the waiting words for five edges, so that the
  // CONFIG words among them are written and the data words dropped, and
  // clears the word state only after that. Stalled streams can keep words
  // waiting here and in slots 1 and 2 for any length of time. In test mode
  // the words hold scan data and no memory is written, so the reset clears
  // at once.
  always_ff @(posedge clk) begin
    reset_age <= {reset_age[3:0], rst_n};
  end

  assign flush = ~rst_n & (|reset_age) & ~test_mode;
  assign clear_n = rst_n | ((|reset_age) & ~test_mode);
  assign go = adv | flush;

  // port register, loaded whenever the block is ready
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer;
    end
  end

  // decode the tag and configuration target ahead of the port register
  assign in_kind[5] = ~in_tag[2];
  assign in_kind[4] = (in_tag == TAG_CONFIG) && (in_data[1:0] == CFG_SCALE);
  assign in_kind[3] = (in_tag == TAG_CONFIG) && (in_data[1:0] == CFG_THRESHOLD);
  assign in_kind[2] = (in_tag == TAG_CONFIG) && (in_data[1:0] == CFG_ATTR_ROW);
  assign in_kind[1:0] = in_tag[1:0];

  hb_pipe_reg #(.WIDTH(6)) u_port_kind (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (ready_q),
    .d      (in_kind),
    .q      (port_kind)
  );

  for (genvar s = 0; s < 4; s++) begin : g_port_slice
    hb_pipe_reg #(.WIDTH(SLICE)) u_port_bits (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (ready_q),
      .d      (in_data[SLICE*s +: SLICE]),
      .q      (port_bits[SLICE*s +: SLICE])
    );
  end

  // select the oldest word
  assign from_skid = skid_count != 2'd0;
  assign head_valid = from_skid | port_valid;
  assign head_kind = from_skid ? skid_kind[skid_read_ptr] : port_kind;
  assign head_bits = from_skid ? skid_bits[skid_read_ptr] : port_bits;

  assign head_data = head_kind[5] & ~flush;
  assign head_scale = head_kind[4];
  assign head_threshold = head_kind[3];
  assign head_attr = head_kind[2];
  assign head_tag = head_kind[1:0];
  assign head_row = head_bits[14:8];

  assign head_take = go & head_valid & ~bubble;

  // park the port word in the skid when it does not leave
  assign to_skid = port_valid & ~(head_take & ~from_skid);
  assign skid_count_next = skid_count + {1'b0, to_skid} - {1'b0, head_take & from_skid};
  assign skid_load[0] = to_skid & (skid_write_ptr == 1'b0);
  assign skid_load[1] = to_skid & (skid_write_ptr == 1'b1);

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      skid_count <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write_ptr <= skid_write_ptr ^ to_skid;
      skid_read_ptr <= skid_read_ptr ^ (head_take & from_skid);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    hb_pipe_reg #(.WIDTH(6)) u_skid_kind (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (skid_load[e]),
      .d      (port_kind),
      .q      (skid_kind[e])
    );

    for (genvar s = 0; s < 4; s++) begin : g_slice
      hb_pipe_reg #(.WIDTH(SLICE)) u_skid_bits (
        .clk    (clk),
        .scan_en(scan_en),
        .load   (skid_load[e]),
        .d      (port_bits[SLICE*s +: SLICE]),
        .q      (skid_bits[e][SLICE*s +: SLICE])
      );
    end
  end

  // count data words of the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 7'd0;
    end else if (head_take && head_data) begin
      word_count <= word_count + 7'd1;
    end
  end

  // At one lane each data word is followed by an empty slot, in which the
  // partition lane handles the word's second atom.
  if (LANES == 1) begin : g_bubble
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bubble <= 1'b0;
      end else if (adv) begin
        bubble <= head_take & head_data;
      end
    end

    assign ready_next = (skid_count_next + {1'b0, transfer} <= 2'd1) & ~(transfer & ~in_tag[2]);
  end else begin : g_no_bubble
    assign bubble = 1'b0;
    assign ready_next = skid_count_next + {1'b0, transfer} <= 2'd1;
  end

  // Take a word only while the skid has room for it and for the port word
  // ahead of it, whatever the pipeline does in the meantime.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign in_ready = ready_q & port_live;

endmodule
