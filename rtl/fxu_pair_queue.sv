// ----------------------------------------------------------------------------
// fxu_pair_queue.sv
// Parent result queue at the east edge
// ----------------------------------------------------------------------------

module fxu_pair_queue
  import fxu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Beat from the mid-spine pair register
  input  logic [RESULT_LANES-1:0]              push_valid,
  input  logic [RESULT_LANES*VERTEX_WIDTH-1:0] push_child,
  input  logic [RESULT_LANES*VERTEX_WIDTH-1:0] push_vertex,
  input  logic [RESULT_LANES-1:0]              push_found,

  // Parent results
  output logic [RESULT_LANES-1:0]              parent_valid,
  input  logic                                 parent_ready,
  output logic [RESULT_LANES*VERTEX_WIDTH-1:0] parent_child,
  output logic [RESULT_LANES*VERTEX_WIDTH-1:0] parent_vertex,
  output logic [RESULT_LANES-1:0]              parent_found,

  // Freed beat, one cycle after the transfer
  output logic                                 credit
);

  localparam int BEAT_WIDTH = RESULT_LANES * (2 * VERTEX_WIDTH + 2);

  logic                                            push;
  logic                                            pop;
  logic [PAIR_QUEUE_DEPTH-1:0]                     write_entry;
  logic [PAIR_QUEUE_DEPTH-1:0]                     read_entry;
  logic [PAIR_QUEUE_DEPTH-1:0]                     occupied;
  logic [PAIR_QUEUE_DEPTH-1:0][BEAT_WIDTH-1:0]     beat_select;
  logic [BEAT_WIDTH-1:0]                           head;

  assign push = |push_valid;
  assign pop  = parent_ready & |parent_valid;

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar e = 0; e < PAIR_QUEUE_DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [BEAT_WIDTH-1:0] beat;

    fxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_entry[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {push_valid, push_found, push_child, push_vertex};
    end

    assign beat_select[e] = {BEAT_WIDTH{read_entry[e] & occupied[e]}} & beat;
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      write_entry <= PAIR_QUEUE_DEPTH'(1);
      read_entry  <= PAIR_QUEUE_DEPTH'(1);
      occupied    <= '0;
      credit      <= 1'b0;
    end else begin
      if (push) begin
        write_entry <= {write_entry[PAIR_QUEUE_DEPTH-2:0], write_entry[PAIR_QUEUE_DEPTH-1]};
      end
      if (pop) begin
        read_entry <= {read_entry[PAIR_QUEUE_DEPTH-2:0], read_entry[PAIR_QUEUE_DEPTH-1]};
      end
      occupied <= (occupied & ~({PAIR_QUEUE_DEPTH{pop}} & read_entry))
                | ({PAIR_QUEUE_DEPTH{push}} & write_entry);
      credit   <= pop;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  always_comb begin
    head = '0;
    for (int e = 0; e < PAIR_QUEUE_DEPTH; e++) begin
      head = head | beat_select[e];
    end
  end

  assign {parent_valid, parent_found, parent_child, parent_vertex} = head;

endmodule
