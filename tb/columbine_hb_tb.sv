// Columbine-HB top-level testbench

module columbine_hb_tb;
  import hb_model_pkg::*;
  import hb_stimulus_pkg::*;

  localparam int LANES = hb_pkg::LANES;
  localparam int PP = 0;
  localparam int EX = 1;

  // shortest reset in test mode, in scan_clk edges with scan_en low
  localparam int TEST_RESET_EDGES = 4;

  // ready patterns of a stream
  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;

  // ports
  logic          clk;
  logic          rst_n;
  logic          in_valid;
  logic          in_ready;
  logic [2:0]    in_tag;
  logic [767:0]  in_data;
  logic          pp_valid;
  logic          pp_ready;
  logic          pp_last;
  logic [1023:0] pp_data;
  logic          ex_valid;
  logic          ex_ready;
  logic          ex_last;
  logic [1023:0] ex_data;
  logic          ex_pass_done;
  logic          ex_rebuild;
  logic          scan_clk;
  logic          scan_en;
  logic          test_mode;
  logic [31:0]   scan_in;
  logic [31:0]   scan_out;

  columbine_hb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_tag      (in_tag),
    .in_data     (in_data),
    .pp_valid    (pp_valid),
    .pp_ready    (pp_ready),
    .pp_last     (pp_last),
    .pp_data     (pp_data),
    .ex_valid    (ex_valid),
    .ex_ready    (ex_ready),
    .ex_last     (ex_last),
    .ex_data     (ex_data),
    .ex_pass_done(ex_pass_done),
    .ex_rebuild  (ex_rebuild),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  hb_model    model;
  hb_stimulus stim;
  string   test_name;
  real     period_ns;
  real     half_ns;
  int      seed;

  // bus and ready drivers
  bit      bus_busy;
  bit      bus_taken;
  bit      bus_hold;
  int      gap_percent;
  int      ready_mode [2];
  int      ready_percent [2];

  // sampler state
  longint  cycle;
  int      reset_edges;
  int      since_release;
  bit      reset_seen;
  bit      released_once;
  bit      held [2];
  logic [1023:0] held_data [2];
  logic    held_last [2];
  bit      head_seen [2];
  int      beats_taken [2];
  int      passes_out [2];
  longint  last_take_cycle [2];
  int      passes_reported;
  longint  due_cycle;
  logic    rebuild_value;
  logic    pass_done_before;
  longint  pass_start[$];
  longint  words_taken;
  longint  data_words_taken;
  longint  last_word_cycle;
  longint  last_progress_cycle;

  // the four-state run judges every control output, not only the handshakes
  bit      check_all_known;

  // CONFIG words taken on the first edges of a reset must write nothing

  // measurements
  bit      measure;
  int      latency_max;
  int      pass_cycles_max;
  longint  measure_first_take;
  longint  measure_last_take;
  longint  measure_data_words;

  // random words and readies while the block runs on scan_clk
  bit      test_traffic;

  // inputs that a run drives itself, and a stopped clk
  bit      manual_inputs;
  bit      clk_stopped;

  // Watches on the reset's ports. Set at their declaration, because a port
  // can move at time 0, before the main block runs.
  bit      quiet_watch = 1'b0;
  bit      zero_watch = 1'b0;
  string   watch_where;

  // scan_clk edges in test mode, and those with rst_n low and scan_en low
  int      test_edges;
  int      test_reset_edges;

  // beats taken in test mode, and the first of them
  int            test_beats [2];
  logic [1023:0] test_first [2];

  // scan_en rule monitor
  bit      scan_rule_armed;
  realtime scan_clk_fall_time;
  realtime scan_en_change_time;

  // reporting

  // Stop the run with a failure
  function automatic void fail(string message);
    $display("cycle %0d (%0t): %s", cycle, $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_ready(int mode_pp, int mode_ex);
    ready_mode[PP] = mode_pp;
    ready_mode[EX] = mode_ex;
  endtask

  // Wait until every word is taken, every beat delivered and every pass reported
  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (stim.queue.size() != 0 || bus_busy || model.pp_beats.size() != 0 ||
           model.ex_beats.size() != 0 || model.pass_results.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d words queued, %0d and %0d beats owed, %0d passes owed",
                       limit, stim.queue.size(), model.pp_beats.size(), model.ex_beats.size(),
                       model.pass_results.size()));
      end
    end
  endtask

  // Wait until the bus queue has drained below a count
  task automatic wait_queue(int below);
    while (stim.queue.size() >= below) begin
      @(negedge clk);
    end
  endtask

  // Hold rst_n low for a number of rising edges of clk
  task automatic reset_for(int edges);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // input drivers, at the falling edge

  function automatic void drive_bus();
    if (bus_taken) begin
      bus_busy = 0;
      bus_taken = 0;
    end
    if (!bus_busy && !bus_hold && stim.queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
      bus_word word;
      word = stim.queue.pop_front();
      in_valid = 1'b1;
      in_tag = word.tag;
      in_data = word.data;
      bus_busy = 1;
    end
    if (!bus_busy) begin
      in_valid = 1'b0;
      in_tag = 3'($urandom());
      in_data[32 * $urandom_range(23) +: 32] = $urandom();
    end
  endfunction

  function automatic logic ready_next(int stream, logic current);
    case (ready_mode[stream])
      READY_ON: return 1'b1;
      READY_OFF: return 1'b0;
      READY_TOGGLE: return !current;
      default: return ($urandom_range(99) < ready_percent[stream]);
    endcase
  endfunction

  function automatic void drive_inputs();
    if (test_traffic || manual_inputs) begin
      return;
    end
    drive_bus();
    pp_ready = ready_next(PP, pp_ready);
    ex_ready = ready_next(EX, ex_ready);
  endfunction

  // sampler, just before each rising edge of clk

  // Clear what the bench tracks for the block's pipeline
  function automatic void forget_traffic();
    for (int s = 0; s < 2; s++) begin
      held[s] = 0;
      head_seen[s] = 0;
      passes_out[s] = 0;
    end
    passes_reported = 0;
    pass_start.delete();
  endfunction

  // Compare one stream's port with the model
  function automatic void check_stream(int s, logic valid, logic ready, logic last, logic [1023:0] data,
                                       bit in_reset);
    hb_beat head;
    string  name;
    name = (s == PP) ? "pp" : "ex";

    if (held[s] && !in_reset) begin
      if (valid !== 1'b1) begin
        fail($sformatf("%s: refused beat withdrawn", name));
      end
      if (data !== held_data[s] || last !== held_last[s]) begin
        fail($sformatf("%s: refused beat changed", name));
      end
    end

    if (valid === 1'b1) begin
      if ((s == PP && model.pp_beats.size() == 0) || (s == EX && model.ex_beats.size() == 0)) begin
        fail($sformatf("%s: beat offered with none owed", name));
      end
      head = (s == PP) ? model.pp_beats[0] : model.ex_beats[0];
      if (((data ^ head.data) & head.care) !== '0 || last !== head.last) begin
        for (int i = 0; i < 8; i++) begin
          if (((data[128 * i +: 128] ^ head.data[128 * i +: 128]) & head.care[128 * i +: 128]) !== '0) begin
            $display("%s word %0d record %0d: got %h expected %h", name, head.word, i,
                     data[128 * i +: 128], head.data[128 * i +: 128]);
          end
        end
        fail($sformatf("%s: beat of word %0d differs from the model (last %b, expected %b)",
                       name, head.word, last, head.last));
      end
      if (!head_seen[s]) begin
        head_seen[s] = 1;
        if (measure && int'(cycle - head.stamp) > latency_max) begin
          latency_max = int'(cycle - head.stamp);
        end
      end
      if (ready === 1'b1) begin
        if (s == PP) begin
          void'(model.pp_beats.pop_front());
        end else begin
          void'(model.ex_beats.pop_front());
        end
        head_seen[s] = 0;
        beats_taken[s]++;
        last_take_cycle[s] = cycle;
        last_progress_cycle = cycle;
        if (head.last) begin
          passes_out[s]++;
        end
      end
    end

    held[s] = (valid === 1'b1) && (ready !== 1'b1);
    held_data[s] = data;
    held_last[s] = last;
  endfunction

  // Check the pass report against the passes delivered on both streams
  function automatic void check_pass_status();
    int due;
    int delivered_before;
    delivered_before = ((passes_out[PP] < passes_out[EX]) ? passes_out[PP] : passes_out[EX]);
    due = delivered_before - passes_reported;

    if (ex_pass_done === 1'b1) begin
      int expected;
      if (pass_done_before === 1'b1) begin
        fail("ex_pass_done high for more than one cycle");
      end
      if (due <= 0) begin
        fail("ex_pass_done with no pass delivered on both streams");
      end
      expected = model.pass_results.pop_front();
      if (expected != UNKNOWN && ex_rebuild !== expected[0]) begin
        fail($sformatf("ex_rebuild %b at the end of a pass, expected %0d", ex_rebuild, expected));
      end
      $display("cycle %0d: pass reported, ex_rebuild %b (model %s)", cycle, ex_rebuild,
               (expected == UNKNOWN) ? "undefined" : $sformatf("%0d", expected));
      passes_reported++;
      rebuild_value = ex_rebuild;
    end else begin
      if (ex_rebuild !== rebuild_value) begin
        fail($sformatf("ex_rebuild changed to %b without ex_pass_done", ex_rebuild));
      end
      if (due > 0 && cycle - due_cycle > 8) begin
        fail("ex_pass_done missing 8 cycles after the last beat of a pass");
      end
    end
    pass_done_before = ex_pass_done;
  endfunction

  // Record when a pass has left on both streams
  function automatic void note_pass_delivered(int delivered_before);
    int after;
    after = ((passes_out[PP] < passes_out[EX]) ? passes_out[PP] : passes_out[EX]);
    if (after > delivered_before) begin
      longint start;
      due_cycle = cycle;
      start = pass_start.pop_front();
      if (measure && start >= measure_first_take && int'(cycle - start) > pass_cycles_max) begin
        pass_cycles_max = int'(cycle - start);
      end
    end
  endfunction

  function automatic void check_known();
    if ($isunknown({in_ready, pp_valid, ex_valid, ex_pass_done})) begin
      fail($sformatf("handshake output unknown: in_ready %b pp_valid %b ex_valid %b ex_pass_done %b",
                     in_ready, pp_valid, ex_valid, ex_pass_done));
    end
    if (released_once && check_all_known && $isunknown({pp_last, ex_last, ex_rebuild, scan_out})) begin
      fail($sformatf("control output unknown: pp_last %b ex_last %b ex_rebuild %b scan_out %h",
                     pp_last, ex_last, ex_rebuild, scan_out));
    end
  endfunction

  function automatic void sample_edge();
    int delivered_before;
    cycle++;

    // the test clock runs every group in test mode
    if (test_mode !== 1'b0) begin
      reset_seen = 0;
      reset_edges = 0;
      return;
    end

    if (rst_n === 1'b0) begin
      reset_edges++;
      since_release = 0;
    end else begin
      if (reset_edges > 0) begin
        if (reset_edges < 8) begin
          fail($sformatf("bench error: reset held for %0d edges", reset_edges));
        end
        since_release = 0;
      end
      reset_edges = 0;
      since_release++;
    end

    // Judge the ports from the third edge of a reset on. The ports are
    // registers behind a two-flop synchronizer, so none can clear earlier.
    if (reset_edges >= 4) begin
      if (reset_edges == 4) begin
        // configuration taken from 8 cycles before rst_n fell may be lost
        model.reset(cycle - 12);
        forget_traffic();
        reset_seen = 1;
        $display("cycle %0d: reset has acted", cycle);
      end
      check_known();
      if (in_ready !== 1'b0 || pp_valid !== 1'b0 || ex_valid !== 1'b0 || ex_pass_done !== 1'b0) begin
        fail($sformatf("port active in reset: in_ready %b pp_valid %b ex_valid %b ex_pass_done %b",
                       in_ready, pp_valid, ex_valid, ex_pass_done));
      end
      pass_done_before = 1'b0;
      return;
    end

    if (!reset_seen) begin
      return;
    end

    check_known();

    // after the reset ends
    if (since_release == 1) begin
      released_once = 1;
      if (ex_rebuild !== 1'b0) begin
        fail("ex_rebuild not 0 after reset");
      end
      rebuild_value = 1'b0;
      last_progress_cycle = cycle;
    end
    // in_ready rises after the fifth edge with rst_n high, not before
    if (since_release >= 1 && since_release <= 5 && in_ready !== 1'b0) begin
      fail($sformatf("in_ready %b after %0d edges with rst_n high, before the fifth", in_ready,
                     since_release - 1));
    end
    if (since_release == 6 && in_ready !== 1'b1) begin
      fail($sformatf("in_ready %b after the fifth edge with rst_n high", in_ready));
    end

    // force bus
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      if (in_tag <= 3'd3 && model.word_count == 0) begin
        pass_start.push_back(cycle);
      end
      if (measure && in_tag <= 3'd3) begin
        if (measure_data_words == 0) begin
          measure_first_take = cycle;
        end
        measure_last_take = cycle;
        measure_data_words++;
      end
      // A word taken on the first edges of a reset may still act, so the
      // model treats it like every word that a reset cuts off.
      model.take(in_tag, in_data, cycle);
      bus_taken = 1;
      words_taken++;
      last_word_cycle = cycle;
      if (in_tag <= 3'd3) begin
        data_words_taken++;
      end
      last_progress_cycle = cycle;
    end

    // streams and pass status
    delivered_before = ((passes_out[PP] < passes_out[EX]) ? passes_out[PP] : passes_out[EX]);
    check_stream(PP, pp_valid, pp_ready, pp_last, pp_data, rst_n === 1'b0);
    check_stream(EX, ex_valid, ex_ready, ex_last, ex_data, rst_n === 1'b0);
    note_pass_delivered(delivered_before);
    if (rst_n === 1'b1) begin
      check_pass_status();
    end else if (ex_pass_done === 1'b1) begin
      // a pass reported in the first edges of a reset
      check_pass_status();
    end

    // nothing may stall for long while something is owed
    if (stim.queue.size() == 0 && !bus_busy && model.pp_beats.size() == 0 && model.ex_beats.size() == 0) begin
      last_progress_cycle = cycle;
    end
    if (cycle - last_progress_cycle > 2000) begin
      fail("no transfer for 2000 cycles");
    end
  endfunction

  // clocks

  task automatic clock_loop();
    forever begin
      #(half_ns);
      sample_edge();
      clk = !clk_stopped;
      #(half_ns);
      clk = 1'b0;
      drive_inputs();
    end
  endtask

  bit scan_free_run;

  task automatic scan_clock_loop();
    forever begin
      if (scan_free_run) begin
        #2.5;
        scan_clk = 1'b1;
        #2.5;
        scan_clk = 1'b0;
      end else begin
        #5.0;
      end
    end
  endtask

  // Offer random words of every tag and move both readies, at a falling edge of scan_clk
  function automatic void drive_test_traffic();
    in_valid = 1'($urandom_range(3) != 0);
    in_tag = 3'($urandom_range(7));
    in_data = stim.random_bits();
    if ($urandom_range(1)) begin
      in_tag = 3'd4;
    end
    pp_ready = !pp_ready;
    ex_ready = 1'($urandom_range(1));
    scan_in = $urandom();
  endfunction

  // Run scan_clk for a number of periods, from low to low
  task automatic scan_pulses(int count);
    repeat (count) begin
      #2.5;
      scan_clk = 1'b1;
      #2.5;
      scan_clk = 1'b0;
      if (test_traffic) begin
        drive_test_traffic();
      end
    end
  endtask

  // Return the bus and the readies to the bench's drivers
  function automatic void end_test_traffic();
    test_traffic = 0;
    bus_busy = 0;
    bus_taken = 0;
    in_valid = 1'b0;
    pp_ready = 1'b1;
    ex_ready = 1'b1;
    scan_in = '0;
  endfunction

  // Change scan_en with scan_clk held low two periods before and after
  task automatic scan_enable(logic value);
    #12.0;
    scan_en = value;
    #12.0;
  endtask

  // scan_en rule: scan_en changes only after scan_clk has been low for
  // 10 ns, and scan_clk stays low for 10 ns after the change

  always @(negedge scan_clk) begin
    scan_clk_fall_time = $realtime;
  end

  always @(scan_en) begin
    if (scan_rule_armed) begin
      assert (scan_clk === 1'b0 && $realtime - scan_clk_fall_time >= 10.0)
      else fail($sformatf("scan_en rule: scan_en changed %0.3f ns after scan_clk fell",
                          $realtime - scan_clk_fall_time));
    end
    scan_en_change_time = $realtime;
  end

  always @(posedge scan_clk) begin
    if (scan_rule_armed) begin
      assert ($realtime - scan_en_change_time >= 10.0)
      else fail($sformatf("scan_en rule: scan_clk rose %0.3f ns after scan_en changed",
                          $realtime - scan_en_change_time));
    end
  end

  // test-mode reset length: 6 scan_clk edges with scan_en low

  always @(posedge scan_clk) begin
    if (test_mode === 1'b1) begin
      test_edges++;
      if (scan_en === 1'b0 && rst_n === 1'b0) begin
        test_reset_edges++;
      end
    end
  end

  always @(posedge rst_n) begin
    if (test_mode === 1'b1 && test_reset_edges > 0 && test_reset_edges < TEST_RESET_EDGES) begin
      fail($sformatf("bench error: reset held for %0d scan_clk edges in test mode", test_reset_edges));
    end
    test_reset_edges = 0;
  end

  // reset's ports: quiet between clock edges, or held at 0

  function automatic logic [3:0] reset_ports();
    return {in_ready, pp_valid, ex_valid, ex_pass_done};
  endfunction

  function automatic string ports_text(logic [3:0] value);
    return $sformatf("in_ready %b pp_valid %b ex_valid %b ex_pass_done %b", value[3], value[2], value[1],
                     value[0]);
  endfunction

  always @(in_ready or pp_valid or ex_valid or ex_pass_done) begin
    if (quiet_watch) begin
      fail($sformatf("%s: port moved between clock edges, rst_n %b, now %s", watch_where, rst_n,
                     ports_text(reset_ports())));
    end
    if (zero_watch && reset_ports() !== 4'b0000) begin
      fail($sformatf("%s: port active with rst_n held low, %s", watch_where, ports_text(reset_ports())));
    end
  end

  // Compare the ports with their value before rst_n moved
  function automatic void expect_ports(logic [3:0] expected, string where, string when);
    if (reset_ports() !== expected) begin
      fail($sformatf("%s: %s, %s, expected %s", where, when, ports_text(reset_ports()), ports_text(expected)));
    end
  endfunction

  // Set rst_n between two clock edges, the next of which comes in
  // until_edge_ns, and see that no port moves before that edge
  task automatic set_reset_between_edges(logic value, string where, real until_edge_ns);
    logic [3:0] earlier;
    earlier = reset_ports();
    watch_where = where;
    quiet_watch = 1;
    rst_n = value;
    #0.02;
    expect_ports(earlier, where, "20 ps after rst_n moved");
    #(until_edge_ns - 0.04);
    expect_ports(earlier, where, "just before the next clock edge");
    quiet_watch = 0;
    #0.02;
  endtask

  // Pulse rst_n low between two clock edges
  task automatic pulse_reset_between_edges(string where, real low_ns);
    logic [3:0] earlier;
    earlier = reset_ports();
    watch_where = where;
    quiet_watch = 1;
    rst_n = 1'b0;
    #0.02;
    expect_ports(earlier, where, "20 ps into a low pulse of rst_n");
    #(low_ns - 0.02);
    rst_n = 1'b1;
    #0.02;
    expect_ports(earlier, where, "20 ps after a low pulse of rst_n");
    quiet_watch = 0;
  endtask

  // runs

  task automatic run_integrate();
    $display("integrate: configure and load");
    stim.setup_all(STYLE_WIDE, stim.random_threshold());
    wait_idle(3000);
    for (int pass = 0; pass < 6; pass++) begin
      $display("integrate: FORCE pass %0d", pass);
      gap_percent = (pass == 1) ? 30 : 0;
      if (pass == 2) begin
        set_ready(READY_RANDOM, READY_RANDOM);
      end
      stim.send_threshold(stim.random_threshold());
      for (int c = 0; c < 128; c++) begin
        if ($urandom_range(99) < 3) begin
          stim.send_threshold(stim.random_threshold());
        end
        stim.send(3'd0, stim.force_word(STYLE_WIDE));
      end
      wait_idle(2000);
      set_ready(READY_ON, READY_ON);
    end
  endtask

  // Threshold far above any small motion, far below a wrong reference
  localparam bit [63:0] SMALL_MOTION = 64'h0000_0300_0000_0000;

  task automatic run_rebuild();
    $display("rebuild: configure small scales");
    stim.send_scales(STYLE_SMALL);
    stim.send_rows(63);
    wait_idle(1000);
    gap_percent = 0;

    // one burst with in_valid held high from here on
    $display("rebuild: LOAD_POS, LOAD_VEL, FORCE back to back at threshold 0");
    stim.send_threshold(64'd0);
    stim.send_pass(3'd2, STYLE_SMALL);
    stim.send_pass(3'd3, STYLE_SMALL);
    stim.send_pass(3'd0, STYLE_SMALL);
    stim.send_threshold(SMALL_MOTION);
    stim.send_pass(3'd0, STYLE_SMALL);
    $display("rebuild: REBUILD then FORCE back to back");
    stim.send_pass(3'd1, STYLE_SMALL);
    stim.send_pass(3'd0, STYLE_SMALL);
    stim.send_pass(3'd0, STYLE_SMALL);
    stim.send_threshold(64'd0);
    stim.send_pass(3'd1, STYLE_SMALL);
    stim.send_pass(3'd0, STYLE_SMALL);
    wait_queue(1);
    wait_idle(2000);

    // probe single words at threshold 0 in a pass held at the small-motion threshold
    $display("rebuild: REBUILD, then probe words 0 to 4 and 123 to 127");
    stim.send_threshold(SMALL_MOTION);
    stim.send_pass(3'd1, STYLE_SMALL);
    for (int c = 0; c < 128; c++) begin
      if (c == 3 || c == 125) begin
        stim.send_threshold(64'd0);
      end
      stim.send(3'd0, stim.force_word(STYLE_SMALL));
      if (c == 3 || c == 125) begin
        stim.send_threshold(SMALL_MOTION);
      end
    end

    $display("rebuild: REBUILD then LOAD_VEL, then LOAD_POS, LOAD_VEL, FORCE at threshold 0");
    stim.send_threshold(64'd0);
    stim.send_pass(3'd1, STYLE_SMALL);
    stim.send_pass(3'd3, STYLE_SMALL);
    stim.send_pass(3'd2, STYLE_SMALL);
    stim.send_pass(3'd3, STYLE_SMALL);
    stim.send_pass(3'd0, STYLE_SMALL);
    stim.send_pass(3'd0, STYLE_SMALL);

    // LOAD_VEL checks the stored displacement, first of every atom, then of one word
    $display("rebuild: LOAD_VEL of displaced atoms");
    stim.send_pass(3'd3, STYLE_SMALL);
    stim.send_threshold(SMALL_MOTION);
    for (int c = 0; c < 128; c++) begin
      if (c == 64) begin
        stim.send_threshold(64'd0);
      end
      stim.send(3'd3, stim.velocity_word(STYLE_SMALL));
      if (c == 64) begin
        stim.send_threshold(SMALL_MOTION);
      end
    end

    $display("rebuild: passes of mixed tags");
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < 128; c++) begin
        bit [2:0] tag;
        tag = 3'($urandom_range(3));
        case (tag)
          3'd2: stim.send(tag, stim.random_bits());
          3'd3: stim.send(tag, stim.velocity_word(STYLE_SMALL));
          default: stim.send(tag, stim.force_word(STYLE_SMALL));
        endcase
      end
    end
    stim.send_pass(3'd0, STYLE_SMALL);
    wait_idle(4000);
  endtask

  task automatic run_config();
    $display("config: configure and load");
    stim.setup_all(STYLE_WIDE, stim.random_threshold());
    wait_idle(3000);
    set_ready(READY_RANDOM, READY_RANDOM);
    for (int pass = 0; pass < 3; pass++) begin
      $display("config: pass %0d with configuration between its words", pass);
      for (int c = 0; c < 128; c++) begin
        int choice;
        choice = $urandom_range(15);
        // the row this word reads, right before it
        if (choice == 0 || c == 0 || c == 127) begin
          stim.send(3'd4, stim.row_word(c, 63));
        end
        // the row of the next word, and a second write to it
        if (choice == 1) begin
          stim.send(3'd4, stim.row_word((c + 1) % 128, 63));
          stim.send(3'd4, stim.row_word((c + 1) % 128, 63));
        end
        if (choice == 2) begin
          stim.send(3'd4, stim.scale_word($urandom_range(63), stim.pick_scale(STYLE_WIDE)));
        end
        if (choice == 3) begin
          int index;
          index = $urandom_range(63);
          stim.send(3'd4, stim.scale_word(index, stim.pick_scale(STYLE_WIDE)));
          stim.send(3'd4, stim.scale_word(index, stim.pick_scale(STYLE_WIDE)));
        end
        if (choice == 4) begin
          stim.send_threshold(stim.random_threshold());
        end
        if (choice == 5) begin
          bit [767:0] word;
          word = stim.scale_word($urandom_range(63), $urandom());
          word[1:0] = 2'd3;
          stim.send(3'd4, word);
          stim.send(3'($urandom_range(7, 5)), stim.scale_word($urandom_range(63), $urandom()));
          stim.send(3'($urandom_range(7, 5)), stim.threshold_word(64'd0));
          stim.send(3'($urandom_range(7, 5)), stim.row_word($urandom_range(127), 63));
        end
        if (choice == 6) begin
          for (int k = 0; k < 6; k++) begin
            stim.send(3'd4, stim.scale_word($urandom_range(63), stim.pick_scale(STYLE_WIDE)));
            stim.send(3'd4, stim.row_word($urandom_range(127), 63));
          end
        end
        stim.send(3'd0, stim.force_word(STYLE_WIDE));
        // the row of this word, right after it
        if (choice == 7) begin
          stim.send(3'd4, stim.row_word(c, 63));
        end
      end
      wait_idle(3000);
    end

    // every atom of one type, scale changed in the middle of a pass
    $display("config: one type, scale and threshold changed mid-pass");
    set_ready(READY_ON, READY_ON);
    stim.send_rows(0);
    stim.send(3'd4, stim.scale_word(0, 32'h8000_0000));
    for (int c = 0; c < 128; c++) begin
      if (c == 40) begin
        stim.send(3'd4, stim.scale_word(0, 32'hFFFF_FFFF));
      end
      if (c == 64) begin
        stim.send_threshold(64'hFFFF_FFFF_FFFF_FFFF);
      end
      if (c == 90) begin
        stim.send_threshold(64'd0);
      end
      stim.send(3'd0, stim.force_word(STYLE_WIDE));
    end
    stim.send_rows(63);
    stim.send_threshold(64'hFFFF_FFFF_FFFF_FFFF);
    stim.send_pass(3'd0, STYLE_WIDE);
    wait_idle(3000);
  endtask

  task automatic run_backpressure();
    $display("backpressure: configure and load");
    stim.setup_all(STYLE_WIDE, stim.random_threshold());
    wait_idle(3000);

    $display("backpressure: both readies toggle every cycle");
    set_ready(READY_TOGGLE, READY_TOGGLE);
    ex_ready = 1'b0;
    stim.send_pass(3'd0, STYLE_WIDE);
    wait_idle(2000);

    $display("backpressure: pp toggles, ex high; then ex toggles, pp high");
    set_ready(READY_TOGGLE, READY_ON);
    stim.send_pass(3'd0, STYLE_WIDE);
    wait_idle(2000);
    set_ready(READY_ON, READY_TOGGLE);
    stim.send_pass(3'd0, STYLE_WIDE);
    wait_idle(2000);

    for (int s = 0; s < 2; s++) begin
      int taken_before;
      $display("backpressure: %s stalled for 400 cycles while the other runs", (s == PP) ? "pp" : "ex");
      if (s == PP) begin
        set_ready(READY_OFF, READY_ON);
      end else begin
        set_ready(READY_ON, READY_OFF);
      end
      stim.send_pass(3'd0, STYLE_WIDE);
      stim.send_pass(3'd0, STYLE_WIDE);
      taken_before = beats_taken[1 - s];
      cycles(400);
      if (beats_taken[1 - s] == taken_before) begin
        fail("the running stream took nothing while the other was stalled");
      end
      if (stim.queue.size() == 0) begin
        fail("the block kept taking input with one stream stalled for 400 cycles");
      end
      set_ready(READY_ON, READY_ON);
      wait_idle(2000);
    end

    $display("backpressure: both stalled for 300 cycles");
    set_ready(READY_OFF, READY_OFF);
    stim.send_pass(3'd0, STYLE_WIDE);
    cycles(300);
    set_ready(READY_ON, READY_ON);
    wait_idle(2000);

    $display("backpressure: ready 1, 0, 1 and random readies");
    ready_percent[PP] = 70;
    ready_percent[EX] = 40;
    set_ready(READY_RANDOM, READY_RANDOM);
    gap_percent = 10;
    stim.send_pass(3'd0, STYLE_WIDE);
    stim.send_pass(3'd0, STYLE_WIDE);
    wait_queue(1);
    ready_percent[PP] = 20;
    ready_percent[EX] = 90;
    wait_idle(4000);
    gap_percent = 0;
    set_ready(READY_ON, READY_ON);
  endtask

  task automatic run_reset();
    scan_free_run = 1;
    $display("reset: configure and load with the scan clock running");
    stim.setup_all(STYLE_WIDE, stim.random_threshold());
    stim.send_pass(3'd0, STYLE_WIDE);
    wait_idle(3000);

    $display("reset: idle reset keeps atoms and tables, clears the threshold");
    reset_for(8);
    stim.send_pass(3'd0, STYLE_WIDE);
    stim.send_threshold(64'hFFFF_FFFF_FFFF_FFFF);
    stim.send_pass(3'd0, STYLE_WIDE);
    wait_idle(2000);
    if (!model.all_known()) begin
      fail("bench error: idle reset left state undefined");
    end

    for (int k = 0; k < 8; k++) begin
      int length;
      length = (k < 3) ? 8 : $urandom_range(12, 8);
      set_ready(READY_RANDOM, READY_RANDOM);
      ready_percent[PP] = 60;
      ready_percent[EX] = 60;
      gap_percent = 20;
      stim.send_pass(3'd0, STYLE_WIDE);
      stim.send_pass(3'd0, STYLE_WIDE);
      cycles($urandom_range(250, 20));
      if (k == 4) begin
        // buffer full and input blocked
        set_ready(READY_OFF, READY_OFF);
        cycles(60);
      end
      $display("reset: reset of %0d edges in traffic, word offered %s", length,
               (k % 2 == 0) ? "through the reset" : "in the first cycle after it");
      stim.queue.delete();
      if (k % 2 == 1) begin
        bus_busy = 0;
        bus_hold = 1;
        in_valid = 1'b0;
      end
      gap_percent = 0;
      set_ready(READY_ON, READY_ON);
      stim.reload();
      rst_n = 1'b0;
      repeat (length) @(negedge clk);
      rst_n = 1'b1;
      bus_hold = 0;
      drive_bus();
      wait_idle(4000);
    end

    $display("reset: reset right after the last beat of a pass");
    stim.send_pass(3'd0, STYLE_WIDE);
    while (model.pp_beats.size() != 0 || model.ex_beats.size() != 0 || stim.queue.size() != 0 || bus_busy) begin
      @(negedge clk);
    end
    reset_for(8);
    stim.reload();
    wait_idle(4000);

    $display("reset: reset again two cycles after a reset");
    stim.send_pass(3'd0, STYLE_WIDE);
    cycles(40);
    stim.queue.delete();
    reset_for(8);
    cycles(2);
    reset_for(8);
    stim.reload();
    wait_idle(4000);
    scan_free_run = 0;
  endtask

  task automatic run_workload();
    $display("workload: configure and load");
    stim.setup_all(STYLE_WIDE, stim.random_threshold());
    wait_idle(3000);
    $display("workload: eight FORCE passes at full rate");
    for (int pass = 0; pass < 8; pass++) begin
      stim.send_pass(3'd0, STYLE_WIDE);
    end
    measure = 1;
    wait_idle(4000);
    measure = 0;
    if (LANES == 2 && measure_last_take - measure_first_take != measure_data_words - 1) begin
      fail($sformatf("%0d words took %0d cycles on the bus", measure_data_words,
                     measure_last_take - measure_first_take + 1));
    end
    if (LANES == 1 && measure_last_take - measure_first_take != 2 * (measure_data_words - 1)) begin
      fail($sformatf("%0d words took %0d cycles on the bus at one lane", measure_data_words,
                     measure_last_take - measure_first_take + 1));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE pass_cycles %0d", pass_cycles_max);
    if (LANES == 2 && (latency_max > 16 || pass_cycles_max > 144)) begin
      fail("latency over 16 cycles or pass over 144 cycles");
    end
    if (LANES == 1 && pass_cycles_max > 256 + 16) begin
      fail("pass over 272 cycles at one lane");
    end
  endtask

  // Check that the ports are quiet from the first scan_clk edge with rst_n
  // low in test mode, since the synchronizer is bypassed, over the four
  // edges that a reset in test mode must last
  task automatic check_test_reset();
    rst_n = 1'b0;
    for (int k = 0; k < TEST_RESET_EDGES; k++) begin
      scan_pulses(1);
      if (in_ready !== 1'b0 || pp_valid !== 1'b0 || ex_valid !== 1'b0 || ex_pass_done !== 1'b0) begin
        fail($sformatf("port active %0d scan_clk edges into a reset in test mode: in_ready %b pp_valid %b ex_valid %b ex_pass_done %b",
                       k + 1, in_ready, pp_valid, ex_valid, ex_pass_done));
      end
    end
  endtask

  // Release the reset in test mode and time in_ready. rst_n is registered
  // on a scan_clk edge, then passes the distribution register and the
  // register behind in_ready, so in_ready must rise after the third edge.
  function automatic void check_test_in_ready(int edges);
    if (edges <= 2 && in_ready !== 1'b0) begin
      fail($sformatf("in_ready %b after scan_clk edge %0d with rst_n high in test mode, before the third",
                     in_ready, edges));
    end
    if (edges >= 3 && in_ready !== 1'b1) begin
      fail($sformatf("in_ready %b after scan_clk edge %0d with rst_n high in test mode", in_ready, edges));
    end
  endfunction

  task automatic check_test_release(int count);
    rst_n = 1'b1;
    for (int k = 1; k <= count; k++) begin
      scan_pulses(1);
      if (k <= 3) begin
        check_test_in_ready(k);
      end
    end
  endtask

  // position fields of the eight records of a beat
  localparam logic [1023:0] POSITION_BITS = {8{{32'd0, {96{1'b1}}}}};

  // Compare a beat taken in test mode with the first beat of the check
  function automatic void check_test_beat(int s, logic valid, logic [1023:0] data);
    string name;
    name = (s == PP) ? "pp" : "ex";
    if (valid !== 1'b1) begin
      return;
    end
    if (test_beats[s] == 0) begin
      test_first[s] = data;
    end else if (((data ^ test_first[s]) & POSITION_BITS) !== '0) begin
      for (int i = 0; i < 8; i++) begin
        if (data[128 * i +: 96] !== test_first[s][128 * i +: 96]) begin
          $display("%s beat %0d record %0d: position %h, first beat %h", name, test_beats[s], i,
                   data[128 * i +: 96], test_first[s][128 * i +: 96]);
        end
      end
      fail($sformatf("%s: beat %0d in test mode differs in position from the first, so a memory was read",
                     name, test_beats[s]));
    end
    test_beats[s]++;
  endfunction

  // Send equal FORCE words of zero force in capture, from a reset. No memory
  // is read in test mode, so no beat can carry an atom's stored position or
  // velocity, and every beat must hold the positions of the first.
  task automatic check_test_records(int words);
    int sent;
    int pulses;

    // clear the words in flight
    check_test_reset();
    rst_n = 1'b1;
    in_tag = 3'd0;
    in_data = '0;
    pp_ready = 1'b1;
    ex_ready = 1'b1;

    // offer the words and take every beat on both streams
    sent = 0;
    pulses = 0;
    test_beats[PP] = 0;
    test_beats[EX] = 0;
    while (test_beats[PP] < words || test_beats[EX] < words) begin
      in_valid = (sent < words);
      #2.5;
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        sent++;
      end
      check_test_beat(PP, pp_valid, pp_data);
      check_test_beat(EX, ex_valid, ex_data);
      scan_clk = 1'b1;
      #2.5;
      scan_clk = 1'b0;
      pulses++;
      if (pulses > words + 64) begin
        fail($sformatf("%0d of %0d words taken, %0d and %0d beats in test mode after %0d scan_clk periods",
                       sent, words, test_beats[PP], test_beats[EX], pulses));
      end
    end
    in_valid = 1'b0;
    if (((test_first[PP] ^ test_first[EX]) & POSITION_BITS) !== '0) begin
      fail("the streams' first beats in test mode differ in position");
    end
    $display("test mode: %0d beats on each stream, all with the positions of the first", words);
  endtask

  task automatic enter_test_mode();
    $display("test mode: calibration window of 512 scan clock periods, with words and readies moving");
    @(negedge clk);
    test_mode = 1'b1;
    test_traffic = 1;
    scan_pulses(520);
    $display("test mode: shift, capture, shift");
    scan_enable(1'b1);
    scan_pulses(64);
    scan_enable(1'b0);
    scan_pulses(1);
    scan_enable(1'b1);
    scan_pulses(64);
    scan_enable(1'b0);
    scan_pulses(8);
  endtask

  task automatic run_test_mode();
    stim.shadow = new();
    $display("test mode: configure, load and run a pass");
    stim.setup_all(STYLE_WIDE, stim.random_threshold());
    stim.send_pass(3'd0, STYLE_WIDE);
    wait_idle(3000);

    // the flops lose the scale table and the threshold, the memories keep the rest
    model.test_session();
    stim.shadow.test_session();
    enter_test_mode();

    $display("test mode: clk-domain reset alone, then in_ready three scan_clk edges after it");
    check_test_reset();
    check_test_release(16);

    $display("test mode: equal words of zero force in capture, from a reset");
    check_test_records(16);

    $display("test mode: leave with rst_n low");
    rst_n = 1'b0;
    scan_pulses(TEST_RESET_EDGES);
    #1.0;
    test_mode = 1'b0;
    end_test_traffic();
    scan_free_run = 1;
    @(negedge clk);
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    stim.shadow.reset(0);

    // Put every word's threshold at its largest displacement, so that a
    // reference changed in test mode sets the pass's flag
    $display("test mode: scale table again, then passes on the memories as they were");
    stim.send_scales(STYLE_WIDE);
    for (int c = 0; c < 128; c++) begin
      stim.send_at_boundary(3'd0, stim.force_word(STYLE_WIDE), 1'b0);
    end
    stim.send_threshold(stim.random_threshold());
    stim.send_pass(3'd3, STYLE_WIDE);
    stim.send_pass(3'd0, STYLE_WIDE);
    wait_idle(4000);
    scan_free_run = 0;
  endtask

  // Let one atom of each word move, or a few, and set each word's threshold
  // at the largest displacement it checks. Passes alternate between no flag
  // and exactly one flag, from a threshold one below the displacement.
  task automatic run_flags();
    bit [7:0] movers [128];
    stim.shadow = new();
    $display("flags: configure");
    stim.send_scales(STYLE_WIDE);
    stim.send_rows(63);
    wait_idle(1000);

    for (int round = 0; round < 6; round++) begin
      case (round % 3)
        0: set_ready(READY_ON, READY_ON);
        1: begin
          ready_percent[PP] = 60;
          ready_percent[EX] = 80;
          set_ready(READY_RANDOM, READY_RANDOM);
        end
        default: set_ready(READY_TOGGLE, READY_ON);
      endcase
      gap_percent = (round % 3 == 1) ? 20 : 0;

      $display("flags: round %0d, positions loaded, then velocity for the movers only", round);
      stim.send_pass(3'd2, STYLE_WIDE);
      for (int c = 0; c < 128; c++) begin
        movers[c] = 8'(1) << $urandom_range(7);
        if ($urandom_range(7) == 0) begin
          movers[c] |= 8'(1) << $urandom_range(7);
        end
        stim.send(3'd3, stim.movers_word(3'd3, movers[c]));
      end

      for (int pass = 0; pass < 4; pass++) begin
        bit [2:0] tag;
        int       above;
        string    tag_name;
        tag = (pass == 2) ? 3'd3 : 3'd0;
        tag_name = (pass == 2) ? "LOAD_VEL" : "FORCE";
        above = (pass % 2 == 1) ? $urandom_range(127) : -1;
        $display("flags: round %0d, %s pass with %s", round, tag_name,
                 (above < 0) ? "every word at its threshold" : $sformatf("word %0d above", above));
        for (int c = 0; c < 128; c++) begin
          stim.send_at_boundary(tag, stim.movers_word(tag, movers[c]), c == above);
        end
      end

      $display("flags: round %0d, FORCE pass with every product at a rounding point", round);
      for (int c = 0; c < 128; c++) begin
        stim.send(3'd0, stim.rounding_word());
      end
      wait_idle(6000);
    end
    gap_percent = 0;
    set_ready(READY_ON, READY_ON);
  endtask

  // Take the bus away from the queue and leave it idle
  function automatic void bus_idle();
    stim.queue.delete();
    bus_busy = 0;
    bus_taken = 0;
    bus_hold = 1;
    in_valid = 1'b0;
  endfunction

  // type whose scale entry the configuration rounds rewrite
  localparam bit [5:0] HELD_TYPE = 6'd55;

  // Offer LOAD_VEL words with an attribute row and a scale entry between
  // them, and reset the block gap cycles after the last word taken. With
  // both streams stalled the last writes wait behind words whose beats the
  // reset throws away, and they must act all the same.
  task automatic config_round(bit stalled, int gap, bit offer_through);
    bit [31:0] old_scale;
    longint    data_before;
    int        settle;
    int        latest;

    old_scale = model.scale[HELD_TYPE];
    data_before = data_words_taken;
    if (stalled) begin
      set_ready(READY_OFF, READY_OFF);
    end else begin
      set_ready(READY_ON, READY_ON);
    end
    cycles(2);

    // offer words back to back
    for (int k = 0; k < 40; k++) begin
      bit [31:0] value;
      value = $urandom();
      if (value == old_scale) begin
        value = ~value;
      end
      stim.send(3'd3, stim.velocity_word(STYLE_WIDE));
      stim.send(3'd4, stim.typed_row_word(80 + k, HELD_TYPE));
      stim.send(3'd4, stim.scale_word(HELD_TYPE, value));
    end

    // wait until the block stops taking words, or has taken them all
    last_word_cycle = cycle;
    settle = offer_through ? gap : 20;
    if (stalled) begin
      while (cycle - last_word_cycle < settle) begin
        @(negedge clk);
      end
      if (stim.queue.size() == 0) begin
        fail("bench error: the block took every word with both streams stalled");
      end
    end else begin
      while (stim.queue.size() != 0 || bus_busy) begin
        @(negedge clk);
      end
    end
    if (!offer_through) begin
      bus_idle();
    end
    while (cycle - last_word_cycle < gap) begin
      @(negedge clk);
    end

    // find the last scale write taken
    latest = -1;
    foreach (model.journal[k]) begin
      if (!model.journal[k].is_attr && model.journal[k].index == int'(HELD_TYPE)) begin
        latest = k;
      end
    end
    if (latest < 0 || model.scale[HELD_TYPE] == old_scale) begin
      fail($sformatf("bench error: no write of scale entry %0d taken", HELD_TYPE));
    end
    $display("configreset: %0d data words taken, scale entry %0d = %h (was %h) written %0d cycles before rst_n falls",
             data_words_taken - data_before, HELD_TYPE, model.scale[HELD_TYPE], old_scale,
             cycle - model.journal[latest].stamp);

    // reset, then reload the atoms whose beats were lost
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    bus_idle();
    rst_n = 1'b1;
    bus_hold = 0;
    set_ready(READY_ON, READY_ON);
    if (!model.scale_known[HELD_TYPE]) begin
      fail("bench error: the model lost the scale write");
    end
    $display("configreset: LOAD_POS, LOAD_VEL and FORCE passes after the reset");
    stim.send_pass(3'd2, STYLE_WIDE);
    stim.send_pass(3'd3, STYLE_WIDE);
    stim.send_pass(3'd0, STYLE_WIDE);
    wait_idle(3000);
  endtask

  task automatic run_config_reset();
    $display("configreset: configure with type %0d in every even atom, and load", HELD_TYPE);
    stim.send_scales(STYLE_WIDE);
    for (int r = 0; r < 128; r++) begin
      stim.send(3'd4, stim.typed_row_word(r, HELD_TYPE));
    end
    stim.send_threshold(stim.random_threshold());
    stim.send_pass(3'd2, STYLE_WIDE);
    stim.send_pass(3'd3, STYLE_WIDE);
    stim.send_pass(3'd0, STYLE_WIDE);
    wait_idle(3000);

    $display("configreset: both streams stalled, bus idle, reset 56 cycles after the last word");
    config_round(1, 56, 0);
    $display("configreset: both streams stalled, a word still offered, reset 10 cycles after the last word");
    config_round(1, 10, 1);
    $display("configreset: streams open, reset 56 cycles after the last word");
    config_round(0, 56, 0);
  endtask

  // Lower rst_n in the middle of a clk cycle. No port may move before the
  // third edge at which rst_n is seen low, and all four are 0 after it.
  task automatic functional_reset(string where);
    logic [3:0] earlier;
    @(negedge clk);
    #(half_ns / 4.0);
    earlier = reset_ports();
    if (earlier === 4'b0000) begin
      fail($sformatf("bench error: %s: no port active before the reset", where));
    end
    set_reset_between_edges(1'b0, where, half_ns / 2.0);
    for (int k = 1; k <= 3; k++) begin
      @(negedge clk);
      expect_ports((k < 3) ? earlier : 4'b0000, where, $sformatf("after clk edge %0d with rst_n low", k));
    end
    repeat (5) @(negedge clk);
    bus_idle();
    rst_n = 1'b1;
    bus_hold = 0;
    set_ready(READY_ON, READY_ON);
    cycles(8);
  endtask

  // Assert the reset in test mode between two scan_clk edges and hold it;
  // the ports are 0 after the first edge at which rst_n is seen low
  task automatic test_reset_assert(string where, bit high_half);
    if (high_half) begin
      #2.5;
      scan_clk = 1'b1;
      #1.0;
      set_reset_between_edges(1'b0, where, 1.5);
      scan_clk = 1'b0;
      scan_pulses(1);
    end else begin
      #1.0;
      set_reset_between_edges(1'b0, where, 1.5);
      scan_clk = 1'b1;
      #2.5;
      scan_clk = 1'b0;
    end
    expect_ports(4'b0000, where, "after the first scan_clk edge with rst_n low");
    for (int k = 2; k <= TEST_RESET_EDGES; k++) begin
      scan_pulses(1);
      expect_ports(4'b0000, where, $sformatf("after scan_clk edge %0d with rst_n low", k));
    end
  endtask

  // Release the reset in test mode between two scan_clk edges and time in_ready
  task automatic test_reset_release(string where);
    #1.0;
    set_reset_between_edges(1'b1, where, 1.5);
    scan_clk = 1'b1;
    #2.5;
    scan_clk = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      if (k > 1) begin
        scan_pulses(1);
      end
      check_test_in_ready(k);
      if (pp_valid !== 1'b0 || ex_valid !== 1'b0 || ex_pass_done !== 1'b0) begin
        fail($sformatf("%s: port active after scan_clk edge %0d with rst_n high: %s", where, k,
                       ports_text(reset_ports())));
      end
    end
  endtask

  // Offer words of zero force in capture until a beat waits on each stream
  task automatic fill_streams();
    int periods;
    pp_ready = 1'b0;
    ex_ready = 1'b0;
    in_tag = 3'd0;
    in_data = '0;
    in_valid = 1'b1;
    periods = 0;
    while (pp_valid !== 1'b1 || ex_valid !== 1'b1) begin
      scan_pulses(1);
      periods++;
      if (periods > 64) begin
        fail("bench error: no beat waiting on both streams after 64 scan_clk periods");
      end
    end
    in_valid = 1'b0;
    scan_pulses(2);
  endtask

  task automatic run_test_reset();
    int active;
    int periods;
    int sent;

    $display("testreset: configure and load");
    stim.setup_all(STYLE_WIDE, stim.random_threshold());
    wait_idle(3000);

    // functional mode
    $display("testreset: functional reset in mid-cycle, readies open, bus idle");
    functional_reset("functional reset, readies open");

    $display("testreset: functional reset in mid-cycle, a beat waiting on each stalled stream");
    set_ready(READY_OFF, READY_OFF);
    stim.send_pass(3'd0, STYLE_WIDE);
    last_word_cycle = cycle;
    while (cycle - last_word_cycle < 20) begin
      @(negedge clk);
    end
    bus_idle();
    cycles(2);
    if (pp_valid !== 1'b1 || ex_valid !== 1'b1) begin
      fail("bench error: no beat waiting with both streams stalled");
    end
    functional_reset("functional reset, streams stalled");

    $display("testreset: functional reset in the cycle of ex_pass_done");
    stim.send_pass(3'd0, STYLE_WIDE);
    @(posedge ex_pass_done);
    #(half_ns / 4.0);
    if (ex_pass_done !== 1'b1) begin
      fail("bench error: ex_pass_done not high in its cycle");
    end
    set_reset_between_edges(1'b0, "functional reset with ex_pass_done high", half_ns);
    repeat (8) @(negedge clk);
    bus_idle();
    rst_n = 1'b1;
    bus_hold = 0;
    cycles(8);

    // reset the stagger loop, which needs scan_clk edges with test_mode low
    scan_pulses(4);

    $display("testreset: test_mode rises with rst_n held low");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    watch_where = "test_mode rising with rst_n low";
    zero_watch = 1;
    expect_ports(4'b0000, watch_where, "before test_mode rises");
    manual_inputs = 1;
    in_valid = 1'b0;
    pp_ready = 1'b1;
    ex_ready = 1'b1;
    #(half_ns / 4.0);
    test_mode = 1'b1;
    test_edges = 0;
    model.test_session();
    scan_pulses(TEST_RESET_EDGES);
    zero_watch = 0;

    // release, and time in_ready only at the later releases
    #1.0;
    set_reset_between_edges(1'b1, "release in capture after test_mode rose", 1.5);
    scan_clk = 1'b1;
    #2.5;
    scan_clk = 1'b0;
    scan_pulses(4);

    $display("testreset: capture with clk stopped, readies open, rst_n pulses between scan_clk edges");
    clk_stopped = 1;
    #1.0;
    pulse_reset_between_edges("capture, 20 ps pulse of rst_n", 0.02);
    #1.46;
    scan_clk = 1'b1;
    #2.5;
    scan_clk = 1'b0;
    #1.0;
    pulse_reset_between_edges("capture, rst_n low for 1 ns in the low half", 1.0);
    #0.48;
    scan_clk = 1'b1;
    #1.0;
    pulse_reset_between_edges("capture, rst_n low for 1 ns in the high half", 1.0);
    #0.48;
    scan_clk = 1'b0;
    scan_pulses(2);
    expect_ports(4'b1000, "capture after rst_n pulses", "two scan_clk edges later");

    $display("testreset: capture with clk stopped, rst_n falls in the low half with a beat waiting");
    fill_streams();
    test_reset_assert("capture, rst_n falls in the low half, clk stopped", 0);
    pp_ready = 1'b1;
    ex_ready = 1'b1;
    test_reset_release("release in capture, clk stopped");
    clk_stopped = 0;

    $display("testreset: capture with clk running, rst_n falls in the high half with a beat waiting");
    fill_streams();
    test_reset_assert("capture, rst_n falls in the high half, clk running", 1);
    pp_ready = 1'b1;
    ex_ready = 1'b1;
    test_reset_release("release in capture, clk running");

    $display("testreset: capture, rst_n falls in the cycle of ex_pass_done");
    in_tag = 3'd0;
    in_data = '0;
    sent = 0;
    periods = 0;
    forever begin
      in_valid = (sent < 128);
      #2.5;
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        sent++;
      end
      scan_clk = 1'b1;
      #1.0;
      if (ex_pass_done === 1'b1) begin
        break;
      end
      #1.5;
      scan_clk = 1'b0;
      periods++;
      if (periods > 400) begin
        fail($sformatf("ex_pass_done missing in capture after %0d words and %0d scan_clk periods", sent,
                       periods));
      end
    end
    in_valid = 1'b0;
    set_reset_between_edges(1'b0, "capture, rst_n falls with ex_pass_done high", 1.5);
    scan_clk = 1'b0;
    for (int k = 1; k <= TEST_RESET_EDGES; k++) begin
      scan_pulses(1);
      expect_ports(4'b0000, "capture, reset from the cycle of ex_pass_done",
                   $sformatf("after scan_clk edge %0d with rst_n low", k));
    end
    test_reset_release("release after the reset from ex_pass_done");

    // shift only after the calibration window
    while (test_edges < 520) begin
      scan_pulses(1);
    end
    $display("testreset: shift with random words and readies, rst_n pulses between the edges");
    test_traffic = 1;
    scan_enable(1'b1);
    active = 0;
    for (int k = 0; k < 64; k++) begin
      #1.0;
      if (reset_ports() !== 4'b0000) begin
        active++;
      end
      pulse_reset_between_edges($sformatf("shift, rst_n pulse %0d", k), 0.02);
      #1.46;
      scan_clk = 1'b1;
      #2.5;
      scan_clk = 1'b0;
      drive_test_traffic();
    end
    scan_enable(1'b0);
    scan_pulses(2);
    end_test_traffic();
    if (active == 0) begin
      fail("bench error: no port active at any pulse of rst_n in shift");
    end
    $display("testreset: %0d of 64 pulses in shift with a port active", active);

    $display("testreset: test_mode falls with rst_n held low");
    manual_inputs = 1;
    test_reset_assert("capture, reset before leaving test mode", 0);
    watch_where = "test_mode falling with rst_n low";
    zero_watch = 1;
    #1.0;
    @(negedge clk);
    #(half_ns / 4.0);
    test_mode = 1'b0;
    manual_inputs = 0;
    repeat (8) @(negedge clk);
    zero_watch = 0;
    rst_n = 1'b1;

    $display("testreset: configure and run passes after the test session");
    stim.reload();
    wait_idle(4000);
  endtask

  // Break the scan_en rule once: the assertion must fire
  task automatic run_scan_rule();
    enter_test_mode();
    $display("scanrule: scan_en set 1 ns after scan_clk falls");
    scan_pulses(4);
    #1.0;
    scan_en = 1'b1;
    #12.0;
    scan_pulses(4);
  endtask

  task automatic run_mixed();
    $display("mixed: configure and load");
    stim.setup_all(STYLE_WIDE, stim.random_threshold());
    wait_idle(3000);
    ready_percent[PP] = 50 + $urandom_range(40);
    ready_percent[EX] = 50 + $urandom_range(40);
    set_ready(READY_RANDOM, READY_RANDOM);
    gap_percent = 15;
    for (int pass = 0; pass < 8; pass++) begin
      $display("mixed: pass %0d of mixed words", pass);
      for (int c = 0; c < 128; c++) begin
        while ($urandom_range(99) < 15) begin
          bit [2:0] tag;
          tag = 3'($urandom_range(7, 4));
          case ($urandom_range(2))
            0: stim.send(tag, stim.scale_word($urandom_range(63), stim.pick_scale(STYLE_WIDE)));
            1: stim.send(tag, stim.threshold_word(stim.random_threshold()));
            default: stim.send(tag, stim.row_word($urandom_range(127), 63));
          endcase
        end
        begin
          bit [2:0] tag;
          tag = 3'($urandom_range(3));
          case (tag)
            3'd2: stim.send(tag, stim.random_bits());
            3'd3: stim.send(tag, stim.velocity_word(STYLE_WIDE));
            default: stim.send(tag, stim.force_word(STYLE_WIDE));
          endcase
        end
      end
    end
    wait_idle(6000);
  endtask

  // main

  initial begin : main
    real limit_ns;

    // start values
    scan_rule_armed = 0;
    clk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_tag = '0;
    in_data = '0;
    pp_ready = 1'b1;
    ex_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    scan_free_run = 0;
    scan_clk_fall_time = -100.0;
    scan_en_change_time = -100.0;
    bus_busy = 0;
    bus_taken = 0;
    bus_hold = 0;
    gap_percent = 0;
    ready_mode[PP] = READY_ON;
    ready_mode[EX] = READY_ON;
    ready_percent[PP] = 50;
    ready_percent[EX] = 50;
    cycle = 0;
    reset_edges = 0;
    since_release = 0;
    reset_seen = 0;
    released_once = 0;
    test_traffic = 0;
    manual_inputs = 0;
    clk_stopped = 0;
    watch_where = "";
    test_edges = 0;
    test_reset_edges = 0;
    last_word_cycle = 0;
    for (int s = 0; s < 2; s++) begin
      held[s] = 0;
      held_data[s] = '0;
      held_last[s] = 1'b0;
      head_seen[s] = 0;
      beats_taken[s] = 0;
      passes_out[s] = 0;
      last_take_cycle[s] = 0;
    end
    passes_reported = 0;
    due_cycle = 0;
    rebuild_value = 1'b0;
    pass_done_before = 1'b0;
    words_taken = 0;
    data_words_taken = 0;
    last_progress_cycle = 0;
    measure = 0;
    latency_max = 0;
    pass_cycles_max = 0;
    measure_first_take = 0;
    measure_last_take = 0;
    measure_data_words = 0;

    // plusargs
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end
    half_ns = period_ns / 2.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "integrate";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("limit_ns=%f", limit_ns)) begin
      limit_ns = 100000.0;
    end
    check_all_known = (test_name == "fourstate");
    model = new();
    stim = new();
    $display("run %s, LANES %0d, clk period %0.4f ns", test_name, LANES, period_ns);

    // clocks and watchdog
    fork
      clock_loop();
      scan_clock_loop();
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
      end
    join_none

    #1.0;
    scan_rule_armed = 1;

    // power-up reset of the minimum length
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    cycles(2);

    case (test_name)
      "integrate": run_integrate();
      "rebuild": run_rebuild();
      "config": run_config();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "workload": run_workload();
      "testmode": run_test_mode();
      "scanrule": run_scan_rule();
      "configreset": run_config_reset();
      "testreset": run_test_reset();
      "mixed": run_mixed();
      "flags": run_flags();
      "fourstate": begin
        stim.send_scales(STYLE_WIDE);
        stim.send_rows(63);
        stim.send_pass(3'd2, STYLE_WIDE);
        for (int c = 0; c < 16; c++) begin
          stim.send(3'd3, stim.velocity_word(STYLE_WIDE));
        end
        wait_idle(2000);
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    cycles(4);
    if (model.pp_beats.size() != 0 || model.ex_beats.size() != 0 || model.pass_results.size() != 0) begin
      fail("beats or passes still owed at the end");
    end
    $display("%0d words taken, %0d data words, %0d beats on pp, %0d on ex, %0d cycles",
             words_taken, data_words_taken, beats_taken[PP], beats_taken[EX], cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
