// ----------------------------------------------------------------------------
// fxu_bundle_fifo.sv
// Window of bundles in flight with a head copy
// ----------------------------------------------------------------------------

module fxu_bundle_fifo
  import fxu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Write at the broadcast
  input  logic                        push,
  input  logic [LANES-1:0]            push_lane_valid,
  input  logic [LANES*SLOT_WIDTH-1:0] push_slot,
  input  logic [LANES-1:0]            push_first,
  input  logic [LANES-1:0]            push_last,
  input  logic [SLICES-1:0]           push_slices,
  output logic                        window_ready,

  // Head copy
  input  logic                        pop,
  output logic                        head_valid,
  output logic                        head_recent,
  output logic [LANES-1:0]            head_lane_valid,
  output logic [LANES*SLOT_WIDTH-1:0] head_slot,
  output logic [LANES-1:0]            head_first,
  output logic [LANES-1:0]            head_last,
  output logic [SLICES-1:0]           head_slices
);

  localparam int INFO_WIDTH  = LANES * (SLOT_WIDTH + 3) + SLICES;
  localparam int COUNT_WIDTH = $clog2(WINDOW + 1);

  logic [WINDOW-1:0][INFO_WIDTH-1:0] info_select;
  logic [WINDOW-1:0]                 write_entry;
  logic [WINDOW-1:0]                 head_entry;
  logic [WINDOW-1:0]                 head_next;
  logic [INFO_WIDTH-1:0]             head_read;
  logic [INFO_WIDTH-1:0]             push_info;
  logic                              head_push;
  logic [COUNT_WIDTH-1:0]            waiting;
  logic [COUNT_WIDTH-1:0]            waiting_next;

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar e = 0; e < WINDOW; e++) begin : g_entry
    logic                  entry_clk;
    logic [INFO_WIDTH-1:0] info;

    fxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_entry[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      info <= push_info;
    end

    assign info_select[e] = {INFO_WIDTH{head_next[e]}} & info;
  end

  // ==========================================================================
  // Pointers and count
  // ==========================================================================
  assign head_next    = pop ? {head_entry[WINDOW-2:0], head_entry[WINDOW-1]} : head_entry;
  assign waiting_next = waiting + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_entry  <= WINDOW'(1);
      head_entry   <= WINDOW'(1);
      waiting      <= '0;
      head_valid   <= 1'b0;
      head_recent  <= 1'b0;
      window_ready <= 1'b0;
    end else begin
      if (push) begin
        write_entry <= {write_entry[WINDOW-2:0], write_entry[WINDOW-1]};
      end
      head_entry   <= head_next;
      waiting      <= waiting_next;
      head_valid   <= waiting_next != '0;
      head_recent  <= (waiting_next != '0) & (waiting_next <= COUNT_WIDTH'(3));
      window_ready <= waiting_next != COUNT_WIDTH'(WINDOW);
    end
  end

  // ==========================================================================
  // Head copy
  // ==========================================================================
  // Reloaded every cycle, and from the push itself when the entry being
  // written becomes the head, because a bundle that no slice returns can
  // retire in the next cycle.
  assign push_info = {push_slices, push_lane_valid, push_first, push_last, push_slot};
  assign head_push = push & (write_entry == head_next);

  always_comb begin
    head_read = '0;
    for (int e = 0; e < WINDOW; e++) begin
      head_read = head_read | info_select[e];
    end
  end

  always_ff @(posedge clk) begin
    {head_slices, head_lane_valid, head_first, head_last, head_slot} <= head_push ? push_info : head_read;
  end

endmodule
