// Stagger loop testbench

`timescale 1ps / 10fs

// Cell delays in ps at each corner, from the unit's timing paths in the kit's
// Liberty (RVT, NLDM). The plain corners have pin loads only; the _WIRE ones
// add 0.3 fF on every net. The line's root buffer drives 15 fF of pins (the
// loop's 30 flops, unit 1 and a bypass multiplexer).
`ifdef CORNER_FF
`define CORNER_NAME "FF"
`define INV_RISE_PS 5.4
`define INV_FALL_PS 5.1
`define NAND_RISE_PS 10.6
`define NAND_FALL_PS 8.4
`define NAND2X2_RISE_PS 10.9
`define NAND2X2_FALL_PS 8.1
`define BUF_RISE_PS 30.7
`define BUF_FALL_PS 31.3
`define DFF_CLK_Q_PS 36
`define BAD_COARSE 0
`define BAD_FINE 0
`elsif CORNER_FF_WIRE
`define CORNER_NAME "FF, 0.3 fF wires"
`define INV_RISE_PS 6.7
`define INV_FALL_PS 6.4
`define NAND_RISE_PS 12.0
`define NAND_FALL_PS 9.4
`define NAND2X2_RISE_PS 10.9
`define NAND2X2_FALL_PS 8.1
`define BUF_RISE_PS 30.9
`define BUF_FALL_PS 31.5
`define DFF_CLK_Q_PS 36
`define BAD_COARSE 0
`define BAD_FINE 0
`elsif CORNER_SS_WIRE
`define CORNER_NAME "SS, 0.3 fF wires"
`define INV_RISE_PS 14.4
`define INV_FALL_PS 13.7
`define NAND_RISE_PS 24.7
`define NAND_FALL_PS 20.4
`define NAND2X2_RISE_PS 22.3
`define NAND2X2_FALL_PS 18.8
`define BUF_RISE_PS 59.6
`define BUF_FALL_PS 62.7
`define DFF_CLK_Q_PS 76
`define BAD_COARSE 63
`define BAD_FINE 5
`else
`define CORNER_NAME "SS"
`define INV_RISE_PS 11.1
`define INV_FALL_PS 10.5
`define NAND_RISE_PS 21.5
`define NAND_FALL_PS 17.8
`define NAND2X2_RISE_PS 22.3
`define NAND2X2_FALL_PS 18.8
`define BUF_RISE_PS 59.1
`define BUF_FALL_PS 62.3
`define DFF_CLK_Q_PS 76
`define BAD_COARSE 63
`define BAD_FINE 5
`endif

