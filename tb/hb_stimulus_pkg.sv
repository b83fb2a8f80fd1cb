// Columbine-HB testbench stimulus

package hb_stimulus_pkg;
  import hb_model_pkg::*;

  // data styles
  localparam int STYLE_WIDE = 0;
  localparam int STYLE_SMALL = 1;

  typedef struct {
    bit [2:0]   tag;
    bit [767:0] data;
  } bus_word;

  class hb_stimulus;

    // words waiting for the force bus, oldest first
    bus_word queue[$];

    // the block's state as the queued words will leave it, for runs that
    // choose a word's threshold from the displacements it will check
    hb_model shadow;

    function bit [767:0] random_bits();
      bit [767:0] value;
      for (int k = 0; k < 24; k++) begin
        value[32 * k +: 32] = $urandom();
      end
      return value;
    endfunction

    function bit [31:0] pick_force(int style);
      int choice;
      choice = $urandom_range(99);
      if (style == STYLE_SMALL) begin
        return 32'($signed($urandom_range(2000)) - 1000);
      end
      if (choice < 50) begin
        return $urandom();
      end
      if (choice < 70) begin
        return 32'($signed($urandom_range(200000)) - 100000);
      end
      case ($urandom_range(7))
        0: return 32'h8000_0000;
        1: return 32'h7FFF_FFFF;
        2: return 32'd1;
        3: return 32'hFFFF_FFFF;
        4: return 32'd3;
        5: return 32'hFFFF_FFFD;
        6: return 32'd0;
        default: return 32'h0001_0000;
      endcase
    endfunction

    function bit [31:0] pick_scale(int style);
      if (style == STYLE_SMALL) begin
        return $urandom_range(32'h0100_0000);
      end
      case ($urandom_range(7))
        0: return 32'h8000_0000;
        1: return 32'hFFFF_FFFF;
        2: return 32'd0;
        3: return $urandom_range(32'h0010_0000);
        4: return 32'h0000_0001;
        default: return $urandom();
      endcase
    endfunction

    function bit [31:0] pick_velocity(int style);
      if (style == STYLE_SMALL) begin
        return 32'($signed($urandom_range(128)) - 64);
      end
      case ($urandom_range(5))
        0: return 32'h7FFF_FFFF - $urandom_range(1000);
        1: return 32'h8000_0000 + $urandom_range(1000);
        2: return 32'($signed($urandom_range(2000)) - 1000);
        default: return $urandom();
      endcase
    endfunction

    function bit [767:0] force_word(int style);
      bit [767:0] word;
      for (int k = 0; k < 24; k++) begin
        word[32 * k +: 32] = pick_force(style);
      end
      return word;
    endfunction

    function bit [767:0] velocity_word(int style);
      bit [767:0] word;
      for (int k = 0; k < 24; k++) begin
        word[32 * k +: 32] = pick_velocity(style);
      end
      return word;
    endfunction

    // CONFIG words carry random bits everywhere outside their fields
    function bit [767:0] scale_word(int index, bit [31:0] value);
      bit [767:0] word;
      word = random_bits();
      word[1:0] = 2'd0;
      word[13:8] = 6'(index);
      word[63:32] = value;
      return word;
    endfunction

    function bit [767:0] threshold_word(bit [63:0] value);
      bit [767:0] word;
      word = random_bits();
      word[1:0] = 2'd1;
      word[95:32] = value;
      return word;
    endfunction

    function bit [767:0] row_word(int row, int type_limit);
      bit [767:0] word;
      word = random_bits();
      word[1:0] = 2'd2;
      word[14:8] = 7'(row);
      for (int j = 0; j < 8; j++) begin
        word[32 * j + 32 + 18 +: 6] = 6'($urandom_range(type_limit));
      end
      return word;
    endfunction

    // Attribute row whose even atoms all take one type
    function bit [767:0] typed_row_word(int row, bit [5:0] atom_type);
      bit [767:0] word;
      word = row_word(row, 63);
      for (int j = 0; j < 8; j += 2) begin
        word[32 * j + 32 + 18 +: 6] = atom_type;
      end
      return word;
    endfunction

    function bit [63:0] random_threshold();
      case ($urandom_range(5))
        0: return 64'd0;
        1: return 64'hFFFF_FFFF_FFFF_FFFF;
        2: return {2'b11, 62'($urandom())};
        3: return {$urandom(), $urandom()};
        4: return 64'($urandom());
        default: return {2'b10, $urandom(), 30'($urandom())};
      endcase
    endfunction

    function void send(bit [2:0] tag, bit [767:0] data);
      bus_word word;
      word.tag = tag;
      word.data = data;
      queue.push_back(word);
      if (shadow != null) begin
        shadow.take(tag, data, 0);
        shadow.pp_beats.delete();
        shadow.ex_beats.delete();
        shadow.pass_results.delete();
      end
    endfunction

    function void send_scales(int style);
      for (int t = 0; t < 64; t++) begin
        send(3'd4, scale_word(t, pick_scale(style)));
      end
    endfunction

    function void send_rows(int type_limit);
      for (int r = 0; r < 128; r++) begin
        send(3'd4, row_word(r, type_limit));
      end
    endfunction

    function void send_threshold(bit [63:0] value);
      send(3'd4, threshold_word(value));
    endfunction

    function void send_pass(bit [2:0] tag, int style);
      for (int c = 0; c < 128; c++) begin
        case (tag)
          3'd2: send(tag, random_bits());
          3'd3: send(tag, velocity_word(style));
          default: send(tag, force_word(style));
        endcase
      end
    endfunction

    // Displacement of one axis anywhere in the 32-bit range
    function bit [31:0] pick_displacement();
      case ($urandom_range(15))
        0: return 32'h8000_0000;
        1: return 32'h7FFF_FFFF;
        2: return 32'hFFFF_FFFF;
        3: return 32'd1;
        4: return 32'($urandom_range(65535)) << $urandom_range(16);
        default: return $urandom();
      endcase
    endfunction

    // Data word in which only the atoms of mask get values, and the rest zero
    function bit [767:0] movers_word(bit [2:0] tag, bit [7:0] mask);
      bit [767:0] word;
      word = '0;
      for (int i = 0; i < 8; i++) begin
        if (mask[i]) begin
          for (int axis = 0; axis < 3; axis++) begin
            word[96 * i + 32 * axis +: 32] = (tag == 3'd0) ? pick_force(STYLE_WIDE) : pick_displacement();
          end
        end
      end
      return word;
    endfunction

    // Force whose product with the scale has a fraction just below or at
    // or above one half, so that an error in the low bits of the product
    // moves the rounded velocity step. The force is solved through the
    // inverse of the scale's odd part, modulo 2^32.
    function bit [31:0] pick_rounding_force(bit [31:0] scale_value);
      bit [31:0] odd;
      bit [31:0] inverse;
      bit [31:0] delta;
      bit [31:0] target;
      bit [31:0] solved;
      int        shift;
      int        range;
      if (scale_value == 0) begin
        return pick_force(STYLE_WIDE);
      end
      odd = scale_value;
      shift = 0;
      while (!odd[0]) begin
        odd = odd >> 1;
        shift++;
      end
      inverse = odd;
      repeat (5) begin
        inverse = inverse * (32'd2 - odd * inverse);
      end
      // a distance from the half of up to 2^24 steps of 2^shift, below 2^31
      range = $urandom_range(24);
      if (range + shift > 30) begin
        range = 30 - shift;
      end
      delta = (shift >= 31) ? '0 : 32'($urandom_range(1 << range, 1)) << shift;
      target = $urandom_range(1) ? 32'h8000_0000 - delta : 32'h8000_0000 + delta;
      solved = (target >> shift) * inverse;
      return (32'($urandom()) << (32 - shift)) | (solved & (32'hFFFF_FFFF >> shift));
    endfunction

    // FORCE word whose every product lies at a rounding point
    function bit [767:0] rounding_word();
      bit [767:0] word;
      for (int i = 0; i < 8; i++) begin
        int atom;
        atom = 8 * shadow.word_count + i;
        for (int axis = 0; axis < 3; axis++) begin
          word[96 * i + 32 * axis +: 32] = pick_rounding_force(shadow.scale[shadow.attribute[atom][23:18]]);
        end
      end
      return word;
    endfunction

    // Send a data word behind a threshold at the largest displacement it
    // checks, or one below it when above is set, so that exactly that
    // atom decides the word's flag
    function void send_at_boundary(bit [2:0] tag, bit [767:0] data, bit above);
      bit [63:0] total;
      total = shadow.word_sum_after(tag, data);
      if (above && total != 0) begin
        total = total - 1;
      end
      send_threshold(total);
      send(tag, data);
    endfunction

    // Configure everything and load every atom
    function void setup_all(int style, bit [63:0] threshold);
      send_scales(style);
      send_rows(63);
      send_threshold(threshold);
      send_pass(3'd2, style);
      send_pass(3'd3, style);
    endfunction

    // Restore what a reset in traffic left undefined, then check a pass at threshold 0
    function void reload();
      send_scales(STYLE_WIDE);
      send_rows(63);
      send_pass(3'd2, STYLE_WIDE);
      send_pass(3'd3, STYLE_WIDE);
      send_pass(3'd0, STYLE_WIDE);
      send_threshold(random_threshold());
      send_pass(3'd0, STYLE_WIDE);
    endfunction

  endclass

endpackage
