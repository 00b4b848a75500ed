// ----------------------------------------------------------------------------
// fxu_top.sv
// Frontier exchange unit top level
// ----------------------------------------------------------------------------

module fxu_top
  import fxu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Ring receive
  input  logic                                rx_valid,
  output logic                                rx_ready,
  input  logic [FLIT_WIDTH-1:0]               rx_data,
  input  logic [SOURCE_WIDTH-1:0]             rx_source,
  input  logic [INDEX_WIDTH-1:0]              rx_index,
  input  logic                                rx_parity,
  input  logic                                rx_sparse,
  input  logic                                rx_last,

  // Ring transmit
  output logic                                tx_valid,
  input  logic                                tx_ready,
  output logic [FLIT_WIDTH-1:0]               tx_data,
  output logic [SOURCE_WIDTH-1:0]             tx_source,
  output logic [INDEX_WIDTH-1:0]              tx_index,
  output logic                                tx_parity,
  output logic                                tx_sparse,
  output logic                                tx_last,

  // Fetcher probe stream
  input  logic                                probe_valid,
  output logic                                probe_ready,
  input  logic [LANES-1:0]                    probe_lane_valid,
  input  logic [LANES*VERTEX_WIDTH-1:0]       probe_vertex,
  input  logic [LANES*SLOT_WIDTH-1:0]         probe_slot,
  input  logic [LANES*VERTEX_WIDTH-1:0]       probe_child,
  input  logic [LANES-1:0]                    probe_first,
  input  logic [LANES-1:0]                    probe_last,
  input  logic                                probe_level_end,
  output logic                                probe_frontier_done,
  output logic                                probe_mode_dense,

  // Kill
  output logic [SLOTS-1:0]                    kill_slots,
  output logic [SLOTS-1:0]                    kill_closed,

  // Parent results
  output logic [RESULT_LANES-1:0]             parent_valid,
  input  logic                                parent_ready,
  output logic [RESULT_LANES*VERTEX_WIDTH-1:0] parent_child,
  output logic [RESULT_LANES*VERTEX_WIDTH-1:0] parent_vertex,
  output logic [RESULT_LANES-1:0]             parent_found,

  // APB
  input  logic                                apb_clk,
  input  logic                                apb_reset_n,
  input  logic                                apb_sel,
  input  logic                                apb_enable,
  input  logic                                apb_write,
  input  logic [11:0]                         apb_addr,
  input  logic [31:0]                         apb_wdata,
  output logic [31:0]                         apb_rdata,
  output logic                                apb_ready,
  output logic                                apb_slverr,

  // Scan
  input  logic                                scan_en,
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  output logic [SCAN_CHAINS-1:0]              scan_out
);

endmodule
