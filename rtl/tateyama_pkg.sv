// Tateyama-EMU shared constants
package tateyama_pkg;

  // Frame geometry per level
  localparam int L0_WIDTH = 160;
  localparam int L0_HEIGHT = 120;
  localparam int BEATS_PER_LINE = 20;
  localparam int PIXELS_PER_WORD = 32;
  localparam int DEPTH_PIXELS_PER_WORD = 16;
  localparam int DEPTH_WORDS_PER_ROW = 10;

  // Lane unit depths
  localparam int WARP_STAGES = 6;
  localparam int GRADIENT_STAGES = 1;
  localparam int SAMPLE_STAGES = 3;
  localparam int TERMS_STAGES = 4;
  localparam int PRODUCT_STAGES = 1;
  localparam int DEPTH_STAGES = 3;
  localparam int TTC_STAGES = 4;
  localparam int SUM_STAGES = 1;

  // Depth bound from read to write-back, in cycles
  localparam int DEPTH_BOUND = 26;

  // Accumulator layout
  localparam int TERMS = 6;
  localparam int MATRIX_TERMS = 21;
  localparam int ACCUMULATORS = 27;
  localparam int ACC_WIDTH = 48;
  localparam int PRODUCT_WIDTH = 20;

  // Record length in beats
  localparam int RECORD_BEATS = 5;

  // Per-level shifts
  typedef struct packed {
    logic [2:0] update_shift;
    logic [4:0] normal_shift;
    logic [4:0] residual_shift;
    logic [4:0] term_shift;
  } level_config_t;

  // Committed configuration set
  typedef struct packed {
    logic [15:0] focal;
    logic [15:0] inv_focal;
    logic [10:0] cx2;
    logic [10:0] cy2;
    logic [1:0] passes_l0;
    logic [1:0] passes_l1;
    logic [1:0] passes_l2;
    level_config_t level0;
    level_config_t level1;
    level_config_t level2;
    logic [30:0] damping;
    logic [7:0] depth_gain;
    logic [4:0] depth_shift;
    logic [15:0] rho_init;
    logic [15:0] rho_min;
    logic [15:0] rho_max;
  } config_t;

  // Frame record
  typedef struct packed {
    logic [31:0] frame_number;
    logic [31:0] flags;
    logic [5:0][31:0] theta;
    logic [31:0] divergence;
    logic [15:0] rho_mean;
  } record_t;

  function automatic int level_width(input logic [1:0] level);
    return L0_WIDTH >> level;
  endfunction

  function automatic int level_height(input logic [1:0] level);
    return L0_HEIGHT >> level;
  endfunction

endpackage
