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
  input  logic [LANES-1:0]                     commit_decide,
  input  logic [LANES-1:0]                     commit_found,
  input  logic [LANES*SLOT_WIDTH-1:0]          commit_slot,
  output logic                                 hold,
  output logic                                 child_write_hold,

  // Pair-queue credits
  input  logic                                 beat_credit,
  output logic                                 credit_return,
  output logic                                 credit_taken,

  // Parent of every hit lane
  input  logic [LANES*VERTEX_WIDTH-1:0]        lane_parent,

  // Packed beat
  output logic [BEAT_RESULTS-1:0]              beat_valid,
  output logic [BEAT_RESULTS*SLOT_WIDTH-1:0]   beat_slot,
  output logic [BEAT_RESULTS-1:0]              beat_found,
  output logic [BEAT_RESULTS*VERTEX_WIDTH-1:0] beat_parent
);

  localparam int RANK_WIDTH  = $clog2(LANES);
  localparam int BEAT_WIDTH  = $clog2(BEAT_RESULTS);
  localparam int PHASE_WIDTH = RANK_WIDTH - BEAT_WIDTH;

  logic                                 pending;
  logic [PHASE_WIDTH-1:0]               phase;
  logic [RANK_WIDTH:0]                  results;
  logic                                 more;
  logic                                 credit_wait;
  logic                                 commit_clk;
  logic                                 beat_clk;
  logic [LANES-1:0]                     decide;
  logic [LANES-1:0]                     found;
  logic [LANES*SLOT_WIDTH-1:0]          slot;
  logic [RANK_WIDTH-1:0]                rank   [LANES];
  logic [BEAT_RESULTS-1:0][LANES-1:0]   select;
  logic [BEAT_RESULTS-1:0]              next_valid;
  logic [BEAT_RESULTS*SLOT_WIDTH-1:0]   next_slot;
  logic [BEAT_RESULTS-1:0]              next_found;
  logic [BEAT_RESULTS*VERTEX_WIDTH-1:0] next_parent;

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
  // A bundle stays while more of its results are to come, one beat a cycle,
  // and while a later beat waits for a pair-queue credit. The first-hit
  // select and the lane parents wait for it. The children of a later beat
  // are read after its slots may have been reused, so the slot table writes
  // pause in the cycle after a hold.
  assign results     = count_ones(decide);
  assign more        = results > {{1'b0, phase} + (PHASE_WIDTH+1)'(1), BEAT_WIDTH'(0)};
  assign credit_wait = pending & (phase != '0) & ~beat_credit;
  assign hold        = pending & (more | credit_wait);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending          <= 1'b0;
      phase            <= '0;
      child_write_hold <= 1'b0;
    end else begin
      pending          <= commit | hold;
      child_write_hold <= hold;
      if (~hold) begin
        phase <= '0;
      end else if (~credit_wait) begin
        phase <= phase + PHASE_WIDTH'(1);
      end
    end
  end

  fxu_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    decide <= commit_decide;
    found  <= commit_found;
    slot   <= commit_slot;
  end

  // Credits: a commit takes one for its first beat, returned at once when
  // the bundle has no result, and every later beat takes its own
  assign credit_return = pending & (phase == '0) & ~|decide;
  assign credit_taken  = pending & (phase != '0) & ~credit_wait;

  // ==========================================================================
  // Packing
  // ==========================================================================
  // Result k of a beat comes from lane k or above
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rank[i] = RANK_WIDTH'(count_ones(decide & LANES'((1 << i) - 1)));
    end
  end

  always_comb begin
    select      = '0;
    next_slot   = '0;
    next_found  = '0;
    next_parent = '0;
    for (int k = 0; k < BEAT_RESULTS; k++) begin
      for (int i = k; i < LANES; i++) begin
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
      beat_valid <= next_valid;
    end
  end

  fxu_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (next_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_slot   <= next_slot;
    beat_found  <= next_found;
    beat_parent <= next_parent;
  end

endmodule
