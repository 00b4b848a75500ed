// ----------------------------------------------------------------------------
// fxu_first_hit.sv
// First-hit select, slot open bits and kill register (E6)
// ----------------------------------------------------------------------------

module fxu_first_hit
  import fxu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // Head bundle
  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES*SLOT_WIDTH-1:0] lane_slot,
  input  logic [LANES-1:0]            lane_first,
  input  logic [LANES-1:0]            lane_last,
  input  logic [LANES-1:0]            hit,
  input  logic                        commit,

  // Results
  output logic [LANES-1:0]            candidate,
  output logic [LANES-1:0]            decide,
  output logic [LANES-1:0]            found,
  output logic [SLOTS-1:0]            kill_slots,
  output logic [SLOTS-1:0]            kill_closed
);

  logic [SLOTS-1:0]            slot_open;
  logic [LANES-1:0][SLOTS-1:0] slot_select;
  logic [LANES-1:0][LANES-1:0] same_slot;
  logic [LANES-1:0]            open;
  logic [LANES-1:0]            stop;
  logic [LANES-1:0]            blocked;
  logic [SLOTS-1:0]            opened;
  logic [SLOTS-1:0]            ended;
  logic [SLOTS-1:0]            hit_slots;
  logic [SLOTS-1:0]            live;
  logic [SLOTS-1:0]            closed;
  logic [SLOTS-1:0]            killed;

  // ==========================================================================
  // Head decode
  // ==========================================================================
  // Everything in this section comes from registers alone and settles while
  // the hit masks are merged. A slot is live in the head bundle if it is
  // open or opens in this bundle.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_select[i][s] = lane_valid[i] & (lane_slot[i*SLOT_WIDTH +: SLOT_WIDTH] == SLOT_WIDTH'(s));
      end
      for (int j = 0; j < i; j++) begin
        same_slot[i][j] = lane_slot[i*SLOT_WIDTH +: SLOT_WIDTH] == lane_slot[j*SLOT_WIDTH +: SLOT_WIDTH];
      end
      for (int j = i; j < LANES; j++) begin
        same_slot[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    opened = '0;
    ended  = '0;
    for (int i = 0; i < LANES; i++) begin
      opened = opened | ({SLOTS{lane_first[i]}} & slot_select[i]);
      ended  = ended | ({SLOTS{lane_last[i]}} & slot_select[i]);
    end
  end

  assign live = slot_open | opened;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      open[i] = |(slot_select[i] & live);
    end
  end

  // ==========================================================================
  // First-hit select
  // ==========================================================================
  // The lanes of a slot in one bundle belong to one child and its last lane
  // is its highest, so a slot is decided by a hit exactly when any of its
  // lanes hits.
  assign stop = hit | (lane_valid & lane_last);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      blocked[i] = |(same_slot[i] & stop);
    end
  end

  assign candidate = open & stop & ~blocked;
  assign decide    = {LANES{commit}} & candidate;
  assign found  = decide & hit;

  // ==========================================================================
  // Kill vectors
  // ==========================================================================
  always_comb begin
    hit_slots = '0;
    for (int i = 0; i < LANES; i++) begin
      hit_slots = hit_slots | ({SLOTS{hit[i]}} & slot_select[i]);
    end
  end

  assign killed = {SLOTS{commit}} & live & hit_slots;
  assign closed = {SLOTS{commit}} & live & (hit_slots | ended);

  // ==========================================================================
  // Slot open bits and kill register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_open   <= '0;
      kill_slots  <= '0;
      kill_closed <= '0;
    end else begin
      slot_open   <= (slot_open | ({SLOTS{commit}} & opened)) & ~closed;
      kill_slots  <= killed;
      kill_closed <= closed;
    end
  end

endmodule
