// =============================================================================
// mackay_pkg.sv : sizes, configuration and pipeline record types
// =============================================================================

package mackay_pkg;

  // Sizes
  parameter int TAPS       = 6;
  parameter int BEAMS      = 4;
  parameter int COEF_SLOTS = 8;
  parameter int BINS       = 2048;
  parameter int WORDS      = 1024;
  parameter int MIN_PRI    = 32;

  // Register defaults
  parameter logic [10:0] LINE_LAST_DEFAULT = 11'd2047;
  parameter logic [31:0] IDENTITY          = 32'h4D4B_4531;

  // Configuration of one beam
  typedef struct packed {
    logic [15:0]           window_start;
    logic [11:0]           window_length;
    logic [10:0]           range_offset;
    logic [15:0]           xfade_step;
    logic [TAPS-1:0][11:0] coef;
  } beam_cfg_t;

  // One copy of the configuration
  typedef struct packed {
    logic [BEAMS-1:0]            beam_enable;
    logic [10:0]                 line_last;
    beam_cfg_t [BEAMS-1:0]       beam;
  } cfg_t;

  // Window fields that the input gate reads
  typedef struct packed {
    logic        enable;
    logic [15:0] window_start;
    logic [11:0] window_length;
    logic [10:0] range_offset;
  } window_cfg_t;

  // Sample record leaving the gate register (edge 2)
  typedef struct packed {
    logic        blank;
    logic        first;
    logic        parity;
    logic [1:0]  beam;
    logic [10:0] bin;
    logic [15:0] q;
    logic [15:0] i;
  } sample_t;

  // Extent of one beam's writes in one PRI
  typedef struct packed {
    logic        present;
    logic [10:0] first_bin;
    logic [10:0] last_bin;
  } extent_t;

  // Line descriptor, captured at the swap
  typedef struct packed {
    logic                        valid;
    logic                        parity;
    logic [10:0]                 line_last;
    logic [BEAMS-2:0][15:0]      xfade_step;
    extent_t [BEAMS-1:0]         extent;
  } line_desc_t;

endpackage
