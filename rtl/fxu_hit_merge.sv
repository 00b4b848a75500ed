// ----------------------------------------------------------------------------
// fxu_hit_merge.sv
// Hit mask and lane parents from the return heads
// ----------------------------------------------------------------------------

module fxu_hit_merge
  import fxu_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,

  // Slices that return the head bundle
  input  logic [SLICES-1:0]                            head_used,

  // Return heads
  input  logic [SLICES-1:0]                            head_valid,
  input  logic [SLICES-1:0]                            head_last,
  input  logic [SLICES*RETURN_HITS-1:0]                head_lane_valid,
  input  logic [SLICES*RETURN_HITS*LANE_WIDTH-1:0]     head_lane,
  input  logic [SLICES*RETURN_HITS*POSITION_WIDTH-1:0] head_position,
  output logic [SLICES-1:0]                            head_pop,

  // Retirement
  input  logic                                         commit,
  input  logic                                         hold,
  output logic                                         all_last,
  output logic [LANES-1:0]                             hit,

  // Parent of every hit lane, read by the packer
  output logic [LANES*VERTEX_WIDTH-1:0]                lane_parent
);

  localparam int HIT_SOURCES = SLICES * RETURN_HITS;

  logic [SLICES-1:0]                              absorb;
  logic [HIT_SOURCES-1:0][LANES-1:0]              listed;
  logic [HIT_SOURCES-1:0][VERTEX_WIDTH-1:0]       source_parent;
  logic [LANES-1:0]                               head_hit;
  logic [LANES-1:0]                               absorbed_hit;
  logic [LANES-1:0]                               hit_sum;
  logic [LANES-1:0]                               parent_write;
  logic [LANES-1:0][VERTEX_WIDTH-1:0]             parent_next;

  // ==========================================================================
  // Head decode
  // ==========================================================================
  // The parent is {position[15:14], position[13:6], slice, position[5:0]}
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar h = 0; h < RETURN_HITS; h++) begin : g_hit
      localparam int SOURCE = s * RETURN_HITS + h;

      logic [LANE_WIDTH-1:0]     lane;
      logic [POSITION_WIDTH-1:0] position;

      assign lane     = head_lane[SOURCE*LANE_WIDTH +: LANE_WIDTH];
      assign position = head_position[SOURCE*POSITION_WIDTH +: POSITION_WIDTH];

      always_comb begin
        for (int i = 0; i < LANES; i++) begin
          listed[SOURCE][i] = head_used[s] & head_valid[s] & head_lane_valid[SOURCE] & (lane == LANE_WIDTH'(i));
        end
      end

      assign source_parent[SOURCE] = {position[POSITION_WIDTH-1:6], SLICE_WIDTH'(s), position[5:0]};
    end
  end

  // ==========================================================================
  // Hit mask
  // ==========================================================================
  // A beat that does not end its slice's entry is taken at once; the bundle
  // retires when the head of every slice that returns it is a last beat. A
  // slice without a lane of the bundle returns nothing for it, and its head
  // belongs to a later bundle.
  assign all_last = &(~head_used | (head_valid & head_last));
  assign absorb   = head_used & head_valid & ~head_last & {SLICES{~hold}};
  assign head_pop = absorb | (head_used & {SLICES{commit}});

  always_comb begin
    head_hit     = '0;
    absorbed_hit = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int h = 0; h < RETURN_HITS; h++) begin
        head_hit     = head_hit | listed[s*RETURN_HITS+h];
        absorbed_hit = absorbed_hit | ({LANES{absorb[s]}} & listed[s*RETURN_HITS+h]);
      end
    end
  end

  assign hit = hit_sum | head_hit;

  always_ff @(posedge clk) begin
    if (reset | commit) begin
      hit_sum <= '0;
    end else begin
      hit_sum <= hit_sum | absorbed_hit;
    end
  end

  // ==========================================================================
  // Lane parents
  // ==========================================================================
  // Every listed lane is written while its beat is at the head, popped or
  // not; rewriting the same value is harmless. Writes pause while the packer
  // holds a bundle for its second beat, because that beat still reads them.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      parent_write[i] = 1'b0;
      parent_next[i]  = '0;
      for (int j = 0; j < HIT_SOURCES; j++) begin
        parent_write[i] = parent_write[i] | listed[j][i];
        parent_next[i]  = parent_next[i] | ({VERTEX_WIDTH{listed[j][i]}} & source_parent[j]);
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic                    lane_clk;
    logic [VERTEX_WIDTH-1:0] parent;

    fxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (parent_write[i] & ~hold),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      parent <= parent_next[i];
    end

    assign lane_parent[i*VERTEX_WIDTH +: VERTEX_WIDTH] = parent;
  end

endmodule
