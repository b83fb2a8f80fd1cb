// Partition testbench

module hb_partition_tb;

  import hb_pkg::*;

  // Slot as the top presents it
  typedef struct {
    bit           valid;
    bit [2:0]     kind;
    bit [6:0]     word;
    bit [191:0]   data;
    bit [63:0]    scale;
  } slot_t;

  // Result expected for the slot taken on one advancing edge
  typedef struct {
    bit           data_word;
    bit [191:0]   position;
    bit           flag;
  } result_t;

  localparam int HISTORY = 1 << 16;

  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;
  logic         adv;
  logic         frc_valid;
  logic [2:0]   frc_kind;
  logic [6:0]   frc_word;
  logic [191:0] frc_data;
  logic [63:0]  frc_scale;
  logic         upd_valid;
  logic [191:0] upd_pos;
  logic         chk_valid;
  logic         chk_flag;

  hb_partition dut (
    .clk      (clk),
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
    .upd_valid(upd_valid),
    .upd_pos  (upd_pos),
    .chk_valid(chk_valid),
    .chk_flag (chk_flag)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Counters
  int passed;
  int failed;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // Reference model state, atom (word, lane, axis)
  bit [31:0] model_position [128][2][3];
  bit [31:0] model_velocity [128][2][3];
  bit [31:0] model_reference [128][2][3];
  bit [63:0] model_threshold;

  // Corners reached by the traffic
  int seen_tie_up;
  int seen_tie_down;
  int seen_step_max;
  int seen_step_min;
  int seen_saturate_high;
  int seen_saturate_low;
  int seen_wrap_up;
  int seen_wrap_down;
  int seen_image_wrap;
  int seen_half_box;
  int seen_sum_equal;
  int seen_threshold_zero;
  int seen_threshold_ones;
  int seen_kind [8];

  function automatic bit [31:0] velocity_step(bit [31:0] force_value, bit [31:0] scale, bit count);
    longint product;
    longint rounded;
    product = longint'(signed'(force_value)) * longint'({32'd0, scale});
    rounded = (product + 64'sh8000_0000) >>> 32;
    if (count) begin
      if (product[31:0] == 32'h8000_0000) begin
        if (product < 0) seen_tie_down++;
        else seen_tie_up++;
      end
      if (rounded == 64'sh7fff_ffff) seen_step_max++;
      if (rounded == -64'sh7fff_ffff) seen_step_min++;
    end
    return rounded[31:0];
  endfunction

  function automatic bit [31:0] saturate(bit [31:0] velocity, bit [31:0] step, bit count);
    longint total;
    total = longint'(signed'(velocity)) + longint'(signed'(step));
    if (total > 64'sh7fff_ffff) begin
      if (count) seen_saturate_high++;
      return 32'h7fff_ffff;
    end
    if (total < -64'sh8000_0000) begin
      if (count) seen_saturate_low++;
      return 32'h8000_0000;
    end
    return total[31:0];
  endfunction

  // Squared displacement of one atom from a position
  function automatic bit [63:0] square_sum(bit [6:0] word, int lane, bit [95:0] position, bit count);
    bit [63:0] sum;
    sum = '0;
    for (int a = 0; a < 3; a++) begin
      bit [31:0] difference;
      longint    signed_difference;
      difference = position[32*a +: 32] - model_reference[word][lane][a];
      signed_difference = longint'(signed'(difference));
      if (count) begin
        // the plain difference of the two positions is not the image
        if ((longint'(position[32*a +: 32]) - longint'(model_reference[word][lane][a])) != signed_difference) begin
          seen_image_wrap++;
        end
        if (difference == 32'h8000_0000) seen_half_box++;
      end
      sum += 64'(signed_difference * signed_difference);
    end
    return sum;
  endfunction

  // Positions after a data word, without changing the model
  function automatic bit [95:0] new_position(slot_t slot, int lane, bit count);
    bit [95:0] result;
    for (int a = 0; a < 3; a++) begin
      bit [31:0] data;
      bit [31:0] step;
      bit [31:0] velocity;
      bit [31:0] position;
      bit [32:0] moved;
      data = slot.data[96*lane + 32*a +: 32];
      position = model_position[slot.word][lane][a];
      case (slot.kind)
        TAG_FORCE, TAG_REBUILD: begin
          step = velocity_step(data, slot.scale[32*lane +: 32], count);
          velocity = saturate(model_velocity[slot.word][lane][a], step, count);
          moved = {1'b0, position} + {1'b0, velocity};
          if (count && velocity[31] == 1'b0 && moved[32]) seen_wrap_up++;
          if (count && velocity[31] == 1'b1 && !moved[32]) seen_wrap_down++;
          result[32*a +: 32] = moved[31:0];
        end
        TAG_LOAD_POS: result[32*a +: 32] = data;
        default: result[32*a +: 32] = position;
      endcase
    end
    return result;
  endfunction

  // Largest squared displacement of a word's two atoms
  function automatic bit [63:0] word_sum(slot_t slot);
    bit [63:0] largest;
    largest = '0;
    for (int lane = 0; lane < 2; lane++) begin
      bit [63:0] sum;
      sum = square_sum(slot.word, lane, new_position(slot, lane, 1'b0), 1'b0);
      if (sum > largest) largest = sum;
    end
    return largest;
  endfunction

  // Apply one taken slot to the model
  function automatic result_t apply(slot_t slot);
    result_t result;
    result = '{data_word: 1'b0, position: '0, flag: 1'b0};
    if (!slot.valid) return result;
    seen_kind[slot.kind]++;
    if (slot.kind == KIND_THRESHOLD) begin
      model_threshold = slot.data[63:0];
      return result;
    end
    if (slot.kind > TAG_LOAD_VEL) return result;
    result.data_word = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      bit [95:0] position;
      bit [63:0] sum;
      position = new_position(slot, lane, 1'b1);
      result.position[96*lane +: 96] = position;
      if (slot.kind == TAG_FORCE || slot.kind == TAG_LOAD_VEL) begin
        sum = square_sum(slot.word, lane, position, 1'b1);
        if (sum > model_threshold) result.flag = 1'b1;
        if (sum == model_threshold) seen_sum_equal++;
        if (model_threshold == '0 && sum != '0) seen_threshold_zero++;
        if (model_threshold == '1) seen_threshold_ones++;
      end
      for (int a = 0; a < 3; a++) begin
        bit [31:0] data;
        data = slot.data[96*lane + 32*a +: 32];
        case (slot.kind)
          TAG_FORCE, TAG_REBUILD: begin
            model_velocity[slot.word][lane][a] = saturate(model_velocity[slot.word][lane][a],
              velocity_step(data, slot.scale[32*lane +: 32], 1'b0), 1'b0);
          end
          TAG_LOAD_VEL: model_velocity[slot.word][lane][a] = data;
          default: ;
        endcase
        if (slot.kind != TAG_LOAD_VEL) model_position[slot.word][lane][a] = position[32*a +: 32];
        if (slot.kind == TAG_REBUILD || slot.kind == TAG_LOAD_POS) model_reference[slot.word][lane][a] = position[32*a +: 32];
      end
    end
    return result;
  endfunction

  // Driver: mirror the partition's port registers, and present the next
  // slot once the current one is taken
  slot_t   queue [$];
  result_t history [HISTORY];
  int      advances;
  bit      advance_seen;
  bit      reset_seen;
  bit      gap_next;
  int      stall_percent;
  int      stall_left;
  int      bubble_percent;

  task automatic present(slot_t slot);
    frc_valid <= slot.valid;
    frc_kind <= slot.kind;
    frc_word <= slot.word;
    frc_data <= slot.data;
    frc_scale <= slot.scale;
  endtask

  function automatic slot_t empty_slot();
    slot_t slot;
    slot.valid = 1'b0;
    slot.kind = 3'($urandom);
    slot.word = 7'($urandom);
    slot.data = {6{$urandom}};
    slot.scale = {2{$urandom}};
    return slot;
  endfunction

  slot_t current;

  always @(posedge clk) begin
    if (reset_seen && advance_seen) begin
      history[advances % HISTORY] = apply(current);
      advances++;
      if (LANES == 1 && gap_next) begin
        current = empty_slot();
        gap_next = 1'b0;
      end else if (queue.size() > 0 && $urandom_range(99) >= bubble_percent) begin
        current = queue.pop_front();
        gap_next = current.valid && current.kind <= TAG_LOAD_VEL;
      end else begin
        current = empty_slot();
      end
      present(current);
    end
    advance_seen <= adv;
    reset_seen <= rst_n;

    // hold adv low for random runs of cycles
    if (stall_left > 0) begin
      stall_left--;
      adv <= 1'b0;
    end else if ($urandom_range(99) < stall_percent) begin
      stall_left = $urandom_range(6);
      adv <= 1'b0;
    end else begin
      adv <= 1'b1;
    end
  end

  // Monitor: outputs follow the advancing edges and hold in between
  int upd_counted;
  int chk_counted;

  always @(negedge clk) begin
    if (reset_seen) begin
      result_t update;
      result_t flag;
      bit      update_ok;
      bit      flag_ok;
      int      update_index;
      int      flag_index;
      update_index = advances - 1 - PART_UPD_LATENCY;
      flag_index = advances - 1 - PART_CHK_LATENCY;
      update = (update_index >= 0) ? history[update_index % HISTORY] : '{1'b0, '0, 1'b0};
      flag = (flag_index >= 0) ? history[flag_index % HISTORY] : '{1'b0, '0, 1'b0};
      update_ok = (upd_valid === update.data_word) && (!update.data_word || upd_pos === update.position);
      flag_ok = (chk_valid === flag.data_word) && (!flag.data_word || chk_flag === flag.flag);
      if (upd_counted != advances && update.data_word) begin
        check(update_ok, $sformatf("update %0d: valid %b position %h, expected %h", update_index, upd_valid, upd_pos, update.position));
        upd_counted = advances;
      end else if (!update_ok) begin
        check(1'b0, $sformatf("update %0d: valid %b, expected %b", update_index, upd_valid, update.data_word));
      end
      if (chk_counted != advances && flag.data_word) begin
        check(flag_ok, $sformatf("flag %0d: valid %b flag %b, expected %b", flag_index, chk_valid, chk_flag, flag.flag));
        chk_counted = advances;
      end else if (!flag_ok) begin
        check(1'b0, $sformatf("flag %0d: valid %b, expected %b", flag_index, chk_valid, flag.data_word));
      end
      if (scan_out !== '0) begin
        check(1'b0, "scan_out is not 0");
      end
    end
  end

  // Stimulus
  function automatic bit [31:0] pick_force();
    case ($urandom_range(9))
      0: return 32'd0;
      1: return 32'd1;
      2: return 32'hffff_ffff;
      3: return 32'h7fff_ffff;
      4: return 32'h8000_0000;
      5: return 32'($urandom_range(7)) | 32'd1;
      6: return -(32'($urandom_range(7)) | 32'd1);
      default: return $urandom;
    endcase
  endfunction

  function automatic bit [31:0] pick_scale();
    case ($urandom_range(7))
      0: return 32'd0;
      1: return 32'd1;
      2: return 32'h8000_0000;
      3: return 32'hffff_ffff;
      4: return 32'($urandom_range(255)) << 24;
      default: return $urandom;
    endcase
  endfunction

  function automatic bit [31:0] pick_value();
    case ($urandom_range(9))
      0: return 32'd0;
      1: return 32'h7fff_ffff - 32'($urandom_range(15));
      2: return 32'h8000_0000 + 32'($urandom_range(15));
      3: return 32'hffff_ffff - 32'($urandom_range(15));
      4: return 32'($urandom_range(15));
      default: return $urandom;
    endcase
  endfunction

  function automatic slot_t data_slot(bit [2:0] kind, bit [6:0] word);
    slot_t slot;
    slot.valid = 1'b1;
    slot.kind = kind;
    slot.word = word;
    slot.scale = {pick_scale(), pick_scale()};
    for (int i = 0; i < 6; i++) begin
      slot.data[32*i +: 32] = (kind == TAG_FORCE || kind == TAG_REBUILD) ? pick_force() : pick_value();
    end

    // give word 0 a displacement of half the box on its first force
    if (word == 0 && kind == TAG_LOAD_VEL) slot.data[31:0] = 32'h8000_0000;
    if (word == 0 && kind == TAG_FORCE) slot.data[95:0] = '0;
    return slot;
  endfunction

  function automatic slot_t threshold_slot(bit [63:0] value);
    slot_t slot;
    slot = empty_slot();
    slot.valid = 1'b1;
    slot.kind = KIND_THRESHOLD;
    slot.data[63:0] = value;
    return slot;
  endfunction

  // Queue one pass of a kind, or of random kinds
  task automatic queue_pass(int kind, int extras);
    for (int word = 0; word < 128; word++) begin
      bit [2:0] this_kind;
      this_kind = (kind < 0) ? 3'($urandom_range(3)) : 3'(kind);
      if (extras > 0 && $urandom_range(99) < extras) begin
        case ($urandom_range(3))
          0: queue.push_back(threshold_slot({$urandom, $urandom} >> $urandom_range(63)));
          1: queue.push_back(threshold_slot('1));
          default: begin
            slot_t reserved;
            reserved = empty_slot();
            reserved.valid = 1'b1;
            reserved.kind = 3'($urandom_range(7, 5));
            queue.push_back(reserved);
          end
        endcase
      end
      queue.push_back(data_slot(this_kind, 7'(word)));
    end
  endtask

  task automatic drain();
    while (queue.size() > 0) @(posedge clk);
    repeat (64) @(posedge clk);
    while (stall_left > 0 || !advance_seen) @(posedge clk);
    repeat (2 * PART_CHK_LATENCY) @(posedge clk);
  endtask

  task automatic phase(string name);
    $display("phase %s: %0d passed, %0d failed", name, passed, failed);
  endtask

  // Threshold just at or just below the larger sum of each word
  task automatic queue_equal_pass();
    for (int word = 0; word < 128; word++) begin
      slot_t     slot;
      bit [63:0] largest;
      slot = data_slot(word % 3 == 0 ? TAG_LOAD_VEL : TAG_FORCE, 7'(word));
      if (word % 2 == 0) begin
        for (int i = 0; i < 6; i++) slot.data[32*i +: 32] = (slot.kind == TAG_FORCE) ? 32'd0 : 32'($urandom_range(65535)) - 32'd32768;
      end
      largest = word_sum(slot);
      queue.push_back(threshold_slot((word % 4 < 2 || largest == '0) ? largest : largest - 64'd1));
      queue.push_back(slot);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("hb_partition testbench, LANES %0d, seed %0d", LANES, seed);

    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    adv = 1'b1;
    stall_percent = 0;
    bubble_percent = 0;
    current = empty_slot();
    present(current);
    model_threshold = '0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    // load every atom, then integrate
    queue_pass(TAG_LOAD_POS, 0);
    queue_pass(TAG_LOAD_VEL, 0);
    queue_pass(TAG_FORCE, 0);
    drain();
    phase("load and force, threshold 0");

    queue.push_back(threshold_slot('1));
    queue_pass(TAG_FORCE, 0);
    drain();
    phase("threshold all ones");

    // stalls and bubbles in mid-flight
    stall_percent = 20;
    bubble_percent = 10;
    queue.push_back(threshold_slot(64'h0000_4000_0000_0000));
    queue_pass(TAG_FORCE, 5);
    queue_pass(-1, 10);
    drain();
    phase("mixed kinds with stalls");

    // back-to-back passes on the reference memory
    stall_percent = 0;
    bubble_percent = 0;
    queue_pass(TAG_REBUILD, 0);
    queue_pass(TAG_FORCE, 0);
    queue_pass(TAG_LOAD_POS, 0);
    queue_pass(TAG_LOAD_VEL, 0);
    queue_pass(TAG_FORCE, 0);
    drain();
    phase("rebuild then force, load then force");

    // same with stalls
    stall_percent = 30;
    queue_pass(TAG_REBUILD, 0);
    queue_pass(TAG_FORCE, 0);
    queue_pass(TAG_LOAD_POS, 0);
    queue_pass(TAG_LOAD_VEL, 0);
    queue_pass(TAG_FORCE, 3);
    drain();
    phase("back-to-back with stalls");

    // sums equal to the threshold, written between words
    queue_equal_pass();
    drain();
    stall_percent = 25;
    queue_equal_pass();
    drain();
    phase("threshold at the sum");

    for (int round = 0; round < 4; round++) begin
      stall_percent = $urandom_range(30);
      bubble_percent = $urandom_range(20);
      queue_pass(-1, 15);
      queue_pass(TAG_FORCE, 5);
    end
    drain();
    phase("random");

    // corners the traffic must have reached
    check(seen_tie_up > 0, "no rounding tie upward");
    check(seen_tie_down > 0, "no rounding tie on a negative product");
    check(seen_step_max > 0, "no largest velocity step");
    check(seen_step_min > 0, "no smallest velocity step");
    check(seen_saturate_high > 0, "no saturation high");
    check(seen_saturate_low > 0, "no saturation low");
    check(seen_wrap_up > 0, "no position wrap upward");
    check(seen_wrap_down > 0, "no position wrap downward");
    check(seen_image_wrap > 0, "no minimum image across the wrap");
    check(seen_half_box > 0, "no displacement of half the box");
    check(seen_sum_equal > 0, "no sum equal to the threshold");
    check(seen_threshold_zero > 0, "no check against threshold 0");
    check(seen_threshold_ones > 0, "no check against threshold all ones");
    for (int k = 0; k < 8; k++) begin
      check(seen_kind[k] > 0, $sformatf("no slot of kind %0d", k));
    end
    $display("corners: ties %0d/%0d, steps %0d/%0d, saturation %0d/%0d, wraps %0d/%0d, image %0d, half box %0d, equal %0d",
      seen_tie_up, seen_tie_down, seen_step_max, seen_step_min, seen_saturate_high, seen_saturate_low,
      seen_wrap_up, seen_wrap_down, seen_image_wrap, seen_half_box, seen_sum_equal);
    $display("%0d advancing edges", advances);
    if (failed > 0) $error("partition testbench found %0d failures", failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $error("watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
