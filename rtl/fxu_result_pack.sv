// ----------------------------------------------------------------------------
// fxu_result_pack.sv
// Packs the results of retired bundles into beats
// ----------------------------------------------------------------------------

module fxu_result_pack
  import fxu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Commit from the first-hit select
  input  logic                                 commit,
  input  logic [LANES-1:0]                     commit_candidate,
  input  logic [LANES-1:0]                     commit_decide,
  input  logic [LANES-1:0]                     commit_found,
  input  logic [LANES*SLOT_WIDTH-1:0]          commit_slot,
  output logic                                 hold,

  // Results still to be read
  output logic [LANES-1:0]                     held_decide,
  output logic [LANES*SLOT_WIDTH-1:0]          held_slot,
  output logic [RESULT_LANES-1:0]              carry_valid,
  output logic [RESULT_LANES*SLOT_WIDTH-1:0]   carry_slot,

  // Pair-queue credits
  input  logic                                 beat_credit,
  output logic                                 beat_taken,

  // Parent of every hit lane
  input  logic [LANES*VERTEX_WIDTH-1:0]        lane_parent,

  // Packed beat
  output logic [RESULT_LANES-1:0]              beat_valid,
  output logic [RESULT_LANES*SLOT_WIDTH-1:0]   beat_slot,
  output logic [RESULT_LANES-1:0]              beat_found,
  output logic [RESULT_LANES*VERTEX_WIDTH-1:0] beat_parent
);

  localparam int COUNT_WIDTH  = $clog2(LANES + 1);
  localparam int CARRY_WIDTH  = $clog2(RESULT_LANES + 1);
  localparam int PLACE_WIDTH  = $clog2(LANES + RESULT_LANES);
  localparam int HALF         = LANES / 2;
  localparam int RESULT_WIDTH = SLOT_WIDTH + 1 + VERTEX_WIDTH;

  logic                                      pending;
  logic [LANES-1:0]                          decide;
  logic [LANES-1:0]                          found;
  logic [LANES*SLOT_WIDTH-1:0]               slot;
  logic [COUNT_WIDTH-1:0]                    count_low;
  logic [COUNT_WIDTH-1:0]                    count_high;
  logic [COUNT_WIDTH-1:0]                    remaining;
  logic [PLACE_WIDTH-1:0]                    total;
  logic [CARRY_WIDTH-1:0]                    carry_count;
  logic [RESULT_LANES-1:0][RESULT_WIDTH-1:0] carry;
  logic                                      active;
  logic                                      emit;
  logic                                      stay;
  logic                                      commit_clk;
  logic                                      carry_clk;
  logic                                      beat_clk;
  logic [LANES-1:0][COUNT_WIDTH-1:0]         rank;
  logic [LANES-1:0][PLACE_WIDTH-1:0]         place;
  logic [LANES-1:0][RESULT_WIDTH-1:0]        lane_result;
  logic [LANES-1:0]                          sent;
  logic [RESULT_LANES-1:0][RESULT_WIDTH-1:0] next_beat;
  logic [RESULT_LANES-1:0][RESULT_WIDTH-1:0] next_carry;
  logic [RESULT_LANES-1:0]                   next_valid;

  function automatic logic [COUNT_WIDTH-1:0] count_ones(input logic [HALF-1:0] bits);
    logic [COUNT_WIDTH-1:0] count;
    count = '0;
    for (int i = 0; i < HALF; i++) begin
      count = count + COUNT_WIDTH'(bits[i]);
    end
    return count;
  endfunction

  // ==========================================================================
  // Commit register
  // ==========================================================================
  // A committed bundle is packed in the next cycle behind the results
  // carried from the bundles before it. Eight leave as a beat, and up to
  // eight more are carried, so that a beat can hold results of two
  // bundles. The bundle stays while no pair-queue credit is free or while
  // more than eight would be left, and the first-hit select and the lane
  // parents wait for it.
  assign remaining = count_low + count_high;
  assign total     = PLACE_WIDTH'(carry_count) + PLACE_WIDTH'(remaining);
  assign active    = (pending & (remaining != '0)) | (carry_count != '0);
  assign emit      = active & beat_credit;
  assign stay      = pending & (remaining != '0)
                   & (~beat_credit | (total > PLACE_WIDTH'(LANES)));
  assign hold       = stay;
  assign beat_taken = emit;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending    <= 1'b0;
      decide     <= '0;
      count_low  <= '0;
      count_high <= '0;
    end else if (commit) begin
      pending    <= 1'b1;
      decide     <= commit_decide;
      count_low  <= count_ones(commit_candidate[HALF-1:0]);
      count_high <= count_ones(commit_candidate[LANES-1:HALF]);
    end else if (stay) begin
      if (emit) begin
        decide     <= decide & ~sent;
        count_low  <= COUNT_WIDTH'(total - PLACE_WIDTH'(RESULT_LANES));
        count_high <= '0;
      end
    end else begin
      pending    <= 1'b0;
      decide     <= '0;
      count_low  <= '0;
      count_high <= '0;
    end
  end

  fxu_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  // The candidates equal the decided lanes in a commit cycle. Their count
  // is registered in two halves, so that the hold path adds only small
  // counts and the candidates' path ends after an 8-lane count.
  always_ff @(posedge commit_clk) begin
    found <= commit_found;
    slot  <= commit_slot;
  end

  assign held_decide = decide & {LANES{pending}};
  assign held_slot   = slot;

  // ==========================================================================
  // Packing
  // ==========================================================================
  // Each decided lane takes the place after the carried results given by
  // its rank, a prefix count in four levels
  always_comb begin
    logic [LANES-1:0][COUNT_WIDTH-1:0] count;

    for (int i = 0; i < LANES; i++) begin
      count[i] = COUNT_WIDTH'(decide[i]);
    end
    for (int step = 1; step < LANES; step = step * 2) begin
      for (int i = LANES - 1; i >= step; i--) begin
        count[i] = count[i] + count[i-step];
      end
    end
    rank[0] = '0;
    for (int i = 1; i < LANES; i++) begin
      rank[i] = count[i-1];
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign place[i]       = PLACE_WIDTH'(carry_count) + PLACE_WIDTH'(rank[i]);
    assign sent[i]        = emit & decide[i] & (place[i] < PLACE_WIDTH'(RESULT_LANES));
    assign lane_result[i] = {slot[i*SLOT_WIDTH +: SLOT_WIDTH], found[i],
                             {VERTEX_WIDTH{found[i]}} & lane_parent[i*VERTEX_WIDTH +: VERTEX_WIDTH]};
  end

  always_comb begin
    for (int k = 0; k < RESULT_LANES; k++) begin
      next_valid[k] = emit & (total > PLACE_WIDTH'(k));
      next_beat[k]  = (CARRY_WIDTH'(k) < carry_count) ? carry[k] : '0;
      next_carry[k] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (decide[i] && place[i] == PLACE_WIDTH'(k)) begin
          next_beat[k] = next_beat[k] | lane_result[i];
        end
        if (decide[i] && place[i] == PLACE_WIDTH'(RESULT_LANES + k)) begin
          next_carry[k] = next_carry[k] | lane_result[i];
        end
      end
    end
  end

  // ==========================================================================
  // Carried results
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      carry_count <= '0;
    end else if (emit) begin
      if (stay || total <= PLACE_WIDTH'(RESULT_LANES)) begin
        carry_count <= '0;
      end else begin
        carry_count <= CARRY_WIDTH'(total - PLACE_WIDTH'(RESULT_LANES));
      end
    end
  end

  fxu_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (emit & ~stay & (total > PLACE_WIDTH'(RESULT_LANES))),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= next_carry;
  end

  always_comb begin
    for (int k = 0; k < RESULT_LANES; k++) begin
      carry_valid[k]                        = CARRY_WIDTH'(k) < carry_count;
      carry_slot[k*SLOT_WIDTH +: SLOT_WIDTH] = carry[k][RESULT_WIDTH-1 -: SLOT_WIDTH];
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= next_valid;
    end
  end

  fxu_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    for (int k = 0; k < RESULT_LANES; k++) begin
      {beat_slot[k*SLOT_WIDTH +: SLOT_WIDTH], beat_found[k], beat_parent[k*VERTEX_WIDTH +: VERTEX_WIDTH]} <= next_beat[k];
    end
  end

endmodule
