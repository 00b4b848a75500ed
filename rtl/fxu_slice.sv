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
  input  logic [LANES-1:1]                    lane_continue,
  input  logic [LANES*VERTEX_WIDTH-1:0]       lane_vertex,
  input  logic                                lane_parity,
  input  logic                                lane_level_end,
  output logic                                lane_credit,

  // Probe returns to the hub
  output logic                                ret_valid,
  output logic                                ret_last,
  output logic [RETURN_HITS-1:0]              ret_lane_valid,
  output logic [RETURN_HITS*LANE_WIDTH-1:0]   ret_lane,
  output logic [RETURN_HITS*POSITION_WIDTH-1:0] ret_position,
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_SCAN_CHAINS-1:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_SCAN_CHAINS-1:0]        scan_out
);

  localparam int ENQUEUE_PORTS = 4;
  localparam int TAKE_PORTS    = 2;
  localparam int BIT_WIDTH     = $clog2(WORD_WIDTH);
  localparam int ROOM_WIDTH    = $clog2(ENQUEUE_PORTS + 1);

  // ==========================================================================
  // Reset stage 2
  // ==========================================================================

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Lane buffer and bank assignment
  // ==========================================================================

  logic [BANKS*ROOM_WIDTH-1:0]                 enqueue_room;
  logic [BANKS*ENQUEUE_PORTS-1:0]              enqueue_valid;
  logic [BANKS*ENQUEUE_PORTS*LANE_WIDTH-1:0]   enqueue_lane;
  logic [BANKS*ENQUEUE_PORTS*ADDR_WIDTH-1:0]   enqueue_address;
  logic [BANKS*ENQUEUE_PORTS*BIT_WIDTH-1:0]    enqueue_bit;
  logic [BANKS*ENQUEUE_PORTS-1:0]              enqueue_last;
  logic                                        enqueue_parity;
  logic                                        descriptor_push;
  logic [BANKS-1:0]                            descriptor_used;
  logic                                        descriptor_parity;
  logic                                        descriptor_level_end;
  logic [LANES-1:1]                            descriptor_continue;

  fxu_lane_decode #(
    .ENQUEUE_PORTS (ENQUEUE_PORTS)
  ) u_lane_decode (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .lane_slice           (lane_slice),
    .lane_valid           (lane_valid),
    .lane_mask            (lane_mask),
    .lane_continue        (lane_continue),
    .lane_vertex          (lane_vertex),
    .lane_parity          (lane_parity),
    .lane_level_end       (lane_level_end),
    .lane_credit          (lane_credit),
    .enqueue_room         (enqueue_room),
    .enqueue_valid        (enqueue_valid),
    .enqueue_lane         (enqueue_lane),
    .enqueue_address      (enqueue_address),
    .enqueue_bit          (enqueue_bit),
    .enqueue_last         (enqueue_last),
    .enqueue_parity       (enqueue_parity),
    .descriptor_push      (descriptor_push),
    .descriptor_used      (descriptor_used),
    .descriptor_parity    (descriptor_parity),
    .descriptor_level_end (descriptor_level_end),
    .descriptor_continue  (descriptor_continue)
  );

  // ==========================================================================
  // Bank queues
  // ==========================================================================

  logic [BANKS-1:0]                       queue_waiting;
  logic [BANKS*ADDR_WIDTH-1:0]            queue_address;
  logic [BANKS*BIT_WIDTH-1:0]             queue_bit;
  logic [BANKS-1:0]                       queue_parity;
  logic [BANKS-1:0]                       read_issue;
  logic [BANKS-1:0]                       result_valid;
  logic [BANKS-1:0]                       result_hit;
  logic [BANKS*TAKE_PORTS-1:0]            head_ready;
  logic [BANKS*TAKE_PORTS-1:0]            head_hit;
  logic [BANKS*TAKE_PORTS-1:0]            head_last;
  logic [BANKS*TAKE_PORTS*LANE_WIDTH-1:0] head_lane;
  logic [BANKS*TAKE_PORTS*ADDR_WIDTH-1:0] head_address;
  logic [BANKS*TAKE_PORTS*BIT_WIDTH-1:0]  head_bit;
  logic [BANKS*TAKE_PORTS-1:0]            take;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int PORT = bank*ENQUEUE_PORTS;
    localparam int TAKE = bank*TAKE_PORTS;

    fxu_bank_queue #(
      .ENQUEUE_PORTS (ENQUEUE_PORTS),
      .TAKE_PORTS    (TAKE_PORTS)
    ) u_bank_queue (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .enqueue_room    (enqueue_room[bank*ROOM_WIDTH +: ROOM_WIDTH]),
      .enqueue_valid   (enqueue_valid[PORT +: ENQUEUE_PORTS]),
      .enqueue_lane    (enqueue_lane[PORT*LANE_WIDTH +: ENQUEUE_PORTS*LANE_WIDTH]),
      .enqueue_address (enqueue_address[PORT*ADDR_WIDTH +: ENQUEUE_PORTS*ADDR_WIDTH]),
      .enqueue_bit     (enqueue_bit[PORT*BIT_WIDTH +: ENQUEUE_PORTS*BIT_WIDTH]),
      .enqueue_last    (enqueue_last[PORT +: ENQUEUE_PORTS]),
      .enqueue_parity  (enqueue_parity),
      .waiting         (queue_waiting[bank]),
      .read_address    (queue_address[bank*ADDR_WIDTH +: ADDR_WIDTH]),
      .read_bit        (queue_bit[bank*BIT_WIDTH +: BIT_WIDTH]),
      .read_parity     (queue_parity[bank]),
      .read_issue      (read_issue[bank]),
      .result_valid    (result_valid[bank]),
      .result_hit      (result_hit[bank]),
      .head_ready      (head_ready[TAKE +: TAKE_PORTS]),
      .head_hit        (head_hit[TAKE +: TAKE_PORTS]),
      .head_last       (head_last[TAKE +: TAKE_PORTS]),
      .head_lane       (head_lane[TAKE*LANE_WIDTH +: TAKE_PORTS*LANE_WIDTH]),
      .head_address    (head_address[TAKE*ADDR_WIDTH +: TAKE_PORTS*ADDR_WIDTH]),
      .head_bit        (head_bit[TAKE*BIT_WIDTH +: TAKE_PORTS*BIT_WIDTH]),
      .take            (take[TAKE +: TAKE_PORTS])
    );
  end

  // ==========================================================================
  // Bank SRAMs and probe reads
  // ==========================================================================

  // The first enqueue port of each bank is the queue bypass.
  logic [BANKS-1:0]             bypass_valid;
  logic [BANKS*ADDR_WIDTH-1:0]  bypass_address;
  logic [BANKS*BIT_WIDTH-1:0]   bypass_bit;
  logic [BANKS*2-1:0]           bank_release;

  logic                         merge_select;
  logic                         merge_write;
  logic [BANK_WIDTH-1:0]        merge_bank;
  logic                         merge_parity;
  logic [ADDR_WIDTH-1:0]        merge_address;
  logic [WORD_WIDTH-1:0]        merge_data;
  logic [WORD_WIDTH-1:0]        merge_read_data;
  logic [1:0]                   clear_active;
  logic [2*ADDR_WIDTH-1:0]      clear_address;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bypass
    localparam int PORT = bank*ENQUEUE_PORTS;

    assign bypass_valid[bank]                            = enqueue_valid[PORT];
    assign bypass_address[bank*ADDR_WIDTH +: ADDR_WIDTH] = enqueue_address[PORT*ADDR_WIDTH +: ADDR_WIDTH];
    assign bypass_bit[bank*BIT_WIDTH +: BIT_WIDTH]       = enqueue_bit[PORT*BIT_WIDTH +: BIT_WIDTH];
  end

  fxu_bank_read u_bank_read (
    .clk             (clk),
    .reset           (reset),
    .queue_waiting   (queue_waiting),
    .queue_address   (queue_address),
    .queue_bit       (queue_bit),
    .queue_parity    (queue_parity),
    .bypass_valid    (bypass_valid),
    .bypass_address  (bypass_address),
    .bypass_bit      (bypass_bit),
    .bypass_parity   (enqueue_parity),
    .bank_release    (bank_release),
    .read_issue      (read_issue),
    .result_valid    (result_valid),
    .result_hit      (result_hit),
    .merge_select    (merge_select),
    .merge_write     (merge_write),
    .merge_bank      (merge_bank),
    .merge_parity    (merge_parity),
    .merge_address   (merge_address),
    .merge_data      (merge_data),
    .merge_read_data (merge_read_data),
    .clear_active    (clear_active),
    .clear_address   (clear_address)
  );

  // ==========================================================================
  // Return
  // ==========================================================================

  logic [1:0] level_returned;

  fxu_return #(
    .TAKE_PORTS (TAKE_PORTS)
  ) u_return (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .descriptor_push      (descriptor_push),
    .descriptor_used      (descriptor_used),
    .descriptor_parity    (descriptor_parity),
    .descriptor_level_end (descriptor_level_end),
    .descriptor_continue  (descriptor_continue),
    .head_ready           (head_ready),
    .head_hit             (head_hit),
    .head_last            (head_last),
    .head_lane            (head_lane),
    .head_address         (head_address),
    .head_bit             (head_bit),
    .take                 (take),
    .ret_valid            (ret_valid),
    .ret_last             (ret_last),
    .ret_lane_valid       (ret_lane_valid),
    .ret_lane             (ret_lane),
    .ret_position         (ret_position),
    .ret_credit           (ret_credit),
    .level_returned       (level_returned)
  );

  // ==========================================================================
  // Merge engine
  // ==========================================================================

  logic [2*SOURCES-1:0]    source_mask;
  logic [1:0]              mask_full;
  logic [1:0]              clear_start;
  logic                    written;
  logic [SOURCE_WIDTH-1:0] written_source;
  logic                    written_parity;
  logic                    duplicate;

  fxu_merge u_merge (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .flit_valid      (flit_valid),
    .flit_data       (flit_data),
    .flit_source     (flit_source),
    .flit_index      (flit_index),
    .flit_parity     (flit_parity),
    .flit_sparse     (flit_sparse),
    .flit_last       (flit_last),
    .flit_credit     (flit_credit),
    .source_mask     (source_mask),
    .mask_full       (mask_full),
    .clear_start     (clear_start),
    .written         (written),
    .written_source  (written_source),
    .written_parity  (written_parity),
    .duplicate       (duplicate),
    .merge_select    (merge_select),
    .merge_write     (merge_write),
    .merge_bank      (merge_bank),
    .merge_parity    (merge_parity),
    .merge_address   (merge_address),
    .merge_data      (merge_data),
    .merge_read_data (merge_read_data),
    .clear_active    (clear_active),
    .clear_address   (clear_address)
  );

  // ==========================================================================
  // Completion and release
  // ==========================================================================

  fxu_level u_level (
    .clk            (clk),
    .reset          (reset),
    .written        (written),
    .written_source (written_source),
    .written_parity (written_parity),
    .duplicate      (duplicate),
    .level_returned (level_returned),
    .source_mask    (source_mask),
    .mask_full      (mask_full),
    .clear_start    (clear_start),
    .bank_release   (bank_release),
    .lvl_complete   (lvl_complete),
    .lvl_duplicate  (lvl_duplicate)
  );

endmodule
