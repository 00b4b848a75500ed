// ----------------------------------------------------------------------------
// fxu_slice.sv
// Bank slice partition: probe banks and merge engine
// ----------------------------------------------------------------------------

module fxu_slice
  import fxu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Probe lanes from the hub
  input  logic [SLICE_WIDTH-1:0]              lane_slice,
  input  logic                                lane_valid,
  input  logic [LANES-1:0]                    lane_mask,
  input  logic [LANES*VERTEX_WIDTH-1:0]       lane_vertex,
  input  logic                                lane_parity,
  input  logic                                lane_level_end,
  output logic                                lane_credit,

  // Probe returns to the hub
  output logic                                ret_valid,
  output logic [LANES-1:0]                    ret_hit,
  input  logic                                ret_credit,

  // Flit word from the forward path
  input  logic                                flit_valid,
  input  logic [WORD_WIDTH-1:0]               flit_data,
  input  logic [SOURCE_WIDTH-1:0]             flit_source,
  input  logic [INDEX_WIDTH-1:0]              flit_index,
  input  logic                                flit_parity,
  input  logic                                flit_sparse,
  input  logic                                flit_last,
  output logic                                flit_credit,

  // Level status
  output logic [1:0]                          lvl_complete,
  output logic                                lvl_duplicate,

  // Scan
  input  logic                                scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]        scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]        scan_out
);

endmodule
