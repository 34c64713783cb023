// Detector slice parameters

package bsdet_pkg;

  // sizing parameter, 3 to 8
`ifdef BSDET_LANES
  localparam int LANES = `BSDET_LANES;
`else
  localparam int LANES = 4;
`endif

  localparam int BLOCKS = (33 * LANES) / 8;
  localparam int SUBCARRIERS = 12;
  localparam int SYMBOLS = 14;
  localparam int LAYERS = 8;
  localparam int BEAMS = 16;

  // lane schedule
  localparam int MF_CYCLES = (128 + LANES - 1) / LANES;
  localparam int MMSE_CYCLES = (64 + LANES - 1) / LANES;
  // Gram cycles per frame, so that a refresh keeps ahead of the lanes
  localparam int GRAM_SHARE = 32 / LANES;
  localparam int FRAME_CYCLES = MF_CYCLES + GRAM_SHARE + MMSE_CYCLES;
  localparam int GRAM_ROW_CYCLES = (36 + LANES - 1) / LANES;

  // widths
  localparam int YW = 12;
  localparam int HW = 16;
  localparam int MFW = 22;
  localparam int FW = 24;

  // tag that travels with a vector from the lanes to the output
  typedef struct packed {
    logic       gen;
    logic [3:0] slot;
    logic [3:0] symbol;
    logic [5:0] block;
    logic [3:0] subc;
    logic       half;
    logic       tracked;
    logic [4:0] entry;
  } vec_tag_t;

  localparam int TAG_BITS = $bits(vec_tag_t);

endpackage
