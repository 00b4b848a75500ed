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
  input  logic [SLICES-1:0]                            bundle_slices,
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

  logic                                         head_valid;
  logic                                         head_recent;
  logic [LANES-1:0]                             head_lane_valid;
  logic [LANES*SLOT_WIDTH-1:0]                  head_slot;
  logic [LANES-1:0]                             head_first;
  logic [LANES-1:0]                             head_last;
  logic [SLICES-1:0]                            head_slices;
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
  logic                                         beat_taken;
  logic [CREDIT_WIDTH-1:0]                      pair_credit;
  logic                                         queue_credit;
  logic                                         spine_credit;
  logic [RESULT_LANES-1:0]                      beat_valid;
  logic [RESULT_LANES*SLOT_WIDTH-1:0]           beat_slot;
  logic [RESULT_LANES-1:0]                      beat_found;
  logic [RESULT_LANES*VERTEX_WIDTH-1:0]         beat_parent;
  logic [LANES-1:0]                             held_decide;
  logic [LANES*SLOT_WIDTH-1:0]                  held_slot;
  logic [RESULT_LANES-1:0]                      carry_valid;
  logic [RESULT_LANES*SLOT_WIDTH-1:0]           carry_slot;
  logic [RESULT_LANES*VERTEX_WIDTH-1:0]         read_child;
  logic                                         pair_clk;
  logic [RESULT_LANES-1:0]                      pair_valid;
  logic [RESULT_LANES*VERTEX_WIDTH-1:0]         pair_child;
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
    .push_slices     (bundle_slices),
    .window_ready    (window_ready),
    .pop             (commit),
    .head_valid      (head_valid),
    .head_recent     (head_recent),
    .head_lane_valid (head_lane_valid),
    .head_slot       (head_slot),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_slices     (head_slices)
  );

  fxu_slot_table #(
    .WRITE_PORTS (CHILD_PORTS),
    .READ_PORTS  (RESULT_LANES)
  ) u_slot_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_valid  (child_write_valid),
    .write_loaded (child_write_loaded),
    .write_slot   (child_write_slot),
    .write_child  (child_write_vertex),
    .read_slot    (beat_slot),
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
    .head_used       (head_slices),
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
  // A bundle whose children may still be on their way into the slot table
  // waits, so that its results read them: the child writes still pending
  // belong to the three newest bundles in the window, or to ones not yet in
  // it.
  assign commit = head_valid & all_last & ~hold & ~(child_pending & head_recent);

  // Every beat takes one pair-queue credit
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_credit <= CREDIT_WIDTH'(PAIR_QUEUE_DEPTH);
    end else begin
      pair_credit <= pair_credit - CREDIT_WIDTH'(beat_taken) + CREDIT_WIDTH'(spine_credit);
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
    .hold             (hold),
    .held_decide      (held_decide),
    .held_slot        (held_slot),
    .carry_valid      (carry_valid),
    .carry_slot       (carry_slot),
    .beat_credit      (pair_credit != '0),
    .beat_taken       (beat_taken),
    .lane_parent      (lane_parent),
    .beat_valid       (beat_valid),
    .beat_slot        (beat_slot),
    .beat_found       (beat_found),
    .beat_parent      (beat_parent)
  );

  // ==========================================================================
  // Mid-spine pair register
  // ==========================================================================
  // The children of a beat are read here in the cycle after it is packed. A
  // slot closed by a beat can be reused by a bundle accepted in the cycle
  // after its kill, whose child write passes the write register and lands
  // no sooner than the end of that read cycle. Writes into the slots of
  // results still in the packer wait.
  always_comb begin
    for (int p = 0; p < CHILD_PORTS; p++) begin
      logic [SLOT_WIDTH-1:0] write_slot;
      logic                  held_match;

      write_slot = child_write_slot[p*SLOT_WIDTH +: SLOT_WIDTH];
      held_match = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        held_match = held_match | (held_decide[i] & (held_slot[i*SLOT_WIDTH +: SLOT_WIDTH] == write_slot));
      end
      for (int k = 0; k < RESULT_LANES; k++) begin
        held_match = held_match | (carry_valid[k] & (carry_slot[k*SLOT_WIDTH +: SLOT_WIDTH] == write_slot));
      end
      child_write_block[p] = held_match;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid   <= '0;
      spine_credit <= 1'b0;
    end else begin
      pair_valid   <= beat_valid;
      spine_credit <= queue_credit;
    end
  end

  fxu_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (beat_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_child  <= read_child;
    pair_vertex <= beat_parent;
    pair_found  <= beat_found;
  end

  // ==========================================================================
  // Pair queue
  // ==========================================================================
  fxu_pair_queue u_pair_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .push_valid    (pair_valid),
    .push_child    (pair_child),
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
