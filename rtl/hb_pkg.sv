// Columbine-HB shared definitions

`ifndef HB_LANES
`define HB_LANES 2
`endif

package hb_pkg;

  // sizing
  localparam int LANES = `HB_LANES;
  localparam int WORDS = 128;
  localparam int PARTS = 4;
  localparam int ATOMS_PER_WORD = 8;

  // word tags on the force bus, also used as frc_kind towards a partition
  localparam logic [2:0] TAG_FORCE    = 3'd0;
  localparam logic [2:0] TAG_REBUILD  = 3'd1;
  localparam logic [2:0] TAG_LOAD_POS = 3'd2;
  localparam logic [2:0] TAG_LOAD_VEL = 3'd3;
  localparam logic [2:0] TAG_CONFIG   = 3'd4;

  // frc_kind value that writes the threshold in a partition
  localparam logic [2:0] KIND_THRESHOLD = 3'd4;

  // configuration targets, in_data[1:0] of a CONFIG word
  localparam logic [1:0] CFG_SCALE     = 2'd0;
  localparam logic [1:0] CFG_THRESHOLD = 2'd1;
  localparam logic [1:0] CFG_ATTR_ROW  = 2'd2;

  // fixed-point shift of force times scale
  localparam int SCALE_SHIFT = 32;

  // advancing edges from the partition input register to its result registers
  localparam int PART_UPD_LATENCY = (LANES == 2) ? 5 : 6;
  localparam int PART_CHK_LATENCY = PART_UPD_LATENCY + 4;

endpackage
