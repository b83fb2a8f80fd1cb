// Pass status

module hb_pass_status
  import hb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_live,
  input  logic       adv,

  input  logic       record_valid,
  input  logic       record_last,
  input  logic [3:0] chk_valid,
  input  logic [3:0] chk_flag,

  input  logic       pp_taken_last,
  input  logic       ex_taken_last,

  output logic       ex_pass_done,
  output logic       ex_rebuild
);

  // flags trail the record register by this many advancing edges
  localparam int LAG = PART_CHK_LATENCY - PART_UPD_LATENCY;

  logic [3:0] flag_valid_q;
  logic [3:0] flag_q;
  logic       end_mark [LAG+1];
  logic       flag_any;
  logic       flags_sum;
  logic       flags_done;
  logic       pass_flag;
  logic       pp_done;
  logic       ex_done;
  logic       fire;
  logic       pass_done_q;

  // land the partitions' flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_valid_q <= 4'd0;
    end else if (adv) begin
      flag_valid_q <= chk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv) begin
      flag_q <= chk_flag;
    end
  end

  // track the last word of the pass to the flag landing stage
  assign end_mark[0] = record_valid & record_last;

  for (genvar s = 1; s <= LAG; s++) begin : g_mark
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        end_mark[s] <= 1'b0;
      end else if (adv) begin
        end_mark[s] <= end_mark[s-1];
      end
    end
  end

  // gather the pass's flags
  assign flag_any = |(flag_valid_q & flag_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_sum <= 1'b0;
      flags_done <= 1'b0;
      pass_flag <= 1'b0;
    end else begin
      if (adv && end_mark[LAG]) begin
        flags_sum <= 1'b0;
        pass_flag <= flags_sum | flag_any;
      end else if (adv) begin
        flags_sum <= flags_sum | flag_any;
      end
      flags_done <= (flags_done & ~fire) | (adv & end_mark[LAG]);
    end
  end

  // wait for beat 127 on both streams
  assign fire = flags_done & pp_done & ex_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pp_done <= 1'b0;
      ex_done <= 1'b0;
      pass_done_q <= 1'b0;
      ex_rebuild <= 1'b0;
    end else begin
      pp_done <= (pp_done & ~fire) | pp_taken_last;
      ex_done <= (ex_done & ~fire) | ex_taken_last;
      pass_done_q <= fire;
      if (fire) begin
        ex_rebuild <= pass_flag;
      end
    end
  end

  assign ex_pass_done = pass_done_q & port_live;

endmodule
