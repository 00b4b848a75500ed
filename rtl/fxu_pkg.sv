// ----------------------------------------------------------------------------
// fxu_pkg.sv
// Sizes shared by the top and the slices
// ----------------------------------------------------------------------------

package fxu_pkg;

  // ==========================================================================
  // Image and vertex layout
  // ==========================================================================
  localparam int VERTEX_WIDTH = 19;
  localparam int SOURCES      = 16;
  localparam int SOURCE_WIDTH = 4;
  localparam int INDEX_WIDTH  = 6;
  localparam int FLIT_WIDTH   = 512;
  localparam int WORD_WIDTH   = 64;
  localparam int MESSAGES     = 16;
  localparam int ADDR_WIDTH   = 8;

  // ==========================================================================
  // Partitions and banks
  // ==========================================================================
  localparam int SLICES      = 8;
  localparam int SLICE_WIDTH = 3;
  localparam int BANKS       = 4;
  localparam int BANK_WIDTH  = 2;

  // ==========================================================================
  // Probe path
  // ==========================================================================
  localparam int LANES        = 16;
  localparam int LANE_WIDTH   = 4;
  localparam int SLOTS        = 64;
  localparam int SLOT_WIDTH   = 6;
  localparam int RESULT_LANES = 8;
  localparam int CHILD_PORTS  = 8;

  // Return beat: up to four hit lanes with their in-slice positions
  localparam int RETURN_HITS    = 4;
  localparam int POSITION_WIDTH = 16;

  // Smallest accepted depth: the design still comes out above 176,000 cells
  localparam int BANK_QUEUE_DEPTH = 8;

  localparam int WINDOW            = BANK_QUEUE_DEPTH + 2;
  localparam int LANE_BUFFER_DEPTH = 3;
  localparam int RETURN_DEPTH      = 5;
  localparam int PAIR_QUEUE_DEPTH  = 6;

  // ==========================================================================
  // Forward path
  // ==========================================================================
  localparam int FLIT_FIFO_DEPTH = 8;

  // ==========================================================================
  // Scan
  // ==========================================================================
  localparam int SLICE_SCAN_CHAINS    = 8;
  localparam int TOP_CORE_SCAN_CHAINS = 24;
  localparam int TOP_APB_SCAN_CHAINS  = 1;
  localparam int TOP_SCAN_CHAINS      = TOP_CORE_SCAN_CHAINS + TOP_APB_SCAN_CHAINS;
  localparam int SCAN_CHAINS          = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
