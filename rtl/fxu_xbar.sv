// ----------------------------------------------------------------------------
// fxu_xbar.sv
// Probe input skid, lane broadcast and slice credits
// ----------------------------------------------------------------------------

module fxu_xbar
  import fxu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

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

  // Level boundary to the mode controller
  output logic                                probe_parity,
  output logic                                level_end_accepted,

  // Lane broadcast to the slices
  output logic                                lane_valid,
  output logic [LANES-1:0]                    lane_mask,
  output logic [LANES-1:1]                    lane_continue,
  output logic [LANES*VERTEX_WIDTH-1:0]       lane_vertex,
  output logic                                lane_parity,
  output logic                                lane_level_end,
  input  logic [SLICES-1:0]                   lane_credit,

  // Bundle to the probe search
  input  logic                                window_ready,
  output logic [LANES*SLOT_WIDTH-1:0]         bundle_slot,
  output logic [LANES-1:0]                    bundle_first,
  output logic [LANES-1:0]                    bundle_last,
  output logic [LANES-1:0]                    bundle_mask,
  output logic [SLICES-1:0]                   bundle_slices,

  // Slot table child writes
  input  logic [CHILD_PORTS-1:0]              child_write_block,
  output logic [CHILD_PORTS-1:0]              child_write_valid,
  output logic [CHILD_PORTS-1:0]              child_write_loaded,
  output logic [CHILD_PORTS*SLOT_WIDTH-1:0]   child_write_slot,
  output logic [CHILD_PORTS*VERTEX_WIDTH-1:0] child_write_vertex,
  output logic                                child_pending
);

  localparam int BROADCAST_WIDTH = 2 + LANES + (LANES - 1) + LANES * VERTEX_WIDTH;
  localparam int LOCAL_WIDTH     = LANES * (3 + SLOT_WIDTH + VERTEX_WIDTH + SLICE_WIDTH) + 1;
  localparam int BUNDLE_WIDTH    = LOCAL_WIDTH + BROADCAST_WIDTH;
  localparam int CREDIT_WIDTH    = $clog2(LANE_BUFFER_DEPTH + 1);
  localparam int CANDIDATES      = 2 * LANES;
  localparam int RANK_WIDTH      = $clog2(CHILD_PORTS + 1);
  localparam int CHILD_WIDTH     = SLOT_WIDTH + VERTEX_WIDTH;
  localparam int SLICE_LSB       = 6;

  // Rank of each candidate among the candidates below it, saturated at the
  // write ports, as a prefix count in five levels
  function automatic logic [CANDIDATES-1:0][RANK_WIDTH-1:0] candidate_rank(input logic [CANDIDATES-1:0] bits);
    logic [CANDIDATES-1:0][RANK_WIDTH-1:0] count;
    logic [CANDIDATES-1:0][RANK_WIDTH-1:0] rank;
    logic [RANK_WIDTH:0]                   sum;

    for (int i = 0; i < CANDIDATES; i++) begin
      count[i] = RANK_WIDTH'(bits[i]);
    end
    for (int step = 1; step < CANDIDATES; step = step * 2) begin
      for (int i = CANDIDATES - 1; i >= step; i--) begin
        sum      = (RANK_WIDTH+1)'(count[i]) + (RANK_WIDTH+1)'(count[i-step]);
        count[i] = (sum > (RANK_WIDTH+1)'(CHILD_PORTS)) ? RANK_WIDTH'(CHILD_PORTS) : RANK_WIDTH'(sum);
      end
    end
    rank[0] = '0;
    for (int i = 1; i < CANDIDATES; i++) begin
      rank[i] = count[i-1];
    end
    return rank;
  endfunction

  logic                          accept;
  logic [LANES-1:1]              probe_continue;
  logic [BUNDLE_WIDTH-1:0]       skid_in;
  logic [LANES*SLICE_WIDTH-1:0] probe_slice;
  logic [LOCAL_WIDTH-1:0]        skid_out;
  logic [BROADCAST_WIDTH-1:0]    lane_copy;
  logic [LANES-1:0]              head_mask;
  logic                          head_level_end;
  logic [LANES*SLICE_WIDTH-1:0]  head_slice;
  logic                          head_valid;
  logic                          head_release;
  logic [LANES*VERTEX_WIDTH-1:0] head_child;
  logic                          broadcast_done;
  logic                          broadcast_done_next;
  logic                          send_ready;
  logic [CREDIT_WIDTH-1:0]       credit_count [SLICES];
  logic [CREDIT_WIDTH-1:0]       credit_next  [SLICES];
  logic [SLICES-1:0]             credit_left;
  logic [LANES-1:0]              written;
  logic [LANES-1:0]              pending;
  logic [LANES-1:0]              rest_pending;
  logic [LANES*SLOT_WIDTH-1:0]   rest_slot;
  logic [LANES*VERTEX_WIDTH-1:0] rest_child;
  logic                          rest_clk;
  logic [CANDIDATES-1:0]         candidate;
  logic [CANDIDATES*CHILD_WIDTH-1:0] candidate_data;
  logic [CANDIDATES-1:0][RANK_WIDTH-1:0] rank;
  logic [CANDIDATES-1:0]         chosen;
  logic [LANES-1:0]              rest_left;
  logic [LANES-1:0]              head_left;
  logic [CHILD_PORTS-1:0]        pick_valid;
  logic [CHILD_PORTS*SLOT_WIDTH-1:0]   pick_slot;
  logic [CHILD_PORTS*VERTEX_WIDTH-1:0] pick_vertex;
  logic [CHILD_PORTS-1:0]        write_valid;
  logic                          write_take;
  logic                          write_clk;

  // ==========================================================================
  // Input skid (E0)
  // ==========================================================================
  assign accept             = probe_valid & probe_ready;
  assign level_end_accepted = accept & probe_level_end;

  // A lane continues the run of the lane before it when both are valid and
  // share a slot. A slice returns only the first hit of each run.
  for (genvar lane = 1; lane < LANES; lane++) begin : g_continue
    assign probe_continue[lane] = probe_lane_valid[lane] & probe_lane_valid[lane-1]
                                & (probe_slot[lane*SLOT_WIDTH +: SLOT_WIDTH] == probe_slot[(lane-1)*SLOT_WIDTH +: SLOT_WIDTH]);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slice
    assign probe_slice[lane*SLICE_WIDTH +: SLICE_WIDTH] = probe_vertex[lane*VERTEX_WIDTH + SLICE_LSB +: SLICE_WIDTH];
  end

  // The lane fields sit in the low bits, which go to the slices alone. The
  // hub's own logic reads the mask, the level end and each lane's slice
  // from a second copy in the high bits.
  assign skid_in = {probe_first, probe_last, probe_slot, probe_child, probe_lane_valid, probe_level_end, probe_slice,
                    probe_level_end, probe_parity, probe_lane_valid, probe_continue, probe_vertex};

  fxu_probe_skid #(
    .WIDTH      (BUNDLE_WIDTH),
    .COPY_WIDTH (BROADCAST_WIDTH)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (probe_valid),
    .in_ready  (probe_ready),
    .in_data   (skid_in),
    .out_valid (head_valid),
    .out_ready (head_release),
    .out_data  (skid_out),
    .out_copy  (lane_copy)
  );

  assign {bundle_first, bundle_last, bundle_slot, head_child, head_mask, head_level_end, head_slice} = skid_out;
  assign {lane_level_end, lane_parity, lane_mask, lane_continue, lane_vertex} = lane_copy;
  assign bundle_mask = head_mask;

  // Probe parity
  always_ff @(posedge clk) begin
    if (reset) begin
      probe_parity <= 1'b0;
    end else if (level_end_accepted) begin
      probe_parity <= ~probe_parity;
    end
  end

  // Slices that return the bundle: those with a lane of it, and all of them
  // for a level end
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      bundle_slices[s] = head_level_end;
      for (int lane = 0; lane < LANES; lane++) begin
        bundle_slices[s] = bundle_slices[s]
                         | (head_mask[lane] & (head_slice[lane*SLICE_WIDTH +: SLICE_WIDTH] == SLICE_WIDTH'(s)));
      end
    end
  end

  // ==========================================================================
  // Broadcast
  // ==========================================================================
  // lane_valid comes from registers only. A credit pulse is counted first and
  // used from the next cycle, so that no path crosses the spine twice in one
  // cycle; three lane-buffer entries cover the loop.
  assign lane_valid = head_valid & send_ready & window_ready;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_next[s] = credit_count[s] - CREDIT_WIDTH'(lane_valid) + CREDIT_WIDTH'(lane_credit[s]);
      credit_left[s] = credit_next[s] != '0;
    end
  end

  assign broadcast_done_next = ~head_release & (broadcast_done | lane_valid);

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (reset) begin
        credit_count[s] <= CREDIT_WIDTH'(LANE_BUFFER_DEPTH);
      end else begin
        credit_count[s] <= credit_next[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_done <= 1'b0;
      send_ready     <= 1'b0;
    end else begin
      broadcast_done <= broadcast_done_next;
      send_ready     <= (&credit_left) & ~broadcast_done_next;
    end
  end

  // ==========================================================================
  // Child writes
  // ==========================================================================
  // The candidates are the first lanes still to be written of the rest
  // register, which holds those of the bundle released before, and then of
  // the bundle at E0. The CHILD_PORTS lowest are picked in each cycle into
  // the write register, which writes them into the slot table in the next
  // cycle, so that eight children a cycle are written across bundles. The
  // bundle at E0 is released once it is broadcast and the rest register is
  // emptied, and its first lanes not yet picked move into the rest
  // register. A port whose write the parent search blocks keeps its entry,
  // and the register then takes no new picks and no bundle is released.
  // The lanes in the write register, in the rest register and at E0 thus
  // belong to at most three bundles, which are the newest in the window or
  // not yet in it.
  assign pending   = {LANES{head_valid}} & bundle_first & head_mask & ~written;
  assign candidate = {pending, rest_pending};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_candidate
    assign candidate_data[lane*CHILD_WIDTH +: CHILD_WIDTH] =
      {rest_slot[lane*SLOT_WIDTH +: SLOT_WIDTH], rest_child[lane*VERTEX_WIDTH +: VERTEX_WIDTH]};
    assign candidate_data[(LANES+lane)*CHILD_WIDTH +: CHILD_WIDTH] =
      {bundle_slot[lane*SLOT_WIDTH +: SLOT_WIDTH], head_child[lane*VERTEX_WIDTH +: VERTEX_WIDTH]};
  end

  assign rank      = candidate_rank(candidate);
  assign rest_left = rest_pending & ~chosen[LANES-1:0];
  assign head_left = pending & ~chosen[CANDIDATES-1:LANES];

  always_comb begin
    chosen      = '0;
    pick_slot   = '0;
    pick_vertex = '0;
    for (int p = 0; p < CHILD_PORTS; p++) begin
      logic [CHILD_WIDTH-1:0] data;

      pick_valid[p] = 1'b0;
      data          = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (candidate[i] && rank[i] == RANK_WIDTH'(p)) begin
          pick_valid[p] = 1'b1;
          chosen[i]     = 1'b1;
          data          = data | candidate_data[i*CHILD_WIDTH +: CHILD_WIDTH];
        end
      end
      {pick_slot[p*SLOT_WIDTH +: SLOT_WIDTH], pick_vertex[p*VERTEX_WIDTH +: VERTEX_WIDTH]} = data;
    end
  end

  // The register takes new picks once no entry of it is blocked
  assign write_take         = ~|(write_valid & child_write_block);
  assign child_write_valid  = write_valid & ~child_write_block;
  assign child_write_loaded = write_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end else if (write_take) begin
      write_valid <= pick_valid;
    end else begin
      write_valid <= write_valid & child_write_block;
    end
  end

  fxu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_take & pick_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    child_write_slot   <= pick_slot;
    child_write_vertex <= pick_vertex;
  end

  // Release and rest register
  assign head_release = head_valid & (lane_valid | broadcast_done) & write_take & ~|rest_left;

  always_ff @(posedge clk) begin
    if (reset | head_release) begin
      written <= '0;
    end else if (write_take) begin
      written <= written | chosen[CANDIDATES-1:LANES];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rest_pending <= '0;
    end else if (head_release) begin
      rest_pending <= head_left;
    end else if (write_take) begin
      rest_pending <= rest_left;
    end
  end

  fxu_clock_gate u_rest_gate (
    .clk       (clk),
    .enable    (head_release & (|head_left)),
    .scan_en   (scan_en),
    .gated_clk (rest_clk)
  );

  always_ff @(posedge rest_clk) begin
    rest_slot  <= bundle_slot;
    rest_child <= head_child;
  end

  // A broadcast bundle with children still to be picked, or children in the
  // write register
  assign child_pending = broadcast_done | (|rest_pending) | (|write_valid);

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset && head_valid) begin
      assert ({head_mask, head_level_end} == {lane_mask, lane_level_end})
        else $error("the hub's copy of the lane mask or level end differs from the broadcast");
      for (int lane = 0; lane < LANES; lane++) begin
        if (head_mask[lane]) begin
          assert (head_slice[lane*SLICE_WIDTH +: SLICE_WIDTH] == lane_vertex[lane*VERTEX_WIDTH + SLICE_LSB +: SLICE_WIDTH])
            else $error("the hub's copy of a lane's slice differs from the broadcast");
        end
      end
    end
  end

endmodule
