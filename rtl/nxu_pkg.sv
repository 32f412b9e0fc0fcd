// ============================================================================
// nxu_pkg.sv
// Suining-NXU sizes and shared types
// ============================================================================

package nxu_pkg;

  // Schedule
  localparam int DIMS         = 4;
  localparam int MAX_STEPS    = 64;
  localparam int STEP_BITS    = 6;
  localparam int DIM_BITS     = 2;
  localparam int PTR_BITS     = DIM_BITS + STEP_BITS;

  // Value banks
  localparam int BANKS        = 4;
  localparam int VALUE_MACROS = 4;
  localparam int MACRO_BITS   = 64;
  localparam int WINDOW       = MACRO_BITS * VALUE_MACROS;
  localparam int ROWS         = 128;
  localparam int ROW_BITS     = 7;
  localparam int LANES        = 16;
  localparam int SELECT_BITS  = 8;
  localparam int LIST_BITS    = LANES * SELECT_BITS;

  // Links
  localparam int WORD_BITS    = 64;
  localparam int ALIGN_DEPTH  = 4;
  localparam int RX_WAIT_BITS = 4;
  localparam int READ_DELAY   = 6;

  // Scan
  localparam int BANK_CHAINS  = 4;
  localparam int TOP_CHAINS   = 8;
  localparam int SCAN_CHAINS  = BANKS * BANK_CHAINS + TOP_CHAINS;

  // Configuration spaces of a bank
  localparam logic [1:0] SPACE_VALUE   = 2'd0;
  localparam logic [1:0] SPACE_GATHER  = 2'd1;
  localparam logic [1:0] SPACE_SCATTER = 2'd2;

  // Schedule states, as read in STATUS
  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_READY   = 2'd1;
  localparam logic [1:0] STATE_RUN     = 2'd2;
  localparam logic [1:0] STATE_FROZEN  = 2'd3;

endpackage
