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
  output logic [LANES-1:0]            decide,
  output logic [LANES-1:0]            found,
  output logic [SLOTS-1:0]            kill_slots,
  output logic [SLOTS-1:0]            kill_closed
);

  logic [SLOTS-1:0]            slot_open;
  logic [LANES-1:0][SLOTS-1:0] slot_select;
  logic [LANES-1:0][LANES-1:0] same_slot;
  logic [LANES-1:0]            opened_here;
  logic [LANES-1:0]            open;
  logic [LANES-1:0]            stop;
  logic [LANES-1:0]            blocked;
  logic [SLOTS-1:0]            opened;
  logic [SLOTS-1:0]            closed;
  logic [SLOTS-1:0]            killed;

  // ==========================================================================
  // Head decode
  // ==========================================================================
  // Everything in this section comes from registers alone and settles while
  // the hit masks are merged.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_select[i][s] = lane_slot[i*SLOT_WIDTH +: SLOT_WIDTH] == SLOT_WIDTH'(s);
      end
      for (int j = 0; j < LANES; j++) begin
        same_slot[i][j] = lane_valid[j]
                        & (lane_slot[i*SLOT_WIDTH +: SLOT_WIDTH] == lane_slot[j*SLOT_WIDTH +: SLOT_WIDTH]);
      end
    end
  end

  // A lane of a closed slot counts only if the slot opens in this bundle
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      opened_here[i] = |(same_slot[i] & lane_first);
      open[i]        = lane_valid[i] & (opened_here[i] | |(slot_select[i] & slot_open));
    end
  end

  // ==========================================================================
  // First-hit select
  // ==========================================================================
  assign stop = hit | (lane_valid & lane_last);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        blocked[i] = blocked[i] | (same_slot[i][j] & stop[j]);
      end
    end
  end

  assign decide = {LANES{commit}} & open & stop & ~blocked;
  assign found  = decide & hit;

  // ==========================================================================
  // Slot scatter
  // ==========================================================================
  always_comb begin
    opened = '0;
    closed = '0;
    killed = '0;
    for (int i = 0; i < LANES; i++) begin
      opened = opened | ({SLOTS{lane_valid[i] & lane_first[i]}} & slot_select[i]);
      closed = closed | ({SLOTS{decide[i]}} & slot_select[i]);
      killed = killed | ({SLOTS{found[i]}} & slot_select[i]);
    end
  end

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
