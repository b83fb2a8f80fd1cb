// Stagger locked loop

module hb_stagger_loop #(
  parameter int WINDOW       = 512,
  parameter int COUNT_BITS   = 9,
  parameter int STEP_CYCLES  = 6,
  parameter int START_COARSE = 15,
  parameter int START_FINE   = 0
) (
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       line_end,
  output logic [5:0] tap_coarse,
  output logic [6:1] unit_extra,
  output logic       cal_done
);

  // the two cycles of the mode synchronizer count into the window
  localparam logic [COUNT_BITS-1:0] LAST_COUNT = COUNT_BITS'(WINDOW - 3);
  localparam logic [2:0]            LAST_STEP  = 3'(STEP_CYCLES - 1);

  logic                  active;
  logic                  phase_sample;
  logic                  early;
  logic [COUNT_BITS-1:0] window_count;
  logic [2:0]            step_count;
  logic                  step;
  logic                  coarse_mode;
  logic                  stepped;
  logic                  last_up;
  logic                  reverse;
  logic                  at_top;
  logic                  at_bottom;
  logic [2:0]            tap_fine;
  logic [5:0]            coarse_up;
  logic [5:0]            coarse_down;
  logic [5:0]            coarse_next;
  logic [2:0]            fine_next;
  logic                  done_next;

  // bring test_mode into the scan_clk domain; the loop is reset while it is low
  hb_synchronizer u_mode_sync (
    .clk(scan_clk),
    .d  (test_mode),
    .q  (active)
  );

  // sample the end of the line at the next scan_clk edge; a high sample means the line is short
  always_ff @(posedge scan_clk) begin
    phase_sample <= line_end;
  end

  hb_synchronizer u_phase_sync (
    .clk(scan_clk),
    .d  (phase_sample),
    .q  (early)
  );

  // calibration window
  always_ff @(posedge scan_clk) begin
    if (!active) begin
      window_count <= '0;
    end else if (!cal_done) begin
      window_count <= window_count + 1'b1;
    end
  end

  assign done_next = active && (cal_done || window_count == LAST_COUNT);

  // pace the steps: a new tap needs one period to fill the line and three edges to reach the controller
  always_ff @(posedge scan_clk) begin
    if (!active || step) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + 1'b1;
    end
  end

  assign step = active && !cal_done && step_count == LAST_STEP;

  // step six pairs at a time until the first reversal, then one pair
  assign reverse = stepped && early != last_up;

  always_ff @(posedge scan_clk) begin
    if (!active) begin
      coarse_mode <= 1'b1;
    end else if (step && reverse) begin
      coarse_mode <= 1'b0;
    end
  end

  always_ff @(posedge scan_clk) begin
    if (!active) begin
      stepped <= 1'b0;
      last_up <= 1'b0;
    end else if (step) begin
      stepped <= 1'b1;
      last_up <= early;
    end
  end

  // next tap: the start tap in reset, held outside the window
  assign at_top = tap_coarse == 6'd63 && (coarse_mode || tap_fine == 3'd5);
  assign at_bottom = tap_coarse == 6'd0 && (coarse_mode || tap_fine == 3'd0);
  assign coarse_up = tap_coarse + 1'b1;
  assign coarse_down = tap_coarse - 1'b1;

  always_comb begin
    coarse_next = tap_coarse;
    fine_next = tap_fine;
    if (!active) begin
      coarse_next = 6'(START_COARSE);
      fine_next = 3'(START_FINE);
    end else if (step && early && !at_top) begin
      if (coarse_mode && !reverse) begin
        coarse_next = coarse_up;
      end else if (tap_fine == 3'd5) begin
        coarse_next = coarse_up;
        fine_next = 3'd0;
      end else begin
        fine_next = tap_fine + 1'b1;
      end
    end else if (step && !early && !at_bottom) begin
      if (coarse_mode && !reverse) begin
        coarse_next = coarse_down;
      end else if (tap_fine == 3'd0) begin
        coarse_next = coarse_down;
        fine_next = 3'd5;
      end else begin
        fine_next = tap_fine - 1'b1;
      end
    end
  end

  hb_hold_register u_hold (
    .clk        (scan_clk),
    .coarse_next(coarse_next),
    .fine_next  (fine_next),
    .done_next  (done_next),
    .coarse     (tap_coarse),
    .fine       (tap_fine),
    .done       (cal_done)
  );

  // spread the fine steps so that slot k gets the nearest whole share of k/6
  always_comb begin
    case (tap_fine)
      3'd1:    unit_extra = 6'b000100;
      3'd2:    unit_extra = 6'b010010;
      3'd3:    unit_extra = 6'b010101;
      3'd4:    unit_extra = 6'b101101;
      3'd5:    unit_extra = 6'b110111;
      default: unit_extra = 6'b000000;
    endcase
  end

endmodule
