// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 32;
  localparam string LEVEL = "columbine_hb";
`else
  localparam int CHAINS = 6;
  localparam string LEVEL = "hb_partition";
`endif
  localparam realtime PERIOD = 5.0;
  localparam int MAX_CYCLES = 16384;
  localparam int SHOW = 4;

  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs, random while the chains shift
`ifdef SCAN_TOP
  logic         in_valid = 1'b0;
  logic [2:0]   in_tag = '0;
  logic [767:0] in_data = '0;
  logic         pp_ready = 1'b0;
  logic         ex_ready = 1'b0;
`else
  logic         adv = 1'b0;
  logic         frc_valid = 1'b0;
  logic [2:0]   frc_kind = '0;
  logic [6:0]   frc_word = '0;
  logic [191:0] frc_data = '0;
  logic [63:0]  frc_scale = '0;
`endif

  // Chain lengths and inversions from the netlist's trace
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;

  // Bits in and out of every chain, one entry a cycle
  bit   sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int   cycle = 0;

  int passed = 0;
  int failed = 0;

`ifdef SCAN_TOP
  columbine_hb u_dut (
    .clk         (1'b0),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (),
    .in_tag      (in_tag),
    .in_data     (in_data),
    .pp_valid    (),
    .pp_ready    (pp_ready),
    .pp_last     (),
    .pp_data     (),
    .ex_valid    (),
    .ex_ready    (ex_ready),
    .ex_last     (),
    .ex_data     (),
    .ex_pass_done(),
    .ex_rebuild  (),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  // The partition takes its group's shift clock on clk
  hb_partition u_dut (
    .clk      (scan_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .adv      (adv),
    .frc_valid(frc_valid),
    .frc_kind (frc_kind),
    .frc_word (frc_word),
    .frc_data (frc_data),
    .frc_scale(frc_scale),
    .upd_valid(),
    .upd_pos  (),
    .chk_valid(),
    .chk_flag ()
  );
`endif

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // Read the traced chains: one line of index, length and inversion each
  task automatic read_chains(input string path);
    int file;
    int index;
    int flops;
    int invert;
    int lines = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain list %s", path);
    end
    while ($fscanf(file, "%d %d %d", index, flops, invert) == 3) begin
      if (index < 0 || index >= CHAINS) begin
        $fatal(1, "chain list %s names chain %0d of %0d", path, index, CHAINS);
      end
      length[index] = flops;
      inverts[index] = invert[0];
      if (flops > longest) longest = flops;
      lines++;
    end
    $fclose(file);
    if (lines != CHAINS) begin
      $fatal(1, "chain list %s has %0d chains, the level %0d", path, lines, CHAINS);
    end
  endtask

  // New random values on every functional input, the reset among them
  task automatic drive_random_inputs();
    rst_n = $urandom_range(1);
`ifdef SCAN_TOP
    in_valid = $urandom_range(1);
    in_tag = $urandom;
    for (int word = 0; word < 24; word++) begin
      in_data[32*word +: 32] = $urandom;
    end
    pp_ready = $urandom_range(1);
    ex_ready = $urandom_range(1);
`else
    adv = $urandom_range(1);
    frc_valid = $urandom_range(1);
    frc_kind = $urandom;
    frc_word = $urandom;
    for (int word = 0; word < 6; word++) begin
      frc_data[32*word +: 32] = $urandom;
    end
    frc_scale = {$urandom, $urandom};
`endif
  endtask

  // One scan_clk period: set the inputs, sample the outputs just before the rising edge
  task automatic shift(input logic [CHAINS-1:0] bits);
    if (cycle >= MAX_CYCLES) begin
      $fatal(1, "more than %0d shift cycles", MAX_CYCLES);
    end
    #(PERIOD / 4);
    scan_in = bits;
    if (scan_en) begin
      drive_random_inputs();
    end
    for (int k = 0; k < CHAINS; k++) begin
      sent[k][cycle] = bits[k];
    end
    #(PERIOD / 4);
    for (int k = 0; k < CHAINS; k++) begin
      seen[k][cycle] = scan_out[k];
    end
    cycle++;
    scan_clk = 1'b1;
    #(PERIOD / 2);
    scan_clk = 1'b0;
  endtask

  // Watchers on every scan flop and clock gate, written from the netlist
  scan_cut_watch u_cut_watch ();

  // Every scan flop and clock gate watched and checked in shift, and none of
  // them wrong
  task automatic check_cut(input int flops_traced);
    $display("shift cut: %0d scan flops watched of %0d traced, %0d checked on %0d edges, %0d mismatches at %0d flops",
             scan_cut_pkg::flops_watched, flops_traced, scan_cut_pkg::flops_checked, scan_cut_pkg::flop_edges,
             scan_cut_pkg::flop_mismatches, scan_cut_pkg::flops_wrong);
    $display("shift cut: D differed from SI on %0d of those edges, at %0d flops",
             scan_cut_pkg::flop_edges_against_d, scan_cut_pkg::flops_against_d);
    $display("shift cut: %0d clock gates watched, %0d checked on %0d edges, %0d mismatches at %0d gates",
             scan_cut_pkg::gates_watched, scan_cut_pkg::gates_checked, scan_cut_pkg::gate_edges,
             scan_cut_pkg::gate_mismatches, scan_cut_pkg::gates_wrong);
    $display("shift cut: ENA was low on %0d of those edges, at %0d gates",
             scan_cut_pkg::gate_edges_disabled, scan_cut_pkg::gates_disabled);
    check(scan_cut_pkg::flops_watched == flops_traced && scan_cut_pkg::flops_checked == flops_traced
          && scan_cut_pkg::flop_edges_against_d > 0 && scan_cut_pkg::flop_mismatches == 0,
          $sformatf("shift cut, scan flops: %0d of %0d checked, %0d wrong, D unlike SI on %0d edges",
                    scan_cut_pkg::flops_checked, flops_traced, scan_cut_pkg::flops_wrong,
                    scan_cut_pkg::flop_edges_against_d));
    check(scan_cut_pkg::gates_checked == scan_cut_pkg::gates_watched
          && scan_cut_pkg::gate_edges_disabled > 0 && scan_cut_pkg::gate_mismatches == 0,
          $sformatf("shift cut, clock gates: %0d of %0d checked, %0d wrong, ENA low on %0d edges",
                    scan_cut_pkg::gates_checked, scan_cut_pkg::gates_watched, scan_cut_pkg::gates_wrong,
                    scan_cut_pkg::gate_edges_disabled));
  endtask

  task automatic idle(input int periods);
    #(PERIOD * periods);
  endtask

  // Change scan_en with scan_clk held low two periods before and after
  task automatic set_scan_en(input logic value);
    idle(2);
    scan_en = value;
    scan_cut_pkg::shift_mode = value;
    idle(2);
  endtask

  // Every bit out from FIRST on must be the bit sent LENGTH cycles before, inverted as traced
  task automatic check_bits(input int first, input int last, input string phase);
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int unknown;
      int checked;
      wrong = 0;
      unknown = 0;
      checked = 0;
      for (int c = first + length[k]; c < last; c++) begin
        logic expected;
        expected = sent[k][c - length[k]] ^ inverts[k];
        checked++;
        if ($isunknown(seen[k][c])) begin
          unknown++;
        end else if (seen[k][c] !== expected) begin
          wrong++;
          if (wrong <= SHOW) begin
            $display("  chain %0d, %s: cycle %0d gave %b, expected %b", k, phase, c, seen[k][c], expected);
          end
        end
      end
      check(checked > 0 && wrong == 0 && unknown == 0,
            $sformatf("chain %0d, %s: %0d of %0d bits wrong, %0d unknown", k, phase, wrong, checked, unknown));
    end
  endtask

  initial begin
    string path;
    int seed;
    int flops;
    int start;
    int walk_start;
    logic [CHAINS-1:0] bits;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    read_chains(path);
    $display("%s scan shift, %0d chains of %0d flops at most, seed %0d", LEVEL, CHAINS, longest, seed);

    // Reset the stagger loop with test_mode low, then calibrate with scan_en low
    repeat (4) shift('0);
    rst_n = 1'b1;
    test_mode = 1'b1;
`ifdef SCAN_TOP
    $display("calibration window: 520 scan_clk cycles");
    repeat (520) shift('0);
`endif
    set_scan_en(1'b1);
    $display("shift mode at %0.1f ns", $realtime);

    // Flush: zeros through every flop
    start = cycle;
    repeat (longest + 8) shift('0);
    check_bits(start, cycle, "flush");
    $display("flush: %0d cycles", cycle - start);

    // Walking one: the length is the cycle at which the one comes out
    walk_start = cycle;
    shift('1);
    repeat (longest + 8) shift('0);
    for (int k = 0; k < CHAINS; k++) begin
      int found;
      found = -1;
      for (int c = walk_start; c < cycle; c++) begin
        if (seen[k][c] === ~inverts[k]) begin
          found = c - walk_start;
          break;
        end
      end
      check(found == length[k], $sformatf("chain %0d: the one came out after %0d cycles, traced length %0d",
                                          k, found, length[k]));
    end
    check_bits(walk_start, cycle, "walking one");
    $display("walking one: %0d cycles", cycle - walk_start);

    // Random bits, each chain its own stream, then zeros until every one is out
    start = cycle;
    void'($urandom(seed));
    repeat (longest + 64) begin
      for (int k = 0; k < CHAINS; k++) begin
        bits[k] = $urandom_range(1);
      end
      shift(bits);
    end
    repeat (longest + 8) shift('0);
    check_bits(start, cycle, "random");
    $display("random: %0d cycles", cycle - start);

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %s", k, length[k], inverts[k] ? "inverts" : "keeps polarity");
    end

    // Hold the shift-mode cut over the whole run
    flops = 0;
    for (int k = 0; k < CHAINS; k++) begin
      flops += length[k];
    end
    check_cut(flops);

    if (failed > 0) $error("scan shift found %0d failures", failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
