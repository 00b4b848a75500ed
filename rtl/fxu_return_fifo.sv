// ----------------------------------------------------------------------------
// fxu_return_fifo.sv
// Return beats of one slice (E5)
// ----------------------------------------------------------------------------

module fxu_return_fifo
  import fxu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // Beat from the slice
  input  logic                                  ret_valid,
  input  logic                                  ret_last,
  input  logic [RETURN_HITS-1:0]                ret_lane_valid,
  input  logic [RETURN_HITS*LANE_WIDTH-1:0]     ret_lane,
  input  logic [RETURN_HITS*POSITION_WIDTH-1:0] ret_position,

  // Head beat
  input  logic                                  pop,
  output logic                                  head_valid,
  output logic                                  head_last,
  output logic [RETURN_HITS-1:0]                head_lane_valid,
  output logic [RETURN_HITS*LANE_WIDTH-1:0]     head_lane,
  output logic [RETURN_HITS*POSITION_WIDTH-1:0] head_position
);

  localparam int BEAT_WIDTH = 1 + RETURN_HITS * (1 + LANE_WIDTH + POSITION_WIDTH);

  logic [RETURN_DEPTH-1:0]                 write_entry;
  logic [RETURN_DEPTH-1:0]                 read_entry;
  logic [RETURN_DEPTH-1:0]                 entry_valid;
  logic [RETURN_DEPTH-1:0][BEAT_WIDTH-1:0] beat_select;
  logic [BEAT_WIDTH-1:0]                   head;

  // ==========================================================================
  // Entries
  // ==========================================================================
  // The beat goes straight into the entry flops; only the gate enable
  // depends on ret_valid
  for (genvar e = 0; e < RETURN_DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [BEAT_WIDTH-1:0] beat;

    fxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (ret_valid & write_entry[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {ret_last, ret_lane_valid, ret_lane, ret_position};
    end

    assign beat_select[e] = {BEAT_WIDTH{read_entry[e]}} & beat;
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      write_entry <= RETURN_DEPTH'(1);
      read_entry  <= RETURN_DEPTH'(1);
      entry_valid <= '0;
    end else begin
      if (ret_valid) begin
        write_entry <= {write_entry[RETURN_DEPTH-2:0], write_entry[RETURN_DEPTH-1]};
      end
      if (pop) begin
        read_entry <= {read_entry[RETURN_DEPTH-2:0], read_entry[RETURN_DEPTH-1]};
      end
      entry_valid <= (entry_valid & ~({RETURN_DEPTH{pop}} & read_entry))
                   | ({RETURN_DEPTH{ret_valid}} & write_entry);
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  always_comb begin
    head = '0;
    for (int e = 0; e < RETURN_DEPTH; e++) begin
      head = head | beat_select[e];
    end
  end

  assign head_valid = |(entry_valid & read_entry);
  assign {head_last, head_lane_valid, head_lane, head_position} = head;

endmodule
