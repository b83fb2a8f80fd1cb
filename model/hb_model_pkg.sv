// Columbine-HB reference model

package hb_model_pkg;

  localparam int ATOMS = 1024;
  localparam int WORDS = 128;
  localparam int TYPES = 64;

  // flag or pass result that the stored state cannot decide
  localparam int UNKNOWN = 2;

  typedef struct {
    bit [1023:0] data;
    bit [1023:0] care;
    bit          last;
    int          word;
    longint      stamp;
  } hb_beat;

  typedef struct {
    longint stamp;
    bit     is_attr;
    int     index;
  } hb_config_write;

  class hb_model;

    // atom state, one entry per axis
    bit [31:0] position [ATOMS][3];
    bit [31:0] velocity [ATOMS][3];
    bit [31:0] reference [ATOMS][3];
    bit        position_known [ATOMS];
    bit        velocity_known [ATOMS];
    bit        reference_known [ATOMS];

    // configuration
    bit [31:0] scale [TYPES];
    bit        scale_known [TYPES];
    bit [31:0] attribute [ATOMS];
    bit        attribute_known [ATOMS];
    bit [63:0] threshold;
    bit        threshold_known;

    // pass progress
    int word_count;
    bit pass_flag_one;
    bit pass_flag_unknown;
    int passes_completed;

    // expected outputs, oldest first
    hb_beat pp_beats[$];
    hb_beat ex_beats[$];
    int     pass_results[$];

    // recent configuration writes, for a reset that cuts into them
    hb_config_write journal[$];

    // last data word's flags, for unit tests
    int last_flags [8];

    function new();
      power_up();
    endfunction

    // Forget every stored value, as after power-up
    function void power_up();
      for (int a = 0; a < ATOMS; a++) begin
        position_known[a] = 0;
        velocity_known[a] = 0;
        reference_known[a] = 0;
        attribute_known[a] = 0;
        attribute[a] = '0;
        for (int axis = 0; axis < 3; axis++) begin
          position[a][axis] = '0;
          velocity[a][axis] = '0;
          reference[a][axis] = '0;
        end
      end
      for (int t = 0; t < TYPES; t++) begin
        scale[t] = '0;
        scale_known[t] = 0;
      end
      threshold = '0;
      threshold_known = 0;
      word_count = 0;
      pass_flag_one = 0;
      pass_flag_unknown = 0;
      passes_completed = 0;
      pp_beats.delete();
      ex_beats.delete();
      pass_results.delete();
      journal.delete();
    endfunction

    // Integrate one axis: rounded scaled force, saturated velocity, wrapped position
    static function void integrate(input bit [31:0] force_value, input bit [31:0] scale_value,
                                   input bit [31:0] velocity_in, input bit [31:0] position_in,
                                   output bit [31:0] velocity_out, output bit [31:0] position_out);
      longint product;
      longint delta;
      longint sum;
      product = longint'($signed(force_value)) * longint'({32'd0, scale_value});
      delta = (product + 64'sd2147483648) >>> 32;
      sum = longint'($signed(velocity_in)) + delta;
      if (sum > 64'sd2147483647) begin
        sum = 64'sd2147483647;
      end
      if (sum < -64'sd2147483648) begin
        sum = -64'sd2147483648;
      end
      velocity_out = sum[31:0];
      position_out = position_in + velocity_out;
    endfunction

    // Squared minimum-image distance between two positions
    static function bit [63:0] distance_squared(input bit [31:0] position_xyz [3],
                                                input bit [31:0] reference_xyz [3]);
      bit [63:0] total;
      total = '0;
      for (int axis = 0; axis < 3; axis++) begin
        bit [31:0] difference;
        longint    signed_difference;
        difference = position_xyz[axis] - reference_xyz[axis];
        signed_difference = longint'($signed(difference));
        total = total + 64'(signed_difference * signed_difference);
      end
      return total;
    endfunction

    // Flag of one atom against the threshold as of its word
    function int check_atom(int a);
      if (!position_known[a] || !reference_known[a] || !threshold_known) begin
        return UNKNOWN;
      end
      return (distance_squared(position[a], reference[a]) > threshold) ? 1 : 0;
    endfunction

    // Squared displacement that atom i of the next data word will be
    // checked with, for a FORCE, REBUILD or LOAD_VEL word
    function bit [63:0] sum_after(bit [2:0] tag, bit [767:0] data, int i);
      int        a;
      bit [31:0] moved [3];
      if (tag == 3'd1 || tag == 3'd2) begin
        return '0;
      end
      a = 8 * word_count + i;
      for (int axis = 0; axis < 3; axis++) begin
        bit [31:0] new_velocity;
        moved[axis] = position[a][axis];
        if (tag == 3'd0) begin
          integrate(data[96 * i + 32 * axis +: 32], scale[attribute[a][23:18]], velocity[a][axis],
                    position[a][axis], new_velocity, moved[axis]);
        end
      end
      return distance_squared(moved, reference[a]);
    endfunction

    // Largest squared displacement among the eight atoms of the next data word
    function bit [63:0] word_sum_after(bit [2:0] tag, bit [767:0] data);
      bit [63:0] largest;
      largest = '0;
      for (int i = 0; i < 8; i++) begin
        bit [63:0] total;
        total = sum_after(tag, data, i);
        if (total > largest) begin
          largest = total;
        end
      end
      return largest;
    endfunction

    // Apply a word taken on the force bus
    function void take(bit [2:0] tag, bit [767:0] data, longint stamp);
      case (tag)
        3'd0, 3'd1, 3'd2, 3'd3: take_data(tag, data, stamp);
        3'd4: take_config(data, stamp);
        default: ;
      endcase
    endfunction

    // Write a scale entry, the threshold or an attribute row
    function void take_config(bit [767:0] data, longint stamp);
      hb_config_write entry;
      case (data[1:0])
        2'd0: begin
          scale[data[13:8]] = data[63:32];
          scale_known[data[13:8]] = 1;
          entry.stamp = stamp;
          entry.is_attr = 0;
          entry.index = int'(data[13:8]);
          journal.push_back(entry);
        end
        2'd1: begin
          threshold = data[95:32];
          threshold_known = 1;
        end
        2'd2: begin
          for (int j = 0; j < 8; j++) begin
            attribute[8 * data[14:8] + j] = data[32 * j + 32 +: 32];
            attribute_known[8 * data[14:8] + j] = 1;
          end
          entry.stamp = stamp;
          entry.is_attr = 1;
          entry.index = int'(data[14:8]);
          journal.push_back(entry);
        end
        default: ;
      endcase
      while (journal.size() > 64) begin
        void'(journal.pop_front());
      end
    endfunction

    // Act on the eight atoms of a data word and queue its beat
    function void take_data(bit [2:0] tag, bit [767:0] data, longint stamp);
      hb_beat beat;
      beat.data = '0;
      beat.care = '0;
      beat.word = word_count;
      beat.stamp = stamp;
      beat.last = (word_count == WORDS - 1);

      for (int i = 0; i < 8; i++) begin
        int        a;
        int        flag;
        bit [31:0] item [3];
        bit [5:0]  atom_type;
        bit        scaled_known;
        a = 8 * word_count + i;
        for (int axis = 0; axis < 3; axis++) begin
          item[axis] = data[96 * i + 32 * axis +: 32];
        end
        atom_type = attribute[a][23:18];
        scaled_known = attribute_known[a] && scale_known[atom_type];

        case (tag)
          3'd0, 3'd1: begin
            for (int axis = 0; axis < 3; axis++) begin
              bit [31:0] new_velocity;
              bit [31:0] new_position;
              integrate(item[axis], scale[atom_type], velocity[a][axis], position[a][axis],
                        new_velocity, new_position);
              velocity[a][axis] = new_velocity;
              position[a][axis] = new_position;
            end
            velocity_known[a] = velocity_known[a] && scaled_known;
            position_known[a] = position_known[a] && velocity_known[a];
            if (tag == 3'd1) begin
              reference[a] = position[a];
              reference_known[a] = position_known[a];
              flag = 0;
            end else begin
              flag = check_atom(a);
            end
          end
          3'd2: begin
            position[a] = item;
            reference[a] = item;
            position_known[a] = 1;
            reference_known[a] = 1;
            flag = 0;
          end
          default: begin
            velocity[a] = item;
            velocity_known[a] = 1;
            flag = check_atom(a);
          end
        endcase

        last_flags[i] = flag;
        if (flag == 1) begin
          pass_flag_one = 1;
        end
        if (flag == UNKNOWN) begin
          pass_flag_unknown = 1;
        end

        // record: position after the word, attribute as of the word
        for (int axis = 0; axis < 3; axis++) begin
          beat.data[128 * i + 32 * axis +: 32] = position[a][axis];
          beat.care[128 * i + 32 * axis +: 32] = {32{position_known[a]}};
        end
        beat.data[128 * i + 96 +: 32] = attribute[a];
        beat.care[128 * i + 96 +: 32] = {32{attribute_known[a]}};
      end

      pp_beats.push_back(beat);
      ex_beats.push_back(beat);

      if (word_count == WORDS - 1) begin
        if (pass_flag_one) begin
          pass_results.push_back(1);
        end else if (pass_flag_unknown) begin
          pass_results.push_back(UNKNOWN);
        end else begin
          pass_results.push_back(0);
        end
        passes_completed++;
        pass_flag_one = 0;
        pass_flag_unknown = 0;
        word_count = 0;
      end else begin
        word_count++;
      end
    endfunction

    // Mark the atoms of a word as undefined
    function void forget_word(int word);
      for (int i = 0; i < 8; i++) begin
        position_known[8 * word + i] = 0;
        velocity_known[8 * word + i] = 0;
        reference_known[8 * word + i] = 0;
      end
    endfunction

    // Apply a reset. Every word whose beat is still owed on either stream
    // leaves its atoms undefined. A configuration write taken at or after
    // settled_stamp may or may not have landed, and every earlier one has,
    // even when it waited behind words whose beats are lost.
    function void reset(longint settled_stamp);
      foreach (pp_beats[k]) begin
        forget_word(pp_beats[k].word);
      end
      foreach (ex_beats[k]) begin
        forget_word(ex_beats[k].word);
      end
      foreach (journal[k]) begin
        if (journal[k].stamp >= settled_stamp) begin
          if (journal[k].is_attr) begin
            for (int j = 0; j < 8; j++) begin
              attribute_known[8 * journal[k].index + j] = 0;
            end
          end else begin
            scale_known[journal[k].index] = 0;
          end
        end
      end
      journal.delete();
      pp_beats.delete();
      ex_beats.delete();
      pass_results.delete();
      word_count = 0;
      pass_flag_one = 0;
      pass_flag_unknown = 0;
      threshold = '0;
      threshold_known = 1;
    endfunction

    // A test session scrambles every flop but keeps the memories, so the
    // scale table and the threshold are lost and the next reset clears the rest
    function void test_session();
      for (int t = 0; t < TYPES; t++) begin
        scale_known[t] = 0;
      end
      threshold_known = 0;
      journal.delete();
    endfunction

    // Every stored value is defined
    function bit all_known();
      for (int a = 0; a < ATOMS; a++) begin
        if (!position_known[a] || !velocity_known[a] || !reference_known[a] || !attribute_known[a]) begin
          return 0;
        end
      end
      for (int t = 0; t < TYPES; t++) begin
        if (!scale_known[t]) begin
          return 0;
        end
      end
      return threshold_known;
    endfunction

  endclass

endpackage
