// ----------------------------------------------------------------------------
// fxu_psearch.sv
// Probe search: bundle window, return merge, results
// ----------------------------------------------------------------------------

module fxu_psearch
  import fxu_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,

  // Bundle from the broadcast
  input  logic                                         bundle_push,
  input  logic [LANES-1:0]                             bundle_lane_valid,
  input  logic [LANES*SLOT_WIDTH-1:0]                  bundle_slot,
  input  logic [LANES-1:0]                             bundle_first,
  input  logic [LANES-1:0]                             bundle_last,
  output logic                                         window_ready,

  // Slot table child writes
  input  logic [CHILD_PORTS-1:0]                       child_write_valid,
  input  logic [CHILD_PORTS-1:0]                       child_write_loaded,
  input  logic [CHILD_PORTS*SLOT_WIDTH-1:0]            child_write_slot,
  input  logic [CHILD_PORTS*VERTEX_WIDTH-1:0]          child_write_vertex,
  input  logic                                         child_pending,
  output logic [CHILD_PORTS-1:0]                       child_write_block,

  // Probe returns from the slices
  input  logic [SLICES-1:0]                            ret_valid,
  input  logic [SLICES-1:0]                            ret_last,
  input  logic [SLICES*RETURN_HITS-1:0]                ret_lane_valid,
  input  logic [SLICES*RETURN_HITS*LANE_WIDTH-1:0]     ret_lane,
  input  logic [SLICES*RETURN_HITS*POSITION_WIDTH-1:0] ret_position,
  output logic [SLICES-1:0]                            ret_credit,

  // Kill
  output logic [SLOTS-1:0]                             kill_slots,
  output logic [SLOTS-1:0]                             kill_closed,

  // Parent results
  output logic [RESULT_LANES-1:0]                      parent_valid,
  input  logic                                         parent_ready,
  output logic [RESULT_LANES*VERTEX_WIDTH-1:0]         parent_child,
  output logic [RESULT_LANES*VERTEX_WIDTH-1:0]         parent_vertex,
  output logic [RESULT_LANES-1:0]                      parent_found
);

  localparam int CREDIT_WIDTH = $clog2(PAIR_QUEUE_DEPTH + 1);
  localparam int READ_PORTS   = RESULT_LANES / 2;
  localparam int HALF_CHILD   = READ_PORTS * VERTEX_WIDTH;

  logic                                         head_valid;
  logic                                         head_recent;
  logic [LANES-1:0]                             head_lane_valid;
  logic [LANES*SLOT_WIDTH-1:0]                  head_slot;
  logic [LANES-1:0]                             head_first;
  logic [LANES-1:0]                             head_last;
  logic [SLICES-1:0]                            return_valid;
  logic [SLICES-1:0]                            return_last;
  logic [SLICES*RETURN_HITS-1:0]                  return_lane_valid;
  logic [SLICES*RETURN_HITS*LANE_WIDTH-1:0]       return_lane;
  logic [SLICES*RETURN_HITS*POSITION_WIDTH-1:0]   return_position;
  logic [SLICES-1:0]                            return_pop;
  logic                                         all_last;
  logic [LANES-1:0]                             hit;
  logic [LANES*VERTEX_WIDTH-1:0]                lane_parent;
  logic                                         commit;
  logic [LANES-1:0]                             candidate;
  logic [LANES-1:0]                             decide;
  logic [LANES-1:0]                             found;
  logic                                         hold;
  logic                                         credit_return;
  logic                                         credit_taken;
  logic [CREDIT_WIDTH-1:0]                      pair_credit;
  logic [CREDIT_WIDTH-1:0]                      pair_credit_next;
  logic                                         pair_credit_ready;
  logic                                         queue_credit;
  logic                                         spine_credit;
  logic [RESULT_LANES-1:0]                      beat_valid;
  logic [RESULT_LANES*SLOT_WIDTH-1:0]           beat_slot;
  logic [RESULT_LANES-1:0]                      beat_found;
  logic [RESULT_LANES*VERTEX_WIDTH-1:0]         beat_parent;
  logic                                         pack_write_hold;
  logic [LANES-1:0]                             held_decide;
  logic [LANES*SLOT_WIDTH-1:0]                  held_slot;
  logic                                         wide_beat;
  logic                                         second_half;
  logic                                         pair_busy;
  logic [READ_PORTS*SLOT_WIDTH-1:0]             read_slot;
  logic [HALF_CHILD-1:0]                        read_child;
  logic                                         low_clk;
  logic                                         high_clk;
  logic [RESULT_LANES-1:0]                      pair_valid;
  logic [HALF_CHILD-1:0]                        pair_child_low;
  logic [HALF_CHILD-1:0]                        pair_child_high;
  logic [RESULT_LANES*VERTEX_WIDTH-1:0]         pair_vertex;
  logic [RESULT_LANES-1:0]                      pair_found;

  // ==========================================================================
  // Bundle window
  // ==========================================================================
  fxu_bundle_fifo u_bundle_fifo (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (bundle_push),
    .push_lane_valid (bundle_lane_valid),
    .push_slot       (bundle_slot),
    .push_first      (bundle_first),
    .push_last       (bundle_last),
    .window_ready    (window_ready),
    .pop             (commit),
    .head_valid      (head_valid),
    .head_recent     (head_recent),
    .head_lane_valid (head_lane_valid),
    .head_slot       (head_slot),
    .head_first      (head_first),
    .head_last       (head_last)
  );

  fxu_slot_table #(
    .WRITE_PORTS (CHILD_PORTS),
    .READ_PORTS  (READ_PORTS)
  ) u_slot_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_valid  (child_write_valid),
    .write_loaded (child_write_loaded),
    .write_slot   (child_write_slot),
    .write_child  (child_write_vertex),
    .read_slot    (read_slot),
    .read_child   (read_child)
  );

  // ==========================================================================
  // Return beats (E5)
  // ==========================================================================
  for (genvar s = 0; s < SLICES; s++) begin : g_return
    fxu_return_fifo u_return_fifo (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .ret_valid       (ret_valid[s]),
      .ret_last        (ret_last[s]),
      .ret_lane_valid  (ret_lane_valid[s*RETURN_HITS +: RETURN_HITS]),
      .ret_lane        (ret_lane[s*RETURN_HITS*LANE_WIDTH +: RETURN_HITS*LANE_WIDTH]),
      .ret_position    (ret_position[s*RETURN_HITS*POSITION_WIDTH +: RETURN_HITS*POSITION_WIDTH]),
      .pop             (return_pop[s]),
      .head_valid      (return_valid[s]),
      .head_last       (return_last[s]),
      .head_lane_valid (return_lane_valid[s*RETURN_HITS +: RETURN_HITS]),
      .head_lane       (return_lane[s*RETURN_HITS*LANE_WIDTH +: RETURN_HITS*LANE_WIDTH]),
      .head_position   (return_position[s*RETURN_HITS*POSITION_WIDTH +: RETURN_HITS*POSITION_WIDTH])
    );
  end

  fxu_hit_merge u_hit_merge (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .head_valid      (return_valid),
    .head_last       (return_last),
    .head_lane_valid (return_lane_valid),
    .head_lane       (return_lane),
    .head_position   (return_position),
    .head_pop        (return_pop),
    .commit          (commit),
    .hold            (hold),
    .all_last        (all_last),
    .hit             (hit),
    .lane_parent     (lane_parent)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_credit <= '0;
    end else begin
      ret_credit <= return_pop;
    end
  end

  // ==========================================================================
  // Retirement
  // ==========================================================================
  // Every commit takes one pair-queue credit for its first beat. A bundle
  // whose children may still be on their way into the slot table waits, so
  // that its results read them: the child writes still pending belong to one
  // of the two newest bundles in the window, or to one not yet in it.
  assign commit = head_valid & all_last & pair_credit_ready & ~hold
                & ~(child_pending & head_recent);

  assign pair_credit_next = pair_credit - CREDIT_WIDTH'(commit) - CREDIT_WIDTH'(credit_taken)
                          + CREDIT_WIDTH'(credit_return) + CREDIT_WIDTH'(spine_credit);

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_credit       <= CREDIT_WIDTH'(PAIR_QUEUE_DEPTH);
      pair_credit_ready <= 1'b0;
    end else begin
      pair_credit       <= pair_credit_next;
      pair_credit_ready <= pair_credit_next != '0;
    end
  end

  // ==========================================================================
  // First-hit select and kill (E6)
  // ==========================================================================
  fxu_first_hit u_first_hit (
    .clk         (clk),
    .reset       (reset),
    .lane_valid  (head_lane_valid),
    .lane_slot   (head_slot),
    .lane_first  (head_first),
    .lane_last   (head_last),
    .hit         (hit),
    .commit      (commit),
    .candidate   (candidate),
    .decide      (decide),
    .found       (found),
    .kill_slots  (kill_slots),
    .kill_closed (kill_closed)
  );

  // ==========================================================================
  // Result packing
  // ==========================================================================
  fxu_result_pack u_result_pack (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .commit           (commit),
    .commit_candidate (candidate),
    .commit_decide    (decide),
    .commit_found     (found),
    .commit_slot      (head_slot),
    .stall            (pair_busy),
    .hold             (hold),
    .child_write_hold (pack_write_hold),
    .held_decide      (held_decide),
    .held_slot        (held_slot),
    .beat_credit      (pair_credit != '0),
    .credit_return    (credit_return),
    .credit_taken     (credit_taken),
    .lane_parent      (lane_parent),
    .beat_valid       (beat_valid),
    .beat_slot        (beat_slot),
    .beat_found       (beat_found),
    .beat_parent      (beat_parent)
  );

  // ==========================================================================
  // Mid-spine pair register
  // ==========================================================================
  // The children are read here, four a cycle, so a beat with more than four
  // results takes a second cycle and the packer waits. A slot closed by this
  // beat can be reused by a bundle accepted in the cycle after its kill, whose
  // child write passes the write register and lands no sooner than the end of
  // the first read cycle. Writes into the slots of a second read or of a held
  // bundle wait.
  assign wide_beat = beat_valid[READ_PORTS];
  assign pair_busy = wide_beat & ~second_half;
  assign read_slot = second_half ? beat_slot[READ_PORTS*SLOT_WIDTH +: READ_PORTS*SLOT_WIDTH]
                                 : beat_slot[0 +: READ_PORTS*SLOT_WIDTH];

  // Only a child write into a slot whose result is still to be read waits:
  // the second half of a wide beat, or a bundle that the packer holds.
  always_comb begin
    for (int p = 0; p < CHILD_PORTS; p++) begin
      logic [SLOT_WIDTH-1:0] write_slot;
      logic                  high_match;
      logic                  held_match;

      write_slot = child_write_slot[p*SLOT_WIDTH +: SLOT_WIDTH];
      high_match = 1'b0;
      for (int k = READ_PORTS; k < RESULT_LANES; k++) begin
        high_match = high_match | (beat_valid[k] & (beat_slot[k*SLOT_WIDTH +: SLOT_WIDTH] == write_slot));
      end
      held_match = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        held_match = held_match | (held_decide[i] & (held_slot[i*SLOT_WIDTH +: SLOT_WIDTH] == write_slot));
      end
      child_write_block[p] = (pack_write_hold & held_match) | (pair_busy & high_match);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_half  <= 1'b0;
      pair_valid   <= '0;
      spine_credit <= 1'b0;
    end else begin
      second_half  <= pair_busy;
      pair_valid   <= pair_busy ? '0 : beat_valid;
      spine_credit <= queue_credit;
    end
  end

  fxu_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (beat_valid[0] & ~second_half),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  fxu_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (second_half),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    pair_child_low <= read_child;
    pair_vertex    <= beat_parent;
    pair_found     <= beat_found;
  end

  always_ff @(posedge high_clk) begin
    pair_child_high <= read_child;
  end

  // ==========================================================================
  // Pair queue
  // ==========================================================================
  fxu_pair_queue u_pair_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .push_valid    (pair_valid),
    .push_child    ({pair_child_high, pair_child_low}),
    .push_vertex   (pair_vertex),
    .push_found    (pair_found),
    .parent_valid  (parent_valid),
    .parent_ready  (parent_ready),
    .parent_child  (parent_child),
    .parent_vertex (parent_vertex),
    .parent_found  (parent_found),
    .credit        (queue_credit)
  );

endmodule