module tb_stagger;

  localparam realtime SCAN_PERIOD = 5000ps;
  localparam realtime CLK_PERIOD = 740ps;
  localparam realtime SLOT = SCAN_PERIOD / 6;
  localparam realtime SLOT_TOLERANCE = SLOT / 10;
  localparam int WINDOW = 512;
  localparam int START_COARSE = 15;
  localparam int START_FINE = 0;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;
  logic clk_run = 1'b1;
  logic scan_run = 1'b1;

  logic [5:0] group;
  logic [5:0] group_bad;
  logic       rst_sync_n;
  logic       rst_sync_bad_n;

  int passed = 0;
  int failed = 0;
  int expected_failures = 0;

  string group_name [6] = '{"part0", "top A", "part1", "part2", "top B", "part3"};

  // devices under test: the design's start tap, and a start outside the capture range
  hb_clock_hub u_hub (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .clk_part0 (group[0]),
    .clk_top_a (group[1]),
    .clk_part1 (group[2]),
    .clk_part2 (group[3]),
    .clk_top_b (group[4]),
    .clk_part3 (group[5]),
    .rst_sync_n(rst_sync_n)
  );

  hb_clock_hub #(
    .START_COARSE(`BAD_COARSE),
    .START_FINE  (`BAD_FINE)
  ) u_hub_bad (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .clk_part0 (group_bad[0]),
    .clk_top_a (group_bad[1]),
    .clk_part1 (group_bad[2]),
    .clk_part2 (group_bad[3]),
    .clk_top_b (group_bad[4]),
    .clk_part3 (group_bad[5]),
    .rst_sync_n(rst_sync_bad_n)
  );

  // a third hub whose tap the bench sets, to measure the taps beside the locked one
  logic [5:0] group_probe;
  logic       rst_sync_probe_n;
  logic [5:0] probe_coarse = 6'(START_COARSE);
  logic [2:0] probe_fine = 3'(START_FINE);

  hb_clock_hub u_hub_probe (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .rst_n     (rst_n),
    .clk_part0 (group_probe[0]),
    .clk_top_a (group_probe[1]),
    .clk_part1 (group_probe[2]),
    .clk_part2 (group_probe[3]),
    .clk_top_b (group_probe[4]),
    .clk_part3 (group_probe[5]),
    .rst_sync_n(rst_sync_probe_n)
  );

  initial begin
    force u_hub_probe.u_loop.tap_coarse = probe_coarse;
    force u_hub_probe.u_loop.tap_fine = probe_fine;
  end

  // clocks, each stoppable low
  always begin
    #(CLK_PERIOD / 2);
    clk = clk_run ? ~clk : 1'b0;
  end

  always begin
    #(SCAN_PERIOD / 2);
    scan_clk = scan_run ? ~scan_clk : 1'b0;
  end

  // edge times of the group clocks
  realtime rise_time [6];
  realtime fall_time [6];
  realtime offset_min [6];
  realtime offset_max [6];
  realtime high_min [6];
  realtime high_max [6];
  int      shift_edges [6];
  logic    measure_shift = 1'b0;
  realtime scan_rise_time;

  always @(posedge scan_clk) begin
    scan_rise_time = $realtime;
  end

  // slot 0 against scan_clk, the other slots against slot 0
  for (genvar k = 0; k < 6; k++) begin : g_edges
    always @(posedge group[k]) begin
      rise_time[k] = $realtime;
      if (measure_shift && k == 0) begin
        if ($realtime - scan_rise_time < offset_min[0]) offset_min[0] = $realtime - scan_rise_time;
        if ($realtime - scan_rise_time > offset_max[0]) offset_max[0] = $realtime - scan_rise_time;
      end
      if (measure_shift && k > 0) begin
        if ($realtime - rise_time[0] < offset_min[k]) offset_min[k] = $realtime - rise_time[0];
        if ($realtime - rise_time[0] > offset_max[k]) offset_max[k] = $realtime - rise_time[0];
      end
    end

    always @(negedge group[k]) begin
      fall_time[k] = $realtime;
      if (measure_shift && rise_time[k] > 0) begin
        shift_edges[k]++;
        if ($realtime - rise_time[k] < high_min[k]) high_min[k] = $realtime - rise_time[k];
        if ($realtime - rise_time[k] > high_max[k]) high_max[k] = $realtime - rise_time[k];
      end
    end
  end

  // tap watch: a change is allowed only inside the window, or as the reset load while test_mode is low
  int tap_moves_outside = 0;
  logic [5:0] last_coarse;
  logic [2:0] last_fine;
  logic       last_window;
  logic       last_active;

  always @(posedge scan_clk) begin
    last_coarse = u_hub.u_loop.tap_coarse;
    last_fine = u_hub.u_loop.tap_fine;
    last_window = u_hub.u_loop.active && !u_hub.u_loop.cal_done;
    last_active = u_hub.u_loop.active;
    #(SCAN_PERIOD / 4);
    if ({u_hub.u_loop.tap_coarse, u_hub.u_loop.tap_fine} !== {last_coarse, last_fine}) begin
      if (!last_window && !(last_active === 1'b0 && u_hub.u_loop.tap_coarse == START_COARSE && u_hub.u_loop.tap_fine == START_FINE)) begin
        tap_moves_outside++;
        $display("  %0t ps: tap moved outside the window, %0d.%0d to %0d.%0d", $time, last_coarse, last_fine,
                 u_hub.u_loop.tap_coarse, u_hub.u_loop.tap_fine);
      end
    end
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS  %s", what);
    end else begin
      failed++;
      $display("FAIL  %s", what);
    end
  endtask

  // length of the line: the units are shorter than half a period, so each unit's edge follows the last one before it
  realtime slot_rise [7];
  realtime slot_rise_bad [7];
  realtime unit_delay [7];
  realtime unit_delay_bad [7];
  realtime slot_rise_probe [7];
  realtime unit_delay_probe [7];
  realtime line_delay_main;
  realtime line_delay_bad;
  realtime line_delay_probe;

  for (genvar k = 0; k < 7; k++) begin : g_slots
    always @(posedge u_hub.slot[k]) begin
      slot_rise[k] = $realtime;
      if (k > 0) unit_delay[k] = slot_rise[k] - slot_rise[k-1];
      if (k == 6) begin
        line_delay_main = 0;
        for (int j = 1; j < 7; j++) line_delay_main += unit_delay[j];
      end
    end

    always @(posedge u_hub_bad.slot[k]) begin
      slot_rise_bad[k] = $realtime;
      if (k > 0) unit_delay_bad[k] = slot_rise_bad[k] - slot_rise_bad[k-1];
      if (k == 6) begin
        line_delay_bad = 0;
        for (int j = 1; j < 7; j++) line_delay_bad += unit_delay_bad[j];
      end
    end

    always @(posedge u_hub_probe.slot[k]) begin
      slot_rise_probe[k] = $realtime;
      if (k > 0) unit_delay_probe[k] = slot_rise_probe[k] - slot_rise_probe[k-1];
      if (k == 6) begin
        line_delay_probe = 0;
        for (int j = 1; j < 7; j++) line_delay_probe += unit_delay_probe[j];
      end
    end
  end

  // Line delay less one period at a tap given as a count of fine steps. The
  // detector samples the line's end on the edge that starts it, so this is
  // the phase error that the loop sees.
  task automatic probe_error(input int steps, output realtime error);
    probe_coarse = 6'(steps / 6);
    probe_fine = 3'(steps % 6);
    repeat (4) @(posedge scan_clk);
    #(SCAN_PERIOD / 4);
    error = line_delay_probe - SCAN_PERIOD;
  endtask

  // sample every group against a reference clock, mid-phase
  task automatic check_follow(input string what, input bit use_scan, input int cycles);
    int mismatches = 0;
    realtime spread = 0;
    for (int i = 0; i < cycles; i++) begin
      if (use_scan) @(posedge scan_clk); else @(posedge clk);
      #((use_scan ? SCAN_PERIOD : CLK_PERIOD) / 4);
      if (group !== 6'b111111) mismatches++;
      if (group_bad !== 6'b111111) mismatches++;
      for (int k = 1; k < 6; k++) begin
        if (rise_time[k] - rise_time[0] > spread) spread = rise_time[k] - rise_time[0];
        if (rise_time[0] - rise_time[k] > spread) spread = rise_time[0] - rise_time[k];
      end
      if (use_scan) @(negedge scan_clk); else @(negedge clk);
      #((use_scan ? SCAN_PERIOD : CLK_PERIOD) / 4);
      if (group !== 6'b000000) mismatches++;
      if (group_bad !== 6'b000000) mismatches++;
    end
    $display("      %0d cycles, %0d mismatched samples, rising edges within %.1f ps", cycles, mismatches, spread);
    check(mismatches == 0 && spread < 1.0, what);
  endtask

  // stop scan_clk low for two periods around a scan_en change
  task automatic set_scan_en(input logic value);
    @(negedge scan_clk);
    scan_run = 1'b0;
    #(2 * SCAN_PERIOD);
    scan_en = value;
    #(2 * SCAN_PERIOD);
    @(posedge clk);
    scan_run = 1'b1;
  endtask

  task automatic shift_burst(input int cycles);
    logic [8:0] tap_before;
    for (int k = 0; k < 6; k++) begin
      offset_min[k] = 1e9;
      offset_max[k] = -1e9;
      high_min[k] = 1e9;
      high_max[k] = -1e9;
      shift_edges[k] = 0;
    end
    set_scan_en(1'b1);
    tap_before = {u_hub.u_loop.tap_coarse, u_hub.u_loop.tap_fine};
    @(posedge scan_clk);
    @(posedge scan_clk);
    measure_shift = 1'b1;
    repeat (cycles) @(posedge scan_clk);
    #(SCAN_PERIOD * 0.9);
    measure_shift = 1'b0;
    check({u_hub.u_loop.tap_coarse, u_hub.u_loop.tap_fine} == tap_before,
          $sformatf("tap held while shifting (%0d.%0d)", u_hub.u_loop.tap_coarse, u_hub.u_loop.tap_fine));
    $display("      slot 0 %s rises %.1f to %.1f ps after scan_clk, through the root buffer and two multiplexers",
             group_name[0], offset_min[0], offset_max[0]);
    check(offset_min[0] >= 0 && offset_max[0] < SCAN_PERIOD / 4 && shift_edges[0] >= cycles - 1,
          "slot 0 position (part0), on scan_clk's rising edge");
    for (int k = 1; k < 6; k++) begin
      $display("      slot %0d %s rises %.1f to %.1f ps after part0, target %.1f +- %.1f", k, group_name[k],
               offset_min[k], offset_max[k], k * SLOT, SLOT_TOLERANCE);
      check(offset_min[k] >= k * SLOT - SLOT_TOLERANCE && offset_max[k] <= k * SLOT + SLOT_TOLERANCE
            && shift_edges[k] >= cycles - 1,
            $sformatf("slot %0d position (%s)", k, group_name[k]));
    end
    for (int k = 0; k < 6; k++) begin
      $display("      %s high %.1f to %.1f ps (%.2f to %.2f%%)", group_name[k], high_min[k], high_max[k],
               100.0 * high_min[k] / SCAN_PERIOD, 100.0 * high_max[k] / SCAN_PERIOD);
      check(high_min[k] >= 0.45 * SCAN_PERIOD && high_max[k] <= 0.55 * SCAN_PERIOD && shift_edges[k] >= cycles - 1,
            $sformatf("high time %s within 45 to 55%%", group_name[k]));
    end
    set_scan_en(1'b0);
  endtask

  // scan_clk cycles since test_mode rose, and the last quarter of the window
  int         scan_cycles = 0;
  int         done_cycle = -1;
  logic [8:0] tap_low = '1;
  logic [8:0] tap_high = '0;

  always @(posedge scan_clk) begin
    scan_cycles = test_mode ? scan_cycles + 1 : 0;
    if (scan_cycles > WINDOW - 128 && scan_cycles <= WINDOW) begin
      if ({u_hub.u_loop.tap_coarse, u_hub.u_loop.tap_fine} < tap_low) tap_low = {u_hub.u_loop.tap_coarse, u_hub.u_loop.tap_fine};
      if ({u_hub.u_loop.tap_coarse, u_hub.u_loop.tap_fine} > tap_high) tap_high = {u_hub.u_loop.tap_coarse, u_hub.u_loop.tap_fine};
    end
  end

  always @(posedge u_hub.u_loop.cal_done) begin
    if (test_mode && done_cycle < 0) done_cycle = scan_cycles;
  end

  // main sequence
  int      cycle;
  realtime error_bad;
  realtime error_locked;
  realtime error_below;
  realtime error_above;
  int      locked_steps;
  logic [8:0] tap_locked;

  initial begin
    $display("Stagger loop at %s: INV %.1f/%.1f, NAND2x1 %.1f/%.1f, NAND2x2 %.1f/%.1f, BUFx4 %.1f/%.1f ps (rise/fall)",
             `CORNER_NAME, `INV_RISE_PS, `INV_FALL_PS, `NAND_RISE_PS, `NAND_FALL_PS, `NAND2X2_RISE_PS, `NAND2X2_FALL_PS,
             `BUF_RISE_PS, `BUF_FALL_PS);

    // functional mode and reset
    $display("func mode");
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check_follow("func: every group follows clk", 1'b0, 64);
    check(u_hub.u_loop.tap_coarse == START_COARSE && u_hub.u_loop.tap_fine == START_FINE,
          $sformatf("func: tap held at the start tap %0d.%0d", START_COARSE, START_FINE));
    @(negedge clk);
    rst_n = 1'b0;
    for (cycle = 0; cycle < 6 && rst_sync_n !== 1'b0; cycle++) @(posedge group[1]) #(CLK_PERIOD / 4);
    check(cycle == 3, $sformatf("func: reset asserted %0d edges of top A after rst_n falls", cycle));
    @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < 6 && rst_sync_n !== 1'b1; cycle++) @(posedge group[1]) #(CLK_PERIOD / 4);
    check(cycle == 3, $sformatf("func: reset released %0d edges of top A after rst_n rises", cycle));

    // calibration window, groups on the bypass
    $display("calibration window");
    @(negedge scan_clk);
    test_mode = 1'b1;

    // pulse rst_n between scan_clk edges, then hold it over one edge
    #(SCAN_PERIOD / 4);
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    #20;
    rst_n = 1'b0;
    #1;
    check(rst_sync_n === 1'b1, "test: rst_n reaches no reset between scan_clk edges");
    @(posedge group[1]) #(SCAN_PERIOD / 4);
    check(rst_sync_n === 1'b0, "test: reset synchronizer bypassed, reset at the next edge of top A");
    rst_n = 1'b1;
    @(posedge group[1]) #(SCAN_PERIOD / 4);
    check(rst_sync_n === 1'b1, "test: reset released at the next edge of top A");
    repeat (16) @(posedge scan_clk);
    check_follow("capture: every group on scan_clk, aligned", 1'b1, 8);
    while (scan_cycles < WINDOW + 8) begin
      @(posedge scan_clk);
      #(SCAN_PERIOD / 4);
      if (scan_cycles % 64 == 0) begin
        $display("  cycle %3d: tap %2d.%0d line %.1f ps, bad start tap %2d.%0d line %.1f ps", scan_cycles,
                 u_hub.u_loop.tap_coarse, u_hub.u_loop.tap_fine, line_delay_main,
                 u_hub_bad.u_loop.tap_coarse, u_hub_bad.u_loop.tap_fine, line_delay_bad);
      end
    end
    check(done_cycle == WINDOW,
          $sformatf("window ends %0d scan_clk cycles after test_mode rises", done_cycle));
    tap_locked = {u_hub.u_loop.tap_coarse, u_hub.u_loop.tap_fine};
    $display("      last quarter of the window: tap between %0d.%0d and %0d.%0d", tap_low[8:3], tap_low[2:0],
             tap_high[8:3], tap_high[2:0]);
    $display("      locked tap %0d.%0d, line %.1f ps", tap_locked[8:3], tap_locked[2:0], line_delay_main);
    check(line_delay_main > SCAN_PERIOD - SLOT_TOLERANCE && line_delay_main < SCAN_PERIOD + SLOT_TOLERANCE
          && (tap_high[8:3] * 6 + tap_high[2:0]) - (tap_low[8:3] * 6 + tap_low[2:0]) <= 1,
          "lock from the start tap: line within T +- 10% of T/6, tap settled to one step");

    // Report the phase error of the last tap and of the taps beside it. The
    // loop has no rule for ending on the nearer of the two taps it dithers
    // between, so this is a figure, not a check.
    locked_steps = tap_locked[8:3] * 6 + tap_locked[2:0];
    probe_error(locked_steps, error_locked);
    probe_error(locked_steps - 1, error_below);
    probe_error(locked_steps + 1, error_above);
    check(error_locked - (line_delay_main - SCAN_PERIOD) < 0.1 && (line_delay_main - SCAN_PERIOD) - error_locked < 0.1,
          "probe hub repeats the locked line");
    $display("      window ends on tap %0d.%0d, phase error %+.1f ps; tap %0d.%0d %+.1f ps, tap %0d.%0d %+.1f ps; %s",
             tap_locked[8:3], tap_locked[2:0], error_locked, (locked_steps - 1) / 6, (locked_steps - 1) % 6,
             error_below, (locked_steps + 1) / 6, (locked_steps + 1) % 6, error_above,
             ((error_locked < 0 ? -error_locked : error_locked) <= (error_below < 0 ? -error_below : error_below)
              && (error_locked < 0 ? -error_locked : error_locked) <= (error_above < 0 ? -error_above : error_above))
             ? "nearer tap" : "farther tap");

    // bad input: the loop must miss T from a start outside the capture range
    error_bad = line_delay_bad - SCAN_PERIOD;
    $display("      bad start %0d.%0d: ends at tap %0d.%0d, line %.1f ps (%.2f T)", `BAD_COARSE, `BAD_FINE,
             u_hub_bad.u_loop.tap_coarse, u_hub_bad.u_loop.tap_fine, line_delay_bad, line_delay_bad / SCAN_PERIOD);
    if (error_bad > SLOT_TOLERANCE || error_bad < -SLOT_TOLERANCE) begin
      expected_failures++;
      check(1'b1, "bad start does not lock at T (expected failure of the lock check, seen)");
    end else begin
      check(1'b0, "bad start does not lock at T (the lock check passed a bad input)");
    end

    // shift and capture after calibration
    $display("shift");
    shift_burst(24);
    $display("capture");
    check_follow("capture after shift: every group on scan_clk, aligned", 1'b1, 4);
    $display("shift again");
    shift_burst(8);
    check({u_hub.u_loop.tap_coarse, u_hub.u_loop.tap_fine} == tap_locked, "tap unchanged since the window");

    // back to functional mode
    $display("func mode again");
    @(negedge scan_clk);
    test_mode = 1'b0;
    repeat (4) @(posedge scan_clk);
    check(u_hub.u_loop.tap_coarse == START_COARSE && u_hub.u_loop.tap_fine == START_FINE && u_hub.u_loop.cal_done == 1'b0,
          "loop reset to the start tap while test_mode is low");
    check_follow("func after test: every group follows clk", 1'b0, 32);
    check(tap_moves_outside == 0, "tap moved only inside the window");

    $display("%0d expected failure of a bad input seen", expected_failures);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("stagger bench failed");
    $finish;
  end

  // watchdog
  initial begin
    #(2000 * SCAN_PERIOD);
    $error("watchdog: the sequence did not finish");
    $finish;
  end

endmodule
