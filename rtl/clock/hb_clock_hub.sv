// Clock hub

module hb_clock_hub #(
  parameter int START_COARSE = 15,
  parameter int START_FINE   = 0
) (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic clk_part0,
  output logic clk_top_a,
  output logic clk_part1,
  output logic clk_part2,
  output logic clk_top_b,
  output logic clk_part3,
  output logic rst_sync_n
);

  localparam int BASE_PAIRS = 14;

  logic [6:0] slot;
  logic [5:0] tap_coarse;
  logic [5:0] tap_coarse_n;
  logic [6:1] unit_extra;
  logic [6:1] unit_extra_n;
  logic       cal_done;
  logic       stagger_on;
  logic       test_part0;
  logic       test_top_a;
  logic       test_part1;
  logic       test_part2;
  logic       test_top_b;
  logic       test_part3;
  logic       rst_synced_n;
  logic       rst_select_n;
  logic       rst_held_n;

  // The line's input also clocks the loop, so that the phase detector sees
  // the line from its start. Layout must keep this net out of the clock tree.
  hb_clock_buffer u_line_root (
    .clk    (scan_clk),
    .clk_out(slot[0])
  );

  // delay line of six equal units; slot 0 is its input
  assign tap_coarse_n = ~tap_coarse;
  assign unit_extra_n = ~unit_extra;

  hb_delay_unit #(
    .BASE_PAIRS(BASE_PAIRS)
  ) u_unit1 (
    .a       (slot[0]),
    .coarse  (tap_coarse),
    .coarse_n(tap_coarse_n),
    .extra   (unit_extra[1]),
    .extra_n (unit_extra_n[1]),
    .y       (slot[1])
  );

  hb_delay_unit #(
    .BASE_PAIRS(BASE_PAIRS)
  ) u_unit2 (
    .a       (slot[1]),
    .coarse  (tap_coarse),
    .coarse_n(tap_coarse_n),
    .extra   (unit_extra[2]),
    .extra_n (unit_extra_n[2]),
    .y       (slot[2])
  );

  hb_delay_unit #(
    .BASE_PAIRS(BASE_PAIRS)
  ) u_unit3 (
    .a       (slot[2]),
    .coarse  (tap_coarse),
    .coarse_n(tap_coarse_n),
    .extra   (unit_extra[3]),
    .extra_n (unit_extra_n[3]),
    .y       (slot[3])
  );

  hb_delay_unit #(
    .BASE_PAIRS(BASE_PAIRS)
  ) u_unit4 (
    .a       (slot[3]),
    .coarse  (tap_coarse),
    .coarse_n(tap_coarse_n),
    .extra   (unit_extra[4]),
    .extra_n (unit_extra_n[4]),
    .y       (slot[4])
  );

  hb_delay_unit #(
    .BASE_PAIRS(BASE_PAIRS)
  ) u_unit5 (
    .a       (slot[4]),
    .coarse  (tap_coarse),
    .coarse_n(tap_coarse_n),
    .extra   (unit_extra[5]),
    .extra_n (unit_extra_n[5]),
    .y       (slot[5])
  );

  hb_delay_unit #(
    .BASE_PAIRS(BASE_PAIRS)
  ) u_unit6 (
    .a       (slot[5]),
    .coarse  (tap_coarse),
    .coarse_n(tap_coarse_n),
    .extra   (unit_extra[6]),
    .extra_n (unit_extra_n[6]),
    .y       (slot[6])
  );

  // locked loop on the end of the line
  hb_stagger_loop #(
    .START_COARSE(START_COARSE),
    .START_FINE  (START_FINE)
  ) u_loop (
    .scan_clk  (slot[0]),
    .test_mode (test_mode),
    .line_end  (slot[6]),
    .tap_coarse(tap_coarse),
    .unit_extra(unit_extra),
    .cal_done  (cal_done)
  );

  // staggered slots in shift after calibration, aligned scan_clk otherwise
  assign stagger_on = scan_en & cal_done;

  hb_clock_mux u_bypass_part0 (.clk0(scan_clk), .clk1(slot[0]), .sel(stagger_on), .clk_out(test_part0));
  hb_clock_mux u_bypass_top_a (.clk0(scan_clk), .clk1(slot[1]), .sel(stagger_on), .clk_out(test_top_a));
  hb_clock_mux u_bypass_part1 (.clk0(scan_clk), .clk1(slot[2]), .sel(stagger_on), .clk_out(test_part1));
  hb_clock_mux u_bypass_part2 (.clk0(scan_clk), .clk1(slot[3]), .sel(stagger_on), .clk_out(test_part2));
  hb_clock_mux u_bypass_top_b (.clk0(scan_clk), .clk1(slot[4]), .sel(stagger_on), .clk_out(test_top_b));
  hb_clock_mux u_bypass_part3 (.clk0(scan_clk), .clk1(slot[5]), .sel(stagger_on), .clk_out(test_part3));

  // group clocks
  hb_clock_mux u_clock_part0 (.clk0(clk), .clk1(test_part0), .sel(test_mode), .clk_out(clk_part0));
  hb_clock_mux u_clock_top_a (.clk0(clk), .clk1(test_top_a), .sel(test_mode), .clk_out(clk_top_a));
  hb_clock_mux u_clock_part1 (.clk0(clk), .clk1(test_part1), .sel(test_mode), .clk_out(clk_part1));
  hb_clock_mux u_clock_part2 (.clk0(clk), .clk1(test_part2), .sel(test_mode), .clk_out(clk_part2));
  hb_clock_mux u_clock_top_b (.clk0(clk), .clk1(test_top_b), .sel(test_mode), .clk_out(clk_top_b));
  hb_clock_mux u_clock_part3 (.clk0(clk), .clk1(test_part3), .sel(test_mode), .clk_out(clk_part3));

  // reset synchronizer on top A, bypassed in test mode
  hb_synchronizer u_reset_sync (
    .clk(clk_top_a),
    .d  (rst_n),
    .q  (rst_synced_n)
  );

  // Bypass the synchronizer ahead of its output register, so that in test
  // mode rst_n still acts only at a scan_clk edge and reaches no port
  // through logic alone.
  hb_reset_bypass u_reset_bypass (
    .synced_n (rst_synced_n),
    .direct_n (rst_n),
    .test_mode(test_mode),
    .reset_n  (rst_select_n)
  );

  always_ff @(posedge clk_top_a) begin
    rst_held_n <= rst_select_n;
  end

  assign rst_sync_n = rst_held_n;

endmodule
