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
  // The top's own chain inputs are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  // ==========================================================================
  // Reset pipeline
  // ==========================================================================
  logic slice_rst_n;
  logic core_reset;

  fxu_reset_pipe u_reset_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .core_reset  (core_reset)
  );

  // ==========================================================================
  // Hub to slice nets
  // ==========================================================================
  logic                                          lane_valid;
  logic [LANES-1:0]                              lane_mask;
  logic [LANES-1:1]                              lane_continue;
  logic [LANES*VERTEX_WIDTH-1:0]                 lane_vertex;
  logic                                          lane_parity;
  logic                                          lane_level_end;
  logic [SLICES-1:0]                             lane_credit;

  logic [SLICES-1:0]                             ret_valid;
  logic [SLICES-1:0]                             ret_last;
  logic [SLICES*RETURN_HITS-1:0]                 ret_lane_valid;
  logic [SLICES*RETURN_HITS*LANE_WIDTH-1:0]      ret_lane;
  logic [SLICES*RETURN_HITS*POSITION_WIDTH-1:0]  ret_position;
  logic [SLICES-1:0]                             ret_credit;

  logic [SLICES-1:0]                             flit_valid;
  logic [SLICES*WORD_WIDTH-1:0]                  flit_data;
  logic [SLICES*SOURCE_WIDTH-1:0]                flit_source;
  logic [SLICES*INDEX_WIDTH-1:0]                 flit_index;
  logic [SLICES-1:0]                             flit_parity;
  logic [SLICES-1:0]                             flit_sparse;
  logic [SLICES-1:0]                             flit_last;
  logic [SLICES-1:0]                             flit_credit;

  logic [SLICES*2-1:0]                           lvl_complete;
  // The hub counts the duplicates of slice 0 only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0]                             lvl_duplicate;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Ring path
  // ==========================================================================
  logic [SOURCE_WIDTH-1:0] chip_id;
  logic                    count_valid;
  logic                    count_parity;
  logic [9:0]              count_ones;
  logic [4:0]              misplaced_messages;

  fxu_fwd u_fwd (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .chip_id            (chip_id),
    .rx_valid           (rx_valid),
    .rx_ready           (rx_ready),
    .rx_data            (rx_data),
    .rx_source          (rx_source),
    .rx_index           (rx_index),
    .rx_parity          (rx_parity),
    .rx_sparse          (rx_sparse),
    .rx_last            (rx_last),
    .tx_valid           (tx_valid),
    .tx_ready           (tx_ready),
    .tx_data            (tx_data),
    .tx_source          (tx_source),
    .tx_index           (tx_index),
    .tx_parity          (tx_parity),
    .tx_sparse          (tx_sparse),
    .tx_last            (tx_last),
    .flit_valid         (flit_valid),
    .flit_data          (flit_data),
    .flit_source        (flit_source),
    .flit_index         (flit_index),
    .flit_parity        (flit_parity),
    .flit_sparse        (flit_sparse),
    .flit_last          (flit_last),
    .flit_credit        (flit_credit),
    .count_valid        (count_valid),
    .count_parity       (count_parity),
    .count_ones         (count_ones),
    .misplaced_messages (misplaced_messages)
  );

  // ==========================================================================
  // Probe path
  // ==========================================================================
  logic                                probe_parity;
  logic                                level_end_accepted;
  logic                                window_ready;
  logic [LANES*SLOT_WIDTH-1:0]         bundle_slot;
  logic [LANES-1:0]                    bundle_first;
  logic [LANES-1:0]                    bundle_last;
  logic [SLICES-1:0]                   bundle_slices;
  logic [LANES-1:0]                    bundle_mask;
  logic [CHILD_PORTS-1:0]              child_write_valid;
  logic [CHILD_PORTS-1:0]              child_write_loaded;
  logic [CHILD_PORTS*SLOT_WIDTH-1:0]   child_write_slot;
  logic [CHILD_PORTS*VERTEX_WIDTH-1:0] child_write_vertex;
  logic                                child_pending;
  logic [CHILD_PORTS-1:0]              child_write_block;

  fxu_xbar u_xbar (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .probe_valid        (probe_valid),
    .probe_ready        (probe_ready),
    .probe_lane_valid   (probe_lane_valid),
    .probe_vertex       (probe_vertex),
    .probe_slot         (probe_slot),
    .probe_child        (probe_child),
    .probe_first        (probe_first),
    .probe_last         (probe_last),
    .probe_level_end    (probe_level_end),
    .probe_parity       (probe_parity),
    .level_end_accepted (level_end_accepted),
    .lane_valid         (lane_valid),
    .lane_mask          (lane_mask),
    .lane_continue      (lane_continue),
    .lane_vertex        (lane_vertex),
    .lane_parity        (lane_parity),
    .lane_level_end     (lane_level_end),
    .lane_credit        (lane_credit),
    .window_ready       (window_ready),
    .bundle_slot        (bundle_slot),
    .bundle_first       (bundle_first),
    .bundle_last        (bundle_last),
    .bundle_mask        (bundle_mask),
    .bundle_slices      (bundle_slices),
    .child_write_block  (child_write_block),
    .child_write_valid  (child_write_valid),
    .child_write_loaded (child_write_loaded),
    .child_write_slot   (child_write_slot),
    .child_write_vertex (child_write_vertex),
    .child_pending      (child_pending)
  );

  fxu_psearch u_psearch (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .bundle_push        (lane_valid),
    .bundle_lane_valid  (bundle_mask),
    .bundle_slot        (bundle_slot),
    .bundle_first       (bundle_first),
    .bundle_last        (bundle_last),
    .bundle_slices      (bundle_slices),
    .window_ready       (window_ready),
    .child_write_valid  (child_write_valid),
    .child_write_loaded (child_write_loaded),
    .child_write_slot   (child_write_slot),
    .child_write_vertex (child_write_vertex),
    .child_pending      (child_pending),
    .child_write_block  (child_write_block),
    .ret_valid          (ret_valid),
    .ret_last           (ret_last),
    .ret_lane_valid     (ret_lane_valid),
    .ret_lane           (ret_lane),
    .ret_position       (ret_position),
    .ret_credit         (ret_credit),
    .kill_slots         (kill_slots),
    .kill_closed        (kill_closed),
    .parent_valid       (parent_valid),
    .parent_ready       (parent_ready),
    .parent_child       (parent_child),
    .parent_vertex      (parent_vertex),
    .parent_found       (parent_found)
  );

  // ==========================================================================
  // Mode controller
  // ==========================================================================
  logic [19:0] threshold_dense;
  logic [19:0] threshold_sparse;
  logic        clear_misplaced;
  logic        clear_duplicate;
  logic [4:0]  status;
  logic [19:0] frontier_count;
  logic [15:0] level_count;
  logic [15:0] misplaced_count;
  logic [15:0] duplicate_count;

  fxu_modectl u_modectl (
    .clk                 (clk),
    .reset               (core_reset),
    .count_valid         (count_valid),
    .count_parity        (count_parity),
    .count_ones          (count_ones),
    .misplaced_messages  (misplaced_messages),
    .lvl_complete        (lvl_complete),
    .lvl_duplicate       (lvl_duplicate[0]),
    .level_end           (level_end_accepted),
    .probe_parity        (probe_parity),
    .threshold_dense     (threshold_dense),
    .threshold_sparse    (threshold_sparse),
    .clear_misplaced     (clear_misplaced),
    .clear_duplicate     (clear_duplicate),
    .status              (status),
    .frontier_count      (frontier_count),
    .level_count         (level_count),
    .misplaced_count     (misplaced_count),
    .duplicate_count     (duplicate_count),
    .probe_frontier_done (probe_frontier_done),
    .probe_mode_dense    (probe_mode_dense)
  );

  // ==========================================================================
  // APB slave and registers
  // ==========================================================================
  fxu_apb u_apb (
    .apb_clk          (apb_clk),
    .apb_reset_n      (apb_reset_n),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .chip_id          (chip_id),
    .threshold_dense  (threshold_dense),
    .threshold_sparse (threshold_sparse),
    .clear_misplaced  (clear_misplaced),
    .clear_duplicate  (clear_duplicate),
    .status           (status),
    .frontier_count   (frontier_count),
    .level_count      (level_count),
    .misplaced_count  (misplaced_count),
    .duplicate_count  (duplicate_count)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  fxu_slice u_slice_0 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .lane_slice     (SLICE_WIDTH'(0)),
    .lane_valid     (lane_valid),
    .lane_mask      (lane_mask),
    .lane_continue  (lane_continue),
    .lane_vertex    (lane_vertex),
    .lane_parity    (lane_parity),
    .lane_level_end (lane_level_end),
    .lane_credit    (lane_credit[0]),
    .ret_valid      (ret_valid[0]),
    .ret_last       (ret_last[0]),
    .ret_lane_valid (ret_lane_valid[RETURN_HITS*0 +: RETURN_HITS]),
    .ret_lane       (ret_lane[RETURN_HITS*LANE_WIDTH*0 +: RETURN_HITS*LANE_WIDTH]),
    .ret_position   (ret_position[RETURN_HITS*POSITION_WIDTH*0 +: RETURN_HITS*POSITION_WIDTH]),
    .ret_credit     (ret_credit[0]),
    .flit_valid     (flit_valid[0]),
    .flit_data      (flit_data[WORD_WIDTH*0 +: WORD_WIDTH]),
    .flit_source    (flit_source[SOURCE_WIDTH*0 +: SOURCE_WIDTH]),
    .flit_index     (flit_index[INDEX_WIDTH*0 +: INDEX_WIDTH]),
    .flit_parity    (flit_parity[0]),
    .flit_sparse    (flit_sparse[0]),
    .flit_last      (flit_last[0]),
    .flit_credit    (flit_credit[0]),
    .lvl_complete   (lvl_complete[2*0 +: 2]),
    .lvl_duplicate  (lvl_duplicate[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS])
  );

  fxu_slice u_slice_1 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .lane_slice     (SLICE_WIDTH'(1)),
    .lane_valid     (lane_valid),
    .lane_mask      (lane_mask),
    .lane_continue  (lane_continue),
    .lane_vertex    (lane_vertex),
    .lane_parity    (lane_parity),
    .lane_level_end (lane_level_end),
    .lane_credit    (lane_credit[1]),
    .ret_valid      (ret_valid[1]),
    .ret_last       (ret_last[1]),
    .ret_lane_valid (ret_lane_valid[RETURN_HITS*1 +: RETURN_HITS]),
    .ret_lane       (ret_lane[RETURN_HITS*LANE_WIDTH*1 +: RETURN_HITS*LANE_WIDTH]),
    .ret_position   (ret_position[RETURN_HITS*POSITION_WIDTH*1 +: RETURN_HITS*POSITION_WIDTH]),
    .ret_credit     (ret_credit[1]),
    .flit_valid     (flit_valid[1]),
    .flit_data      (flit_data[WORD_WIDTH*1 +: WORD_WIDTH]),
    .flit_source    (flit_source[SOURCE_WIDTH*1 +: SOURCE_WIDTH]),
    .flit_index     (flit_index[INDEX_WIDTH*1 +: INDEX_WIDTH]),
    .flit_parity    (flit_parity[1]),
    .flit_sparse    (flit_sparse[1]),
    .flit_last      (flit_last[1]),
    .flit_credit    (flit_credit[1]),
    .lvl_complete   (lvl_complete[2*1 +: 2]),
    .lvl_duplicate  (lvl_duplicate[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS])
  );

  fxu_slice u_slice_2 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .lane_slice     (SLICE_WIDTH'(2)),
    .lane_valid     (lane_valid),
    .lane_mask      (lane_mask),
    .lane_continue  (lane_continue),
    .lane_vertex    (lane_vertex),
    .lane_parity    (lane_parity),
    .lane_level_end (lane_level_end),
    .lane_credit    (lane_credit[2]),
    .ret_valid      (ret_valid[2]),
    .ret_last       (ret_last[2]),
    .ret_lane_valid (ret_lane_valid[RETURN_HITS*2 +: RETURN_HITS]),
    .ret_lane       (ret_lane[RETURN_HITS*LANE_WIDTH*2 +: RETURN_HITS*LANE_WIDTH]),
    .ret_position   (ret_position[RETURN_HITS*POSITION_WIDTH*2 +: RETURN_HITS*POSITION_WIDTH]),
    .ret_credit     (ret_credit[2]),
    .flit_valid     (flit_valid[2]),
    .flit_data      (flit_data[WORD_WIDTH*2 +: WORD_WIDTH]),
    .flit_source    (flit_source[SOURCE_WIDTH*2 +: SOURCE_WIDTH]),
    .flit_index     (flit_index[INDEX_WIDTH*2 +: INDEX_WIDTH]),
    .flit_parity    (flit_parity[2]),
    .flit_sparse    (flit_sparse[2]),
    .flit_last      (flit_last[2]),
    .flit_credit    (flit_credit[2]),
    .lvl_complete   (lvl_complete[2*2 +: 2]),
    .lvl_duplicate  (lvl_duplicate[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS])
  );

  fxu_slice u_slice_3 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .lane_slice     (SLICE_WIDTH'(3)),
    .lane_valid     (lane_valid),
    .lane_mask      (lane_mask),
    .lane_continue  (lane_continue),
    .lane_vertex    (lane_vertex),
    .lane_parity    (lane_parity),
    .lane_level_end (lane_level_end),
    .lane_credit    (lane_credit[3]),
    .ret_valid      (ret_valid[3]),
    .ret_last       (ret_last[3]),
    .ret_lane_valid (ret_lane_valid[RETURN_HITS*3 +: RETURN_HITS]),
    .ret_lane       (ret_lane[RETURN_HITS*LANE_WIDTH*3 +: RETURN_HITS*LANE_WIDTH]),
    .ret_position   (ret_position[RETURN_HITS*POSITION_WIDTH*3 +: RETURN_HITS*POSITION_WIDTH]),
    .ret_credit     (ret_credit[3]),
    .flit_valid     (flit_valid[3]),
    .flit_data      (flit_data[WORD_WIDTH*3 +: WORD_WIDTH]),
    .flit_source    (flit_source[SOURCE_WIDTH*3 +: SOURCE_WIDTH]),
    .flit_index     (flit_index[INDEX_WIDTH*3 +: INDEX_WIDTH]),
    .flit_parity    (flit_parity[3]),
    .flit_sparse    (flit_sparse[3]),
    .flit_last      (flit_last[3]),
    .flit_credit    (flit_credit[3]),
    .lvl_complete   (lvl_complete[2*3 +: 2]),
    .lvl_duplicate  (lvl_duplicate[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS])
  );

  fxu_slice u_slice_4 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .lane_slice     (SLICE_WIDTH'(4)),
    .lane_valid     (lane_valid),
    .lane_mask      (lane_mask),
    .lane_continue  (lane_continue),
    .lane_vertex    (lane_vertex),
    .lane_parity    (lane_parity),
    .lane_level_end (lane_level_end),
    .lane_credit    (lane_credit[4]),
    .ret_valid      (ret_valid[4]),
    .ret_last       (ret_last[4]),
    .ret_lane_valid (ret_lane_valid[RETURN_HITS*4 +: RETURN_HITS]),
    .ret_lane       (ret_lane[RETURN_HITS*LANE_WIDTH*4 +: RETURN_HITS*LANE_WIDTH]),
    .ret_position   (ret_position[RETURN_HITS*POSITION_WIDTH*4 +: RETURN_HITS*POSITION_WIDTH]),
    .ret_credit     (ret_credit[4]),
    .flit_valid     (flit_valid[4]),
    .flit_data      (flit_data[WORD_WIDTH*4 +: WORD_WIDTH]),
    .flit_source    (flit_source[SOURCE_WIDTH*4 +: SOURCE_WIDTH]),
    .flit_index     (flit_index[INDEX_WIDTH*4 +: INDEX_WIDTH]),
    .flit_parity    (flit_parity[4]),
    .flit_sparse    (flit_sparse[4]),
    .flit_last      (flit_last[4]),
    .flit_credit    (flit_credit[4]),
    .lvl_complete   (lvl_complete[2*4 +: 2]),
    .lvl_duplicate  (lvl_duplicate[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN_CHAINS*4 +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[SLICE_SCAN_CHAINS*4 +: SLICE_SCAN_CHAINS])
  );

  fxu_slice u_slice_5 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .lane_slice     (SLICE_WIDTH'(5)),
    .lane_valid     (lane_valid),
    .lane_mask      (lane_mask),
    .lane_continue  (lane_continue),
    .lane_vertex    (lane_vertex),
    .lane_parity    (lane_parity),
    .lane_level_end (lane_level_end),
    .lane_credit    (lane_credit[5]),
    .ret_valid      (ret_valid[5]),
    .ret_last       (ret_last[5]),
    .ret_lane_valid (ret_lane_valid[RETURN_HITS*5 +: RETURN_HITS]),
    .ret_lane       (ret_lane[RETURN_HITS*LANE_WIDTH*5 +: RETURN_HITS*LANE_WIDTH]),
    .ret_position   (ret_position[RETURN_HITS*POSITION_WIDTH*5 +: RETURN_HITS*POSITION_WIDTH]),
    .ret_credit     (ret_credit[5]),
    .flit_valid     (flit_valid[5]),
    .flit_data      (flit_data[WORD_WIDTH*5 +: WORD_WIDTH]),
    .flit_source    (flit_source[SOURCE_WIDTH*5 +: SOURCE_WIDTH]),
    .flit_index     (flit_index[INDEX_WIDTH*5 +: INDEX_WIDTH]),
    .flit_parity    (flit_parity[5]),
    .flit_sparse    (flit_sparse[5]),
    .flit_last      (flit_last[5]),
    .flit_credit    (flit_credit[5]),
    .lvl_complete   (lvl_complete[2*5 +: 2]),
    .lvl_duplicate  (lvl_duplicate[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN_CHAINS*5 +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[SLICE_SCAN_CHAINS*5 +: SLICE_SCAN_CHAINS])
  );

  fxu_slice u_slice_6 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .lane_slice     (SLICE_WIDTH'(6)),
    .lane_valid     (lane_valid),
    .lane_mask      (lane_mask),
    .lane_continue  (lane_continue),
    .lane_vertex    (lane_vertex),
    .lane_parity    (lane_parity),
    .lane_level_end (lane_level_end),
    .lane_credit    (lane_credit[6]),
    .ret_valid      (ret_valid[6]),
    .ret_last       (ret_last[6]),
    .ret_lane_valid (ret_lane_valid[RETURN_HITS*6 +: RETURN_HITS]),
    .ret_lane       (ret_lane[RETURN_HITS*LANE_WIDTH*6 +: RETURN_HITS*LANE_WIDTH]),
    .ret_position   (ret_position[RETURN_HITS*POSITION_WIDTH*6 +: RETURN_HITS*POSITION_WIDTH]),
    .ret_credit     (ret_credit[6]),
    .flit_valid     (flit_valid[6]),
    .flit_data      (flit_data[WORD_WIDTH*6 +: WORD_WIDTH]),
    .flit_source    (flit_source[SOURCE_WIDTH*6 +: SOURCE_WIDTH]),
    .flit_index     (flit_index[INDEX_WIDTH*6 +: INDEX_WIDTH]),
    .flit_parity    (flit_parity[6]),
    .flit_sparse    (flit_sparse[6]),
    .flit_last      (flit_last[6]),
    .flit_credit    (flit_credit[6]),
    .lvl_complete   (lvl_complete[2*6 +: 2]),
    .lvl_duplicate  (lvl_duplicate[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN_CHAINS*6 +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[SLICE_SCAN_CHAINS*6 +: SLICE_SCAN_CHAINS])
  );

  fxu_slice u_slice_7 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .lane_slice     (SLICE_WIDTH'(7)),
    .lane_valid     (lane_valid),
    .lane_mask      (lane_mask),
    .lane_continue  (lane_continue),
    .lane_vertex    (lane_vertex),
    .lane_parity    (lane_parity),
    .lane_level_end (lane_level_end),
    .lane_credit    (lane_credit[7]),
    .ret_valid      (ret_valid[7]),
    .ret_last       (ret_last[7]),
    .ret_lane_valid (ret_lane_valid[RETURN_HITS*7 +: RETURN_HITS]),
    .ret_lane       (ret_lane[RETURN_HITS*LANE_WIDTH*7 +: RETURN_HITS*LANE_WIDTH]),
    .ret_position   (ret_position[RETURN_HITS*POSITION_WIDTH*7 +: RETURN_HITS*POSITION_WIDTH]),
    .ret_credit     (ret_credit[7]),
    .flit_valid     (flit_valid[7]),
    .flit_data      (flit_data[WORD_WIDTH*7 +: WORD_WIDTH]),
    .flit_source    (flit_source[SOURCE_WIDTH*7 +: SOURCE_WIDTH]),
    .flit_index     (flit_index[INDEX_WIDTH*7 +: INDEX_WIDTH]),
    .flit_parity    (flit_parity[7]),
    .flit_sparse    (flit_sparse[7]),
    .flit_last      (flit_last[7]),
    .flit_credit    (flit_credit[7]),
    .lvl_complete   (lvl_complete[2*7 +: 2]),
    .lvl_duplicate  (lvl_duplicate[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN_CHAINS*7 +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[SLICE_SCAN_CHAINS*7 +: SLICE_SCAN_CHAINS])
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

endmodule
