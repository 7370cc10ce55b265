// =============================================================================
// mackay_pkg.sv : sizes and record types of the 125 MHz grade
// =============================================================================

package mackay_pkg;

  // Sizes
  parameter int TAPS       = 6;
  parameter int BEAMS      = 4;
  parameter int COEF_SLOTS = 8;
  parameter int BINS       = 2048;
  parameter int WORDS      = 1024;
  parameter int MIN_PRI    = 32;

  // Field widths
  parameter int BIN_WIDTH    = $clog2(BINS);
  parameter int ADDR_WIDTH   = $clog2(WORDS);
  parameter int LENGTH_WIDTH = BIN_WIDTH + 1;

  // Register defaults
  parameter logic [BIN_WIDTH-1:0] LINE_LAST_DEFAULT = BIN_WIDTH'(BINS - 1);
  parameter logic [31:0]          IDENTITY          = 32'h4D4B_4531;

  // Configuration of one beam
  typedef struct packed {
    logic [15:0]             window_start;
    logic [LENGTH_WIDTH-1:0] window_length;
    logic [BIN_WIDTH-1:0]    range_offset;
    logic [15:0]             xfade_step;
    logic [TAPS-1:0][11:0]   coef;
  } beam_cfg_t;

  // One copy of the configuration
  typedef struct packed {
    logic [BEAMS-1:0]      beam_enable;
    logic [BIN_WIDTH-1:0]  line_last;
    beam_cfg_t [BEAMS-1:0] beam;
  } cfg_t;

  // Window fields that the input gate reads
  typedef struct packed {
    logic                    enable;
    logic [15:0]             window_start;
    logic [LENGTH_WIDTH-1:0] window_length;
    logic [BIN_WIDTH-1:0]    range_offset;
  } window_cfg_t;

  // Sample record leaving the gate register (edge 2)
  typedef struct packed {
    logic                 blank;
    logic                 first;
    logic                 parity;
    logic [1:0]           beam;
    logic [BIN_WIDTH-1:0] bin;
    logic [15:0]          q;
    logic [15:0]          i;
  } sample_t;

  // Extent of one beam's writes in one PRI
  typedef struct packed {
    logic                 present;
    logic [BIN_WIDTH-1:0] first_bin;
    logic [BIN_WIDTH-1:0] last_bin;
  } extent_t;

  // Line descriptor, captured at the swap
  typedef struct packed {
    logic                   valid;
    logic                   parity;
    logic [BIN_WIDTH-1:0]   line_last;
    logic [BEAMS-2:0][15:0] xfade_step;
    extent_t [BEAMS-1:0]    extent;
  } line_desc_t;

endpackage
