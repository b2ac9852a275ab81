// ============================================================================
//  uhuru_pkg.sv   shared sizes and configuration record
// ============================================================================

package uhuru_pkg;

  // Sizes
  localparam int ENGINES           = 4;
  localparam int SLOTS             = 8;
  localparam int POSITIONS         = 8;
  localparam int LEVELS            = 3;
  localparam int ENTRY_BITS        = 11;
  localparam int SCORE_BITS        = 21;
  localparam int RESULT_FIFO_DEPTH = 8;
  localparam int PYRAMID_BANKS     = 8;
  localparam int MODEL_BANKS       = 4;
  localparam int CANDIDATE_BANKS   = 2;
  localparam int MACROS            = PYRAMID_BANKS + MODEL_BANKS + CANDIDATE_BANKS;

  // BIST groups
  localparam int GROUP_PYRAMID   = 0;
  localparam int GROUP_MODEL     = 1;
  localparam int GROUP_CANDIDATE = 2;

  // Register values as written, taken by the search at its start
  typedef struct packed {
    logic                              bound_enable;
    logic [4:0]                        roi_words;
    logic [7:0]                        roi_rows;
    logic [7:0]                        rotations;
    logic [3:0]                        scales;
    logic [LEVELS-1:0][11:0]           pose_entries;
    logic [LEVELS-1:0][10:0]           model_base;
    logic [LEVELS-1:0][SCORE_BITS-1:0] threshold;
  } search_config_t;

endpackage
