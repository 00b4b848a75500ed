// ----------------------------------------------------------------------------
// fxu_result_pack.sv
// Packs the results of a retired bundle into beats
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
  input  logic                                 stall,
  output logic                                 hold,
  output logic                                 child_write_hold,
  output logic [LANES-1:0]                     held_decide,
  output logic [LANES*SLOT_WIDTH-1:0]          held_slot,

  // Pair-queue credits
  input  logic                                 beat_credit,
  output logic                                 credit_return,
  output logic                                 credit_taken,

  // Parent of every hit lane
  input  logic [LANES*VERTEX_WIDTH-1:0]        lane_parent,

  // Packed beat
  output logic [RESULT_LANES-1:0]              beat_valid,
  output logic [RESULT_LANES*SLOT_WIDTH-1:0]   beat_slot,
  output logic [RESULT_LANES-1:0]              beat_found,
  output logic [RESULT_LANES*VERTEX_WIDTH-1:0] beat_parent
);

  localparam int RANK_WIDTH = $clog2(LANES);
  localparam int BEAT_WIDTH = $clog2(RESULT_LANES);
  localparam int HALF       = LANES / 2;

  logic                                 pending;
  logic                                 phase;
  logic                                 two_beats;
  logic [RANK_WIDTH:0]                  count_low;
  logic [RANK_WIDTH:0]                  count_high;
  logic                                 credit_wait;
  logic                                 stay;
  logic                                 commit_clk;
  logic                                 beat_clk;
  logic [LANES-1:0]                     decide;
  logic [LANES-1:0]                     found;
  logic [LANES*SLOT_WIDTH-1:0]          slot;
  logic [RANK_WIDTH-1:0]                rank   [LANES];
  logic [RESULT_LANES-1:0][LANES-1:0]   select;
  logic [RESULT_LANES-1:0]              next_valid;
  logic [RESULT_LANES*SLOT_WIDTH-1:0]   next_slot;
  logic [RESULT_LANES-1:0]              next_found;
  logic [RESULT_LANES*VERTEX_WIDTH-1:0] next_parent;

  function automatic logic [RANK_WIDTH:0] count_ones(input logic [LANES-1:0] bits);
    logic [7:0][1:0] pair;
    logic [3:0][2:0] quad;
    logic [1:0][3:0] octet;
    for (int n = 0; n < 8; n++) begin
      pair[n] = 2'(bits[2*n]) + 2'(bits[2*n+1]);
    end
    for (int n = 0; n < 4; n++) begin
      quad[n] = 3'(pair[2*n]) + 3'(pair[2*n+1]);
    end
    for (int n = 0; n < 2; n++) begin
      octet[n] = 4'(quad[2*n]) + 4'(quad[2*n+1]);
    end
    return 5'(octet[0]) + 5'(octet[1]);
  endfunction

  // ==========================================================================
  // Commit register
  // ==========================================================================
  // A bundle stays for its second beat, while the pair stage reads the
  // children of a wide beat, and while its second beat waits for a credit;
  // the first-hit select and the lane parents wait for it. No bundle commits
  // in the cycle of a second beat either, so that the two never take the
  // last credit together. The children of a held bundle are read late, so
  // child writes into its slots wait in the cycle after a hold, which the
  // parent search checks against the held lanes.
  assign credit_wait = pending & phase & ~beat_credit;
  assign stay        = pending & (stall | credit_wait | (~phase & two_beats));
  assign hold        = stay | (pending & phase);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending          <= 1'b0;
      phase            <= 1'b0;
      child_write_hold <= 1'b0;
    end else begin
      pending          <= commit | stay;
      phase            <= stay & (phase | ~stall);
      child_write_hold <= hold;
    end
  end

  fxu_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  // The candidates equal the decided lanes in a commit cycle. Their count
  // is registered in two halves, so that the hold path adds only two small
  // counts and the candidates' path ends after an 8-lane count.
  always_ff @(posedge commit_clk) begin
    decide     <= commit_decide;
    found      <= commit_found;
    slot       <= commit_slot;
    count_low  <= count_ones({HALF'(0), commit_candidate[HALF-1:0]});
    count_high <= count_ones({HALF'(0), commit_candidate[LANES-1:HALF]});
  end

  assign two_beats = count_low + count_high > (RANK_WIDTH+1)'(RESULT_LANES);

  assign held_decide = decide & {LANES{pending}};
  assign held_slot   = slot;

  // Credits: a commit takes one, returned at once when it has no result, and
  // a second beat takes its own
  assign credit_return = pending & ~phase & ~stall & ~|decide;
  assign credit_taken  = pending & phase & ~stall & ~credit_wait;

  // ==========================================================================
  // Packing
  // ==========================================================================
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rank[i] = RANK_WIDTH'(count_ones(decide & LANES'((1 << i) - 1)));
    end
  end

  always_comb begin
    next_slot   = '0;
    next_found  = '0;
    next_parent = '0;
    for (int k = 0; k < RESULT_LANES; k++) begin
      for (int i = 0; i < LANES; i++) begin
        select[k][i] = pending & ~credit_wait & decide[i] & (rank[i] == {phase, BEAT_WIDTH'(k)});
        next_slot[k*SLOT_WIDTH +: SLOT_WIDTH] = next_slot[k*SLOT_WIDTH +: SLOT_WIDTH]
                                              | ({SLOT_WIDTH{select[k][i]}} & slot[i*SLOT_WIDTH +: SLOT_WIDTH]);
        next_found[k] = next_found[k] | (select[k][i] & found[i]);
        next_parent[k*VERTEX_WIDTH +: VERTEX_WIDTH] = next_parent[k*VERTEX_WIDTH +: VERTEX_WIDTH]
                                                    | ({VERTEX_WIDTH{select[k][i] & found[i]}}
                                                       & lane_parent[i*VERTEX_WIDTH +: VERTEX_WIDTH]);
      end
      next_valid[k] = |select[k];
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= '0;
    end else begin
      if (~stall) begin
        beat_valid <= next_valid;
      end
    end
  end

  fxu_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (next_valid[0] & ~stall),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_slot   <= next_slot;
    beat_found  <= next_found;
    beat_parent <= next_parent;
  end

endmodule
