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

  // Slot table child writes
  input  logic [CHILD_PORTS-1:0]              child_write_block,
  output logic [CHILD_PORTS-1:0]              child_write_valid,
  output logic [CHILD_PORTS-1:0]              child_write_loaded,
  output logic [CHILD_PORTS*SLOT_WIDTH-1:0]   child_write_slot,
  output logic [CHILD_PORTS*VERTEX_WIDTH-1:0] child_write_vertex,
  output logic                                child_pending
);

  localparam int BUNDLE_WIDTH = 1 + 4 * LANES + LANES * (2 * VERTEX_WIDTH + SLOT_WIDTH);
  localparam int CREDIT_WIDTH  = $clog2(LANE_BUFFER_DEPTH + 1);
  localparam int PENDING_WIDTH = $clog2(CHILD_PORTS + 2);

  function automatic logic [LANES-1:0] lowest_one(input logic [LANES-1:0] bits);
    logic [LANES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < LANES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // Count of the ones in bits, saturated one above the write ports
  function automatic logic [PENDING_WIDTH-1:0] count_pending(input logic [LANES-1:0] bits);
    logic [LANES-1:0][PENDING_WIDTH-1:0] count;
    for (int i = 0; i < LANES; i++) begin
      count[i] = PENDING_WIDTH'(bits[i]);
    end
    for (int step = 1; step < LANES; step = step * 2) begin
      for (int i = 0; i + step < LANES; i = i + 2 * step) begin
        count[i] = ((PENDING_WIDTH+1)'(count[i]) + (PENDING_WIDTH+1)'(count[i+step]) > (PENDING_WIDTH+1)'(CHILD_PORTS + 1))
                 ? PENDING_WIDTH'(CHILD_PORTS + 1) : count[i] + count[i+step];
      end
    end
    return count[0];
  endfunction

  logic                          accept;
  logic [LANES-1:1]              probe_continue;
  logic [BUNDLE_WIDTH-1:0]       skid_in;
  logic [BUNDLE_WIDTH-1:0]       skid_out;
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
  logic [PENDING_WIDTH-1:0]      pending_count;
  logic [LANES-1:0]              pick [CHILD_PORTS];
  logic [LANES-1:0]              picked;
  logic [LANES-1:0]              landed;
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

  assign skid_in = {probe_level_end, probe_parity, probe_lane_valid, probe_continue, probe_first, probe_last,
                    probe_slot, probe_vertex, probe_child};

  fxu_probe_skid #(
    .WIDTH (BUNDLE_WIDTH)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (probe_valid),
    .in_ready  (probe_ready),
    .in_data   (skid_in),
    .out_valid (head_valid),
    .out_ready (head_release),
    .out_data  (skid_out)
  );

  assign {lane_level_end, lane_parity, lane_mask, lane_continue, bundle_first, bundle_last,
          bundle_slot, lane_vertex, head_child} = skid_out;

  // Probe parity
  always_ff @(posedge clk) begin
    if (reset) begin
      probe_parity <= 1'b0;
    end else if (level_end_accepted) begin
      probe_parity <= ~probe_parity;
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
  // The CHILD_PORTS lowest unwritten first lanes of the bundle at E0 are
  // picked in each cycle, from the cycle the bundle reaches E0, into the
  // write register, which writes them into the slot table in the next
  // cycle. A port whose write the parent search blocks keeps its entry, and
  // the register then takes no new picks and the skid releases no bundle,
  // so that the register only ever holds lanes of one bundle, and that
  // bundle is one of the two newest in the window or not yet in it. A
  // bundle with more children keeps the skid output after its broadcast
  // until the last of them is picked.
  assign pending       = {LANES{head_valid}} & bundle_first & lane_mask & ~written;
  assign pending_count = count_pending(pending);

  always_comb begin
    picked = '0;
    for (int p = 0; p < CHILD_PORTS; p++) begin
      pick[p] = lowest_one(pending & ~picked);
      picked  = picked | pick[p];
    end
  end

  always_comb begin
    pick_slot   = '0;
    pick_vertex = '0;
    for (int p = 0; p < CHILD_PORTS; p++) begin
      pick_valid[p] = |pick[p];
      for (int i = 0; i < LANES; i++) begin
        pick_slot[p*SLOT_WIDTH +: SLOT_WIDTH] = pick_slot[p*SLOT_WIDTH +: SLOT_WIDTH]
                                              | ({SLOT_WIDTH{pick[p][i]}} & bundle_slot[i*SLOT_WIDTH +: SLOT_WIDTH]);
        pick_vertex[p*VERTEX_WIDTH +: VERTEX_WIDTH] = pick_vertex[p*VERTEX_WIDTH +: VERTEX_WIDTH]
                                                    | ({VERTEX_WIDTH{pick[p][i]}} & head_child[i*VERTEX_WIDTH +: VERTEX_WIDTH]);
      end
    end
  end

  // The register takes new picks once no entry of it is blocked
  assign write_take        = ~|(write_valid & child_write_block);
  assign child_write_valid  = write_valid & ~child_write_block;
  assign child_write_loaded = write_valid;
  assign landed            = picked & {LANES{write_take}};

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

  assign head_release = head_valid & (lane_valid | broadcast_done)
                      & (pending_count <= PENDING_WIDTH'(CHILD_PORTS)) & write_take;

  always_ff @(posedge clk) begin
    if (reset | head_release) begin
      written <= '0;
    end else begin
      written <= written | landed;
    end
  end

  // A broadcast bundle with children still to be picked, or children in the
  // write register
  assign child_pending = broadcast_done | (|write_valid);

endmodule
