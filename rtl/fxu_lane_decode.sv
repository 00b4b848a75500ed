// ----------------------------------------------------------------------------
// fxu_lane_decode.sv
// Lane buffer and bank assignment of probes
// ----------------------------------------------------------------------------

module fxu_lane_decode
  import fxu_pkg::*;
#(
  parameter  int ENQUEUE_PORTS = 4,
  localparam int BIT_WIDTH     = $clog2(WORD_WIDTH),
  localparam int ROOM_WIDTH    = $clog2(ENQUEUE_PORTS + 1)
) (
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        scan_en,

  // Probe lanes from the hub
  input  logic [SLICE_WIDTH-1:0]                      lane_slice,
  input  logic                                        lane_valid,
  input  logic [LANES-1:0]                            lane_mask,
  input  logic [LANES-1:1]                            lane_continue,
  input  logic [LANES*VERTEX_WIDTH-1:0]               lane_vertex,
  input  logic                                        lane_parity,
  input  logic                                        lane_level_end,
  output logic                                        lane_credit,

  // Enqueue into the bank queues
  input  logic [BANKS*ROOM_WIDTH-1:0]                 enqueue_room,
  output logic [BANKS*ENQUEUE_PORTS-1:0]              enqueue_valid,
  output logic [BANKS*ENQUEUE_PORTS*LANE_WIDTH-1:0]   enqueue_lane,
  output logic [BANKS*ENQUEUE_PORTS*ADDR_WIDTH-1:0]   enqueue_address,
  output logic [BANKS*ENQUEUE_PORTS*BIT_WIDTH-1:0]    enqueue_bit,
  output logic [BANKS*ENQUEUE_PORTS-1:0]              enqueue_last,
  output logic                                        enqueue_parity,

  // Bundle descriptor
  output logic                                        descriptor_push,
  output logic [BANKS-1:0]                            descriptor_used,
  output logic                                        descriptor_parity,
  output logic                                        descriptor_level_end,
  output logic [LANES-1:1]                            descriptor_continue
);

  // Vertex fields
  localparam int ADDRESS_LSB = 9;
  localparam int SLICE_LSB   = 6;

  localparam int PORTS  = ENQUEUE_PORTS;
  localparam int GROUP  = 4;
  localparam int GROUPS = LANES / GROUP;

  localparam int HOLD_DEPTH         = LANE_BUFFER_DEPTH - 1;
  localparam int HOLD_POINTER_WIDTH = $clog2(HOLD_DEPTH);
  localparam int HOLD_COUNT_WIDTH   = $clog2(HOLD_DEPTH + 1);

  if (HOLD_DEPTH < 2) begin : g_size_check
    $error("LANE_BUFFER_DEPTH must be at least 3");
  end

  // Sum of two thermometer counts, saturating at the port count
  function automatic logic [PORTS:0] add_thermometer(
    input logic [PORTS:0] first_count,
    input logic [PORTS:0] second_count
  );
    logic [PORTS:0] sum;

    sum = '0;
    for (int total = 0; total <= PORTS; total++) begin
      for (int part = 0; part <= total; part++) begin
        sum[total] = sum[total] | (first_count[part] & second_count[total-part]);
      end
    end
    return sum;
  endfunction

  function automatic logic [HOLD_POINTER_WIDTH-1:0] increment(
    input logic [HOLD_POINTER_WIDTH-1:0] pointer
  );
    return (pointer == HOLD_POINTER_WIDTH'(HOLD_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ==========================================================================
  // Capture entry (E1)
  // ==========================================================================

  logic                          capture_arrived;
  logic                          capture_waiting;
  logic                          capture_valid;
  logic                          capture_clock;
  logic [SLICE_WIDTH-1:0]        slice_index;
  logic [LANES-1:0]              capture_mask;
  logic [LANES-1:1]              capture_continue;
  logic [LANES*VERTEX_WIDTH-1:0] capture_vertex;
  logic                          capture_parity;
  logic                          capture_level_end;

  always_ff @(posedge clk) begin
    slice_index <= lane_slice;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_arrived <= 1'b0;
    end else begin
      capture_arrived <= lane_valid;
    end
  end

  fxu_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (lane_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_mask      <= lane_mask;
    capture_continue  <= lane_continue;
    capture_vertex    <= lane_vertex;
    capture_parity    <= lane_parity;
    capture_level_end <= lane_level_end;
  end

  assign capture_valid = capture_arrived | capture_waiting;

  // Kept lanes and their positions in the slice
  logic [LANES-1:0]                     capture_kept;
  logic [LANES-1:0][POSITION_WIDTH-1:0] capture_position;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [VERTEX_WIDTH-1:0] vertex;

    assign vertex                 = capture_vertex[lane*VERTEX_WIDTH +: VERTEX_WIDTH];
    assign capture_kept[lane]     = capture_mask[lane] & (vertex[SLICE_LSB +: SLICE_WIDTH] == slice_index);
    assign capture_position[lane] = {vertex[VERTEX_WIDTH-1:ADDRESS_LSB], vertex[BIT_WIDTH-1:0]};
  end

  // ==========================================================================
  // Bundle descriptor
  // ==========================================================================

  // Pushed in the capture cycle, so that the return knows the banks of a
  // bundle before the first of its reads completes.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      descriptor_used[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        descriptor_used[bank] = descriptor_used[bank]
                              | (capture_kept[lane] & (capture_position[lane][POSITION_WIDTH-1 -: BANK_WIDTH] == BANK_WIDTH'(bank)));
      end
    end
  end

  // A bundle without a lane in the slice is returned only when it ends a
  // level, and the hub expects no beat of it otherwise
  assign descriptor_push      = capture_arrived & ((|capture_kept) | capture_level_end);
  assign descriptor_parity    = capture_parity;
  assign descriptor_level_end = capture_level_end;
  assign descriptor_continue  = capture_continue;

  // ==========================================================================
  // Hold entries
  // ==========================================================================

  // A bundle that cannot enqueue whole in its capture cycle, or that arrives
  // behind one that could not, moves here and frees the capture entry. The
  // free entry at the write pointer copies the capture register in every
  // cycle that holds a bundle, so that its clock gate is enabled from
  // registers alone and not from the enqueue decision. A push therefore
  // needs a free entry at the start of the cycle.
  logic [HOLD_POINTER_WIDTH-1:0] hold_read;
  logic [HOLD_POINTER_WIDTH-1:0] hold_write;
  logic [HOLD_POINTER_WIDTH-1:0] hold_next_read;
  logic [HOLD_COUNT_WIDTH-1:0]   hold_count;
  logic                          hold_valid;
  logic                          hold_full;
  logic                          hold_push;
  logic                          hold_pop;

  logic [LANES-1:0]                     hold_kept     [HOLD_DEPTH];
  logic [LANES-1:0][POSITION_WIDTH-1:0] hold_position [HOLD_DEPTH];
  logic                                 hold_parity   [HOLD_DEPTH];

  logic                          active_valid;
  logic                          capture_active;
  logic                          capture_done;
  logic                          leave;
  logic [LANES-1:0]              remaining_next;

  assign hold_valid     = hold_count != '0;
  assign hold_full      = hold_count == HOLD_COUNT_WIDTH'(HOLD_DEPTH);
  assign hold_next_read = increment(hold_read);
  assign active_valid   = hold_valid | capture_valid;
  assign capture_active = capture_valid & ~hold_valid;
  assign leave          = active_valid & ~|remaining_next;
  assign capture_done   = capture_active & leave;
  assign hold_pop       = hold_valid & leave;
  assign hold_push      = capture_valid & ~capture_done & ~hold_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_read       <= '0;
      hold_write      <= '0;
      hold_count      <= '0;
      capture_waiting <= 1'b0;
      lane_credit     <= 1'b0;
    end else begin
      if (hold_pop) begin
        hold_read <= hold_next_read;
      end
      if (hold_push) begin
        hold_write <= increment(hold_write);
      end
      hold_count      <= hold_count + HOLD_COUNT_WIDTH'(hold_push) - HOLD_COUNT_WIDTH'(hold_pop);
      capture_waiting <= capture_valid & ~capture_done & ~hold_push;
      lane_credit     <= leave;
    end
  end

  for (genvar entry = 0; entry < HOLD_DEPTH; entry++) begin : g_hold
    logic                                 entry_clock;
    logic [LANES-1:0]                     stored_kept;
    logic [LANES-1:0][POSITION_WIDTH-1:0] stored_position;
    logic                                 stored_parity;

    fxu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (capture_valid && !hold_full && (hold_write == HOLD_POINTER_WIDTH'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_kept     <= capture_kept;
      stored_position <= capture_position;
      stored_parity   <= capture_parity;
    end

    assign hold_kept[entry]     = stored_kept;
    assign hold_position[entry] = stored_position;
    assign hold_parity[entry]   = stored_parity;
  end

  // Lanes still to enqueue of the oldest hold entry
  logic             remaining_clock;
  logic [LANES-1:0] hold_remaining;
  logic [LANES-1:0] remaining_load;

  always_comb begin
    if (!leave) begin
      remaining_load = remaining_next;
    end else if (hold_count > HOLD_COUNT_WIDTH'(1)) begin
      remaining_load = hold_kept[hold_next_read];
    end else begin
      remaining_load = capture_kept;
    end
  end

  fxu_clock_gate u_remaining_gate (
    .clk       (clk),
    .enable    (active_valid),
    .scan_en   (scan_en),
    .gated_clk (remaining_clock)
  );

  always_ff @(posedge remaining_clock) begin
    hold_remaining <= remaining_load;
  end

  // ==========================================================================
  // Active bundle
  // ==========================================================================

  logic [LANES-1:0]                     active_remaining;
  logic [LANES-1:0][POSITION_WIDTH-1:0] active_position;
  logic [LANES-1:0][BANK_WIDTH-1:0]     active_bank;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      active_remaining[lane] = hold_valid ? hold_remaining[lane] : (capture_valid & capture_kept[lane]);
      active_position[lane]  = hold_valid ? hold_position[hold_read][lane] : capture_position[lane];
      active_bank[lane]      = active_position[lane][POSITION_WIDTH-1 -: BANK_WIDTH];
    end
  end

  assign enqueue_parity = hold_valid ? hold_parity[hold_read] : capture_parity;

  // ==========================================================================
  // Enqueue in lane order
  // ==========================================================================

  // Each bank takes its first ENQUEUE_PORTS remaining lanes, port p the p-th.
  logic [BANKS-1:0][LANES-1:0] taken;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int SLOT = bank*PORTS;

    logic [ROOM_WIDTH-1:0] room;
    logic [LANES-1:0]      remaining;
    logic [PORTS:0]        local_below [LANES];
    logic [PORTS:0]        group_total [GROUPS];
    logic [PORTS:0]        group_below [GROUPS+1];
    logic [PORTS:0]        below       [LANES];
    logic [LANES-1:0]      first;
    logic [PORTS-1:0]      port_valid;
    logic                  left;

    assign room = enqueue_room[bank*ROOM_WIDTH +: ROOM_WIDTH];

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        remaining[lane] = active_remaining[lane] & (active_bank[lane] == BANK_WIDTH'(bank));
      end
    end

    // Bank lanes below each lane, as a thermometer saturating at the port
    // count, summed in groups of four lanes to keep the depth down
    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        logic [PORTS:0] running;

        running = (PORTS + 1)'(1);
        for (int offset = 0; offset < GROUP; offset++) begin
          local_below[group*GROUP + offset] = running;
          if (remaining[group*GROUP + offset]) begin
            running = running | (running << 1);
          end
        end
        group_total[group] = running;
      end

      group_below[0] = (PORTS + 1)'(1);
      for (int group = 0; group < GROUPS; group++) begin
        group_below[group+1] = add_thermometer(group_below[group], group_total[group]);
      end

      for (int lane = 0; lane < LANES; lane++) begin
        below[lane] = add_thermometer(group_below[lane / GROUP], local_below[lane]);
      end
    end

    // First lane of the bank, kept shallow for the queue bypass
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        first[lane] = remaining[lane] & ~|(remaining & ((LANES'(1) << lane) - 1'b1));
      end
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        taken[bank][lane] = remaining[lane] & ~below[lane][room];
      end
      for (int port = 0; port < PORTS; port++) begin
        port_valid[port] = group_below[GROUPS][port+1] & (room > ROOM_WIDTH'(port));
      end
      left = |(remaining & ~taken[bank]);
    end

    // Port data
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      logic [LANES-1:0]      port_select;
      logic [LANE_WIDTH-1:0] port_lane;
      logic [ADDR_WIDTH-1:0] port_address;
      logic [BIT_WIDTH-1:0]  port_bit;

      if (port == 0) begin : g_first
        assign port_select = first;
      end else begin : g_rank
        always_comb begin
          for (int lane = 0; lane < LANES; lane++) begin
            port_select[lane] = remaining[lane] & below[lane][port] & ~below[lane][port+1];
          end
        end
      end

      always_comb begin
        port_lane    = '0;
        port_address = '0;
        port_bit     = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (port_select[lane]) begin
            port_lane    = port_lane    | LANE_WIDTH'(lane);
            port_address = port_address | active_position[lane][BIT_WIDTH +: ADDR_WIDTH];
            port_bit     = port_bit     | active_position[lane][BIT_WIDTH-1:0];
          end
        end
      end

      // The bank's last probe of the bundle closes its part in the return
      if (port == PORTS - 1) begin : g_final
        assign enqueue_last[SLOT + port] = port_valid[port] & ~left;
      end else begin : g_inner
        assign enqueue_last[SLOT + port] = port_valid[port] & ~port_valid[port+1] & ~left;
      end

      assign enqueue_valid[SLOT + port]                              = port_valid[port];
      assign enqueue_lane[(SLOT + port)*LANE_WIDTH +: LANE_WIDTH]    = port_lane;
      assign enqueue_address[(SLOT + port)*ADDR_WIDTH +: ADDR_WIDTH] = port_address;
      assign enqueue_bit[(SLOT + port)*BIT_WIDTH +: BIT_WIDTH]       = port_bit;
    end
  end

  always_comb begin
    remaining_next = active_remaining;
    for (int bank = 0; bank < BANKS; bank++) begin
      remaining_next = remaining_next & ~taken[bank];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(lane_valid && capture_valid && !capture_done && !hold_push))
        else $error("bundle broadcast without a lane buffer credit");
    end
  end

endmodule
