// Shift-mode cut assertion

`timescale 1ns / 1ps

package scan_cut_pkg;

  localparam int SHOW = 8;

  // The bench sets this with scan_en
  bit shift_mode = 1'b0;

  int     flops_watched = 0;
  int     flops_checked = 0;
  int     flops_wrong = 0;
  longint flop_edges = 0;
  longint flop_mismatches = 0;
  longint flop_edges_against_d = 0;
  int     flops_against_d = 0;

  int     gates_watched = 0;
  int     gates_checked = 0;
  int     gates_wrong = 0;
  longint gate_edges = 0;
  longint gate_mismatches = 0;
  longint gate_edges_disabled = 0;
  int     gates_disabled = 0;

  int shown = 0;

  function automatic void show(input string text);
    if (shown < SHOW) begin
      $display("  cut: %s", text);
    end
    shown++;
  endfunction

endpackage

// Scan flops on one clock net: Q after a shift edge holds the SI seen
// before that edge. Every value is taken with $sampled, from before the
// edge's time step, because a zero-delay netlist changes SI and the clock
// pins in the same step. Bit k of each vector is the flop CELLS[k], and a
// value that is not 0 or 1 counts as a mismatch on QN and as unknown on SI.
module scan_cut_flops #(
  parameter int    COUNT = 1,
  parameter string CELLS [COUNT] = '{default: ""}
) (
  input logic             CLK,
  input logic [COUNT-1:0] D,
  input logic [COUNT-1:0] SI,
  input logic [COUNT-1:0] QN
);

  import scan_cut_pkg::*;

  logic [COUNT-1:0] expected = 'x;
  logic [COUNT-1:0] functional = 'x;
  bit               armed = 1'b0;
  bit   [COUNT-1:0] checked = '0;
  bit   [COUNT-1:0] wrong = '0;
  bit   [COUNT-1:0] against_d = '0;

  initial flops_watched += COUNT;

  always @(posedge CLK) begin
    if (armed) begin
      bit [COUNT-1:0] known;
      bit [COUNT-1:0] held;
      bit [COUNT-1:0] differs;
      bit [COUNT-1:0] missed;
      known = ~(expected ^ expected);
      held = ~($sampled(QN) ^ ~expected);
      differs = functional ^ expected;
      missed = known & ~held;
      flops_checked += $countones(known & ~checked);
      checked |= known;
      flop_edges += $countones(known);
      flops_against_d += $countones(known & differs & ~against_d);
      against_d |= known & differs;
      flop_edges_against_d += $countones(known & differs);
      flop_mismatches += $countones(missed);
      if (|(missed & ~wrong)) begin
        for (int k = 0; k < COUNT; k++) begin
          if (missed[k] && !wrong[k]) begin
            show($sformatf("%s at %0.3f ns: Q %b after SI %b", CELLS[k], $realtime, ~$sampled(QN[k]),
                           expected[k]));
          end
        end
        flops_wrong += $countones(missed & ~wrong);
        wrong |= missed;
      end
    end
    armed = shift_mode;
    expected = $sampled(SI);
    functional = $sampled(D);
  end

endmodule

// Clock gate: low before each rising clock edge and high before each falling one
module scan_cut_gate #(
  parameter string CELL = ""
) (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  import scan_cut_pkg::*;

  int checks = 0;
  int mismatches = 0;
  int disabled = 0;

  initial gates_watched++;

  always @(CLK) begin
    if (shift_mode && !$isunknown(CLK)) begin
      logic wanted;
      wanted = !CLK;
      if (checks == 0) gates_checked++;
      checks++;
      gate_edges++;
      if ($sampled(ENA) === 1'b0) begin
        if (disabled == 0) gates_disabled++;
        disabled++;
        gate_edges_disabled++;
      end
      if ($sampled(GCLK) !== wanted) begin
        if (mismatches == 0) begin
          gates_wrong++;
          show($sformatf("%s at %0.3f ns: GCLK %b before a %s clock edge", CELL, $realtime, $sampled(GCLK),
                         CLK ? "rising" : "falling"));
        end
        mismatches++;
        gate_mismatches++;
      end
    end
  end

endmodule

// Memory read data: a new random word after every falling read clock edge
// in shift, so the D pins behind the memories change too
module scan_cut_ram_128x64 (input logic clk);

  import scan_cut_pkg::*;

  logic [63:0] noise;

  initial force fakeram7_128x64.rd_out = noise;

  always @(negedge clk) begin
    if (shift_mode) begin
      noise = {$urandom, $urandom};
    end
  end

endmodule

module scan_cut_ram_64x256 (input logic clk);

  import scan_cut_pkg::*;

  logic [255:0] noise;

  initial force fakeram7_64x256.rd_out = noise;

  always @(negedge clk) begin
    if (shift_mode) begin
      for (int word = 0; word < 8; word++) begin
        noise[32*word +: 32] = $urandom;
      end
    end
  end

endmodule

module scan_cut_regfile_128x64 (input logic rclk);

  import scan_cut_pkg::*;

  logic [63:0] noise;

  initial force fakeregfile_128x64.rdata_out = noise;

  always @(negedge rclk) begin
    if (shift_mode) begin
      noise = {$urandom, $urandom};
    end
  end

endmodule

// Drive the memories' read data
bind fakeram7_128x64 scan_cut_ram_128x64 u_scan_cut (.clk(clk));
bind fakeram7_64x256 scan_cut_ram_64x256 u_scan_cut (.clk(clk));
bind fakeregfile_128x64 scan_cut_regfile_128x64 u_scan_cut (.rclk(rclk));
