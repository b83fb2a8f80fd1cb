// Reference model unit test

module hb_model_tb;
  import hb_model_pkg::*;

  int passed;
  int failed;

  // Count one result and print it
  task automatic expect_equal(string name, logic [127:0] actual, logic [127:0] expected);
    if (actual === expected) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", name, actual, expected);
    end
  endtask

  // Build a CONFIG word
  function automatic bit [767:0] scale_word(int index, bit [31:0] value);
    bit [767:0] word;
    word = '0;
    word[1:0] = 2'd0;
    word[14:8] = 7'(index);
    word[63:32] = value;
    return word;
  endfunction

  function automatic bit [767:0] threshold_word(bit [63:0] value);
    bit [767:0] word;
    word = '0;
    word[1:0] = 2'd1;
    word[95:32] = value;
    return word;
  endfunction

  function automatic bit [767:0] attribute_word(int row, bit [31:0] value [8]);
    bit [767:0] word;
    word = '0;
    word[1:0] = 2'd2;
    word[14:8] = 7'(row);
    for (int j = 0; j < 8; j++) begin
      word[32 * j + 32 +: 32] = value[j];
    end
    return word;
  endfunction

  // Build a data word with the same three axes for every atom
  function automatic bit [767:0] uniform_word(bit [31:0] x, bit [31:0] y, bit [31:0] z);
    bit [767:0] word;
    for (int i = 0; i < 8; i++) begin
      word[96 * i +: 96] = {z, y, x};
    end
    return word;
  endfunction

  // Attribute with a given type
  function automatic bit [31:0] attribute_of(int id, int atom_type, int charge);
    return {8'(charge), 6'(atom_type), 18'(id)};
  endfunction

  // Send a whole pass of one tag with the same word every time
  task automatic uniform_pass(hb_model model, bit [2:0] tag, bit [767:0] word);
    for (int c = 0; c < 128; c++) begin
      model.take(tag, word, 0);
    end
  endtask

  // Check integration of one axis
  task automatic check_integrate(string name, bit [31:0] force_value, bit [31:0] scale_value,
                                 bit [31:0] velocity_in, bit [31:0] position_in,
                                 bit [31:0] velocity_expected, bit [31:0] position_expected);
    bit [31:0] velocity_out;
    bit [31:0] position_out;
    hb_model::integrate(force_value, scale_value, velocity_in, position_in, velocity_out, position_out);
    expect_equal({name, " velocity"}, 128'(velocity_out), 128'(velocity_expected));
    expect_equal({name, " position"}, 128'(position_out), 128'(position_expected));
  endtask

  initial begin
    hb_model    model;
    hb_beat     beat;
    bit [31:0]  row [8];
    bit [31:0]  position_xyz [3];
    bit [31:0]  reference_xyz [3];
    bit [767:0] word;

    passed = 0;
    failed = 0;

    // rounding: halves go up, so +0.5 -> 1, -0.5 -> 0, -1.5 -> -1, 1.5 -> 2
    $display("integration arithmetic");
    check_integrate("round +0.5", 32'd1, 32'h8000_0000, 32'd0, 32'h10, 32'd1, 32'h11);
    check_integrate("round -0.5", 32'hFFFF_FFFF, 32'h8000_0000, 32'd0, 32'h10, 32'd0, 32'h10);
    check_integrate("round -1.5", 32'hFFFF_FFFD, 32'h8000_0000, 32'd0, 32'h10, 32'hFFFF_FFFF, 32'hF);
    check_integrate("round +1.5", 32'd3, 32'h8000_0000, 32'd0, 32'h10, 32'd2, 32'h12);
    check_integrate("round below half", 32'd1, 32'h7FFF_FFFF, 32'd5, 32'h0, 32'd5, 32'd5);
    // 100 * 0x1234_5670 = 0x7_1C71_C3C0, which rounds to 7
    check_integrate("scaled force", 32'd100, 32'h1234_5670, 32'd0, 32'd0, 32'd7, 32'd7);
    // (2^31-1)(2^32-1) rounds to 2^31-1, and v + dv clamps
    check_integrate("saturate high", 32'h7FFF_FFFF, 32'hFFFF_FFFF, 32'h7FFF_FFF0, 32'd5,
                    32'h7FFF_FFFF, 32'h8000_0004);
    // -2^31 (2^32-1) rounds to -2^31+1, and v + dv clamps at -2^31
    check_integrate("saturate low", 32'h8000_0000, 32'hFFFF_FFFF, 32'h8000_0010, 32'h10,
                    32'h8000_0000, 32'h8000_0010);
    check_integrate("no saturation at limit", 32'd0, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'd1,
                    32'h7FFF_FFFF, 32'h8000_0000);
    check_integrate("position wraps", 32'd0, 32'd0, 32'h20, 32'hFFFF_FFF0, 32'h20, 32'h10);
    check_integrate("negative velocity wraps", 32'd0, 32'd0, 32'hFFFF_FFE0, 32'h10, 32'hFFFF_FFE0,
                    32'hFFFF_FFF0);

    // minimum image and the strict compare
    $display("displacement");
    position_xyz = '{32'h10, 32'h0, 32'h0};
    reference_xyz = '{32'hFFFF_FFF0, 32'h0, 32'h0};
    expect_equal("wrapped distance", 128'(hb_model::distance_squared(position_xyz, reference_xyz)),
                 128'd1024);
    position_xyz = '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000};
    reference_xyz = '{32'h0, 32'h0, 32'h0};
    expect_equal("largest distance", 128'(hb_model::distance_squared(position_xyz, reference_xyz)),
                 128'hC000_0000_0000_0000);
    position_xyz = '{32'd3, 32'hFFFF_FFFC, 32'd12};
    reference_xyz = '{32'd0, 32'd0, 32'd0};
    expect_equal("mixed signs", 128'(hb_model::distance_squared(position_xyz, reference_xyz)),
                 128'd169);

    // a full pass: load, configure, integrate, check flags and beats
    $display("tags and passes");
    model = new();
    model.reset(0);
    expect_equal("threshold after reset", 128'(model.threshold), 128'd0);
    expect_equal("threshold known", 128'(model.threshold_known), 128'd1);

    for (int t = 0; t < 64; t++) begin
      model.take(3'd4, scale_word(t, 32'h8000_0000), 0);
    end
    for (int r = 0; r < 128; r++) begin
      for (int j = 0; j < 8; j++) begin
        row[j] = attribute_of(8 * r + j, (8 * r + j) % 64, j);
      end
      model.take(3'd4, attribute_word(r, row), 0);
    end
    expect_equal("config makes no beat", 128'(model.pp_beats.size()), 128'd0);

    uniform_pass(model, 3'd2, uniform_word(32'h100, 32'h200, 32'hFFFF_FFF0));
    expect_equal("LOAD_POS beats", 128'(model.pp_beats.size()), 128'd128);
    expect_equal("LOAD_POS pass flag", 128'(model.pass_results[0]), 128'd0);
    beat = model.pp_beats[5];
    expect_equal("record 3 of beat 5", beat.data[3 * 128 +: 128],
                 {attribute_of(43, 43, 3), 32'hFFFF_FFF0, 32'h200, 32'h100});
    expect_equal("last only on 127", 128'({model.pp_beats[126].last, model.pp_beats[127].last}), 128'b01);

    // LOAD_VEL right after LOAD_POS: zero displacement, so no flag even at threshold 0
    uniform_pass(model, 3'd3, uniform_word(32'd7, 32'hFFFF_FFF9, 32'd0));
    expect_equal("LOAD_VEL pass flag", 128'(model.pass_results[1]), 128'd0);
    expect_equal("LOAD_VEL keeps position", model.pp_beats[128 + 1].data[127:0],
                 {attribute_of(8, 8, 0), 32'hFFFF_FFF0, 32'h200, 32'h100});

    // displacement that the next word will check: 7^2 + 7^2 after FORCE, none for the others
    expect_equal("FORCE sum ahead", 128'(model.sum_after(3'd0, uniform_word(32'd0, 32'd0, 32'd0), 3)), 128'd98);
    expect_equal("LOAD_VEL sum ahead", 128'(model.sum_after(3'd3, uniform_word(32'd9, 32'd9, 32'd9), 3)), 128'd0);
    expect_equal("REBUILD sum ahead", 128'(model.sum_after(3'd1, uniform_word(32'd0, 32'd0, 32'd0), 3)), 128'd0);
    word = uniform_word(32'd0, 32'd0, 32'd0);
    word[96 * 6 +: 32] = 32'd2;
    expect_equal("largest sum of a word", 128'(model.word_sum_after(3'd0, word)), 128'd113);

    // FORCE with zero force moves each atom by its velocity (7, -7, 0)
    uniform_pass(model, 3'd0, uniform_word(32'd0, 32'd0, 32'd0));
    expect_equal("FORCE moves", model.pp_beats[256].data[95:0], {32'hFFFF_FFF0, 32'h1F9, 32'h107});
    expect_equal("FORCE flags at threshold 0", 128'(model.pass_results[2]), 128'd1);
    expect_equal("FORCE atom flag", 128'(model.last_flags[7]), 128'd1);

    expect_equal("LOAD_VEL checks the stored position", 128'(model.sum_after(3'd3, '0, 0)), 128'd98);

    // a threshold equal to the distance gives no flag: 14^2 + 14^2 = 392, then 21^2 + 21^2 = 882
    model.take(3'd4, threshold_word(64'd392), 0);
    uniform_pass(model, 3'd0, uniform_word(32'd0, 32'd0, 32'd0));
    expect_equal("at threshold", 128'(model.pass_results[3]), 128'd0);
    model.take(3'd4, threshold_word(64'd881), 0);
    uniform_pass(model, 3'd0, uniform_word(32'd0, 32'd0, 32'd0));
    expect_equal("above threshold", 128'(model.pass_results[4]), 128'd1);

    // REBUILD: integrate, then the reference follows, so the flag is 0
    // force 2 at scale 1/2 adds 1 to each velocity: (8, -6, 1)
    uniform_pass(model, 3'd1, uniform_word(32'd2, 32'd2, 32'd2));
    expect_equal("REBUILD flag", 128'(model.pass_results[5]), 128'd0);
    expect_equal("REBUILD position", model.pp_beats[640].data[95:0],
                 {32'hFFFF_FFF1, 32'h200 - 32'd27, 32'h100 + 32'd29});
    expect_equal("REBUILD reference", 128'(model.reference[0][0]), 128'h100 + 29);
    // next FORCE moves (8, -6, 1): 64 + 36 + 1 = 101, below 881
    uniform_pass(model, 3'd0, uniform_word(32'd0, 32'd0, 32'd0));
    expect_equal("FORCE after REBUILD", 128'(model.pass_results[6]), 128'd0);

    // configuration mid-pass: threshold, scale and attribute row in bus order
    $display("configuration in bus order");
    model = new();
    model.reset(0);
    for (int t = 0; t < 64; t++) begin
      model.take(3'd4, scale_word(t, 32'h0), 0);
    end
    for (int r = 0; r < 128; r++) begin
      for (int j = 0; j < 8; j++) begin
        row[j] = attribute_of(8 * r + j, 1, 0);
      end
      model.take(3'd4, attribute_word(r, row), 0);
    end
    uniform_pass(model, 3'd2, uniform_word(32'd0, 32'd0, 32'd0));
    uniform_pass(model, 3'd3, uniform_word(32'd0, 32'd0, 32'd0));
    model.take(3'd4, threshold_word(64'hFFFF_FFFF_FFFF_FFFF), 0);
    model.pp_beats.delete();
    for (int c = 0; c < 128; c++) begin
      if (c == 10) begin
        // scale of type 1 to 1.0, index bit 14 set and ignored
        word = scale_word(1, 32'hFFFF_FFFF);
        word[14] = 1'b1;
        word[700] = 1'b1;
        model.take(3'd4, word, 0);
      end
      if (c == 20) begin
        // target 3 and reserved tags change nothing
        word = scale_word(1, 32'h0);
        word[1:0] = 2'd3;
        model.take(3'd4, word, 0);
        model.take(3'd5, scale_word(1, 32'h0), 0);
        model.take(3'd7, threshold_word(64'd0), 0);
      end
      if (c == 30) begin
        // the row that this word reads, written right before it; two writes, the later wins
        for (int j = 0; j < 8; j++) begin
          row[j] = attribute_of(1, 2, 0);
        end
        model.take(3'd4, attribute_word(30, row), 0);
        for (int j = 0; j < 8; j++) begin
          row[j] = attribute_of(30 * 8 + j, 1, 5);
        end
        model.take(3'd4, attribute_word(30, row), 0);
      end
      if (c == 100) begin
        model.take(3'd4, threshold_word(64'd0), 0);
      end
      model.take(3'd0, uniform_word(32'd1000, 32'd0, 32'd0), 0);
    end
    expect_equal("old scale before the write", model.pp_beats[10 - 1].data[31:0], 32'd0);
    expect_equal("new scale from the write", model.pp_beats[10].data[31:0], 32'd1000);
    expect_equal("target 3 and reserved dropped", model.pp_beats[20].data[31:0], 32'd1000);
    expect_equal("row written before its word", model.pp_beats[30].data[127:96], attribute_of(240, 1, 5));
    expect_equal("word count skips config", 128'(model.pp_beats[127].word), 128'd127);
    expect_equal("threshold from word 100", 128'(model.pass_results[2]), 128'd1);
    expect_equal("beats of the pass", 128'(model.pp_beats.size()), 128'd128);

    // reset cuts into traffic: owed beats leave their atoms undefined
    $display("reset");
    model.pp_beats.delete();
    model.ex_beats.delete();
    for (int c = 0; c < 6; c++) begin
      model.take(3'd0, uniform_word(32'd0, 32'd0, 32'd0), 100 + c);
    end
    void'(model.pp_beats.pop_front());
    void'(model.pp_beats.pop_front());
    void'(model.ex_beats.pop_front());
    model.take(3'd4, scale_word(5, 32'h1234), 107);
    model.take(3'd4, scale_word(6, 32'h5678), 200);
    model.reset(200);
    expect_equal("word 0 kept", 128'(model.position_known[7]), 128'd1);
    expect_equal("word 1 owed on one stream", 128'(model.position_known[8]), 128'd0);
    expect_equal("word 5 undefined", 128'(model.velocity_known[47]), 128'd0);
    expect_equal("word 6 untouched", 128'(model.reference_known[48]), 128'd1);
    expect_equal("scale write behind owed words kept", 128'(model.scale_known[5]), 128'd1);
    expect_equal("scale written at the settled limit undefined", 128'(model.scale_known[6]), 128'd0);
    expect_equal("earlier scale kept", 128'(model.scale_known[1]), 128'd1);
    expect_equal("counter cleared", 128'(model.word_count), 128'd0);
    expect_equal("threshold cleared", 128'(model.threshold), 128'd0);
    model.take(3'd0, uniform_word(32'd0, 32'd0, 32'd0), 300);
    expect_equal("first word after reset", 128'(model.pp_beats[0].word), 128'd0);
    expect_equal("defined record compared", 128'(model.pp_beats[0].care[31:0]), 128'hFFFF_FFFF);
    model.take(3'd0, uniform_word(32'd0, 32'd0, 32'd0), 301);
    expect_equal("undefined record masked", 128'(model.pp_beats[1].care[31:0]), 128'd0);

    // a test session loses the flops' scale table and threshold, not the memories
    $display("test session");
    model.test_session();
    expect_equal("scale lost", 128'(model.scale_known[1]), 128'd0);
    expect_equal("threshold lost", 128'(model.threshold_known), 128'd0);
    expect_equal("position kept", 128'(model.position_known[7]), 128'd1);
    expect_equal("attribute kept", 128'(model.attribute_known[7]), 128'd1);
    model.reset(0);
    expect_equal("threshold after the reset", 128'(model.threshold_known), 128'd1);
    expect_equal("scale still lost", 128'(model.scale_known[1]), 128'd0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
