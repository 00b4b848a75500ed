// ----------------------------------------------------------------------------
// fxu_fwd.sv
// Ring path, flit striping and frontier count feed
// ----------------------------------------------------------------------------

module fxu_fwd
  import fxu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [SOURCE_WIDTH-1:0]           chip_id,

  // Ring receive
  input  logic                              rx_valid,
  output logic                              rx_ready,
  input  logic [FLIT_WIDTH-1:0]             rx_data,
  input  logic [SOURCE_WIDTH-1:0]           rx_source,
  input  logic [INDEX_WIDTH-1:0]            rx_index,
  input  logic                              rx_parity,
  input  logic                              rx_sparse,
  input  logic                              rx_last,

  // Ring transmit
  output logic                              tx_valid,
  input  logic                              tx_ready,
  output logic [FLIT_WIDTH-1:0]             tx_data,
  output logic [SOURCE_WIDTH-1:0]           tx_source,
  output logic [INDEX_WIDTH-1:0]            tx_index,
  output logic                              tx_parity,
  output logic                              tx_sparse,
  output logic                              tx_last,

  // Flit words to the slices
  output logic [SLICES-1:0]                 flit_valid,
  output logic [SLICES*WORD_WIDTH-1:0]      flit_data,
  output logic [SLICES*SOURCE_WIDTH-1:0]    flit_source,
  output logic [SLICES*INDEX_WIDTH-1:0]     flit_index,
  output logic [SLICES-1:0]                 flit_parity,
  output logic [SLICES-1:0]                 flit_sparse,
  output logic [SLICES-1:0]                 flit_last,
  input  logic [SLICES-1:0]                 flit_credit,

  // Frontier count feed
  output logic                              count_valid,
  output logic                              count_parity,
  output logic [9:0]                        count_ones,
  output logic [4:0]                        misplaced_messages
);

  localparam int HEADER_WIDTH  = SOURCE_WIDTH + INDEX_WIDTH + 3;
  localparam int STAGE_WIDTH   = FLIT_WIDTH + HEADER_WIDTH;
  localparam int MESSAGE_WIDTH = FLIT_WIDTH / MESSAGES;
  localparam int EAST_SLICES   = SLICES / 2;
  localparam int GROUPS        = FLIT_WIDTH / 16;
  localparam int CREDIT_WIDTH  = $clog2(FLIT_FIFO_DEPTH + 1);
  localparam int SELECT_COPIES = 8;
  localparam int SELECT_GROUP  = (STAGE_WIDTH + SELECT_COPIES - 1) / SELECT_COPIES;

  // ==========================================================================
  // Popcount helpers
  // ==========================================================================
  function automatic logic [4:0] ones_of_16(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  function automatic logic [7:0] sum_of_8(input logic [39:0] values);
    logic [5:0] pairs [4];
    logic [6:0] quads [2];
    for (int i = 0; i < 4; i++) begin
      pairs[i] = {1'b0, values[10*i +: 5]} + {1'b0, values[10*i+5 +: 5]};
    end
    for (int i = 0; i < 2; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    return {1'b0, quads[0]} + {1'b0, quads[1]};
  endfunction

  // ==========================================================================
  // Acceptance and forward rule
  // ==========================================================================
  logic                    accept;
  logic                    forward;
  logic [SOURCE_WIDTH-1:0] downstream_id;
  logic                    credit_ok;

  assign downstream_id = chip_id + SOURCE_WIDTH'(1);
  assign forward       = rx_source != downstream_id;
  assign accept        = rx_valid & rx_ready;

  // ==========================================================================
  // Misplaced messages
  // ==========================================================================
  // Judged at the port. The slices and the count see the flit with these
  // messages dropped, and the ring forwards it unchanged.
  logic [MESSAGES-1:0] misplaced;

  always_comb begin
    for (int m = 0; m < MESSAGES; m++) begin
      misplaced[m] = rx_sparse
                   & rx_data[MESSAGE_WIDTH*m + 31]
                   & ((rx_data[MESSAGE_WIDTH*m + 6 +: SLICE_WIDTH] != SLICE_WIDTH'(m / 2))
                   | (rx_data[MESSAGE_WIDTH*m + 15 +: SOURCE_WIDTH] != rx_source));
    end
  end

  // ==========================================================================
  // Stripe register and west stage (E0)
  // ==========================================================================
  // The stripe register takes every accepted flit for the west slices, the
  // count and the ring. A flit that the middle stage has not taken by the
  // next acceptance moves to the held register, which then heads the ring.
  // rx_ready is low while both hold a flit still to be forwarded.
  logic [STAGE_WIDTH-1:0]  rx_flit;
  logic                    stripe_valid;
  logic                    stripe_pending;
  logic                    stripe_pending_next;
  logic [STAGE_WIDTH-1:0]  stripe_flit;
  logic [MESSAGES-1:0]     stripe_misplaced;
  logic                    stripe_clk;
  logic                    held_valid;
  logic                    held_valid_next;
  logic                    held_load;
  logic [STAGE_WIDTH-1:0]  held_flit;
  logic                    held_clk;
  logic                    west_valid;
  logic                    west_ready;
  logic [STAGE_WIDTH-1:0]  west_flit;

  assign rx_flit = {rx_last, rx_sparse, rx_parity, rx_index, rx_source, rx_data};

  assign held_load           = accept & stripe_pending & ~held_valid & ~west_ready;
  assign held_valid_next     = held_valid ? ~west_ready : held_load;
  assign stripe_pending_next = accept ? forward : stripe_pending & (held_valid | ~west_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      stripe_valid     <= 1'b0;
      stripe_pending   <= 1'b0;
      stripe_misplaced <= '0;
      held_valid       <= 1'b0;
      rx_ready         <= 1'b0;
    end else begin
      stripe_valid     <= accept;
      stripe_pending   <= stripe_pending_next;
      stripe_misplaced <= accept ? misplaced : '0;
      held_valid       <= held_valid_next;
      rx_ready         <= credit_ok & ~(held_valid_next & stripe_pending_next);
    end
  end

  fxu_clock_gate u_stripe_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (stripe_clk)
  );

  fxu_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (held_load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge stripe_clk) begin
    stripe_flit <= rx_flit;
  end

  always_ff @(posedge held_clk) begin
    held_flit <= stripe_flit;
  end

  // Copies of held_valid each select one group of the flit's bits, for the
  // same reason as in the skid stages: one register had a fanout of 525
  // multiplexers. The keep attribute stops synthesis from merging them.
  logic [SELECT_COPIES-1:0] held_select;

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : held_select_copy
    logic select;

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        select <= 1'b0;
      end else begin
        select <= held_valid_next;
      end
    end

    assign held_select[copy] = select;
  end

  assign west_valid = held_valid | stripe_pending;

  // The middle stage takes a copy of west_valid of its own. With the west
  // stage's registers, synthesis built one push term for both stages at
  // the west edge, and the middle stage's select then made a round trip
  // of about 580 um in one cycle.
  logic west_valid_copy;

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      west_valid_copy <= 1'b0;
    end else begin
      west_valid_copy <= held_valid_next | stripe_pending_next;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < STAGE_WIDTH; bit_index++) begin
      west_flit[bit_index] = held_select[bit_index / SELECT_GROUP] ? held_flit[bit_index]
                                                                  : stripe_flit[bit_index];
    end
  end

  // ==========================================================================
  // Middle and east stages (E1, E2)
  // ==========================================================================
  logic [STAGE_WIDTH-1:0] middle_flit;
  logic [STAGE_WIDTH-1:0] east_flit;
  logic                   middle_valid;
  logic                   middle_ready;

  fxu_skid_buffer #(
    .WIDTH         (STAGE_WIDTH),
    .SELECT_COPIES (SELECT_COPIES)
  ) u_stage_middle (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (west_valid_copy),
    .in_ready  (west_ready),
    .in_data   (west_flit),
    .out_valid (middle_valid),
    .out_ready (middle_ready),
    .out_data  (middle_flit)
  );

  fxu_skid_buffer #(
    .WIDTH         (STAGE_WIDTH),
    .SELECT_COPIES (SELECT_COPIES)
  ) u_stage_east (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (middle_valid),
    .in_ready  (middle_ready),
    .in_data   (middle_flit),
    .out_valid (tx_valid),
    .out_ready (tx_ready),
    .out_data  (east_flit)
  );

  assign {tx_last, tx_sparse, tx_parity, tx_index, tx_source, tx_data} = east_flit;

  // ==========================================================================
  // Flit credits
  // ==========================================================================
  logic [SLICES-1:0]       credit_return;
  logic [CREDIT_WIDTH-1:0] credits      [SLICES];
  logic [CREDIT_WIDTH-1:0] credits_next [SLICES];

  always_comb begin
    credit_ok = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      credits_next[s] = credits[s] - CREDIT_WIDTH'(accept) + CREDIT_WIDTH'(credit_return[s]);
      credit_ok       = credit_ok & (credits_next[s] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= CREDIT_WIDTH'(FLIT_FIFO_DEPTH);
      end
    end else begin
      credit_return <= flit_credit;
      for (int s = 0; s < SLICES; s++) begin
        credits[s] <= credits_next[s];
      end
    end
  end

  // ==========================================================================
  // Kept messages, cycle 1
  // ==========================================================================
  logic [FLIT_WIDTH-1:0]   stripe_data;
  logic [SOURCE_WIDTH-1:0] stripe_source;
  logic [INDEX_WIDTH-1:0]  stripe_index;
  logic                    stripe_parity;
  logic                    stripe_sparse;
  logic                    stripe_last;
  logic [MESSAGES-1:0]     kept_messages;
  logic [FLIT_WIDTH-1:0]   kept_data;

  assign {stripe_last, stripe_sparse, stripe_parity, stripe_index, stripe_source, stripe_data} = stripe_flit;

  always_comb begin
    kept_data = stripe_data;
    for (int m = 0; m < MESSAGES; m++) begin
      kept_messages[m]                = stripe_sparse & stripe_data[MESSAGE_WIDTH*m + 31] & ~stripe_misplaced[m];
      kept_data[MESSAGE_WIDTH*m + 31] = stripe_data[MESSAGE_WIDTH*m + 31] & ~stripe_misplaced[m];
    end
  end

  // ==========================================================================
  // Mid-spine stripe register, cycle 2
  // ==========================================================================
  logic                               spine_valid;
  logic [EAST_SLICES*WORD_WIDTH-1:0]  spine_data;
  logic [SOURCE_WIDTH-1:0]            spine_source;
  logic [INDEX_WIDTH-1:0]             spine_index;
  logic                               spine_parity;
  logic                               spine_sparse;
  logic                               spine_last;
  logic                               spine_clk;

  fxu_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (stripe_valid),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= stripe_valid;
    end
  end

  // East word e belongs to slice 4 (e / 2) + 2 + e mod 2
  always_ff @(posedge spine_clk) begin
    for (int e = 0; e < EAST_SLICES; e++) begin
      spine_data[WORD_WIDTH*e +: WORD_WIDTH] <= kept_data[WORD_WIDTH*(4*(e/2) + 2 + e%2) +: WORD_WIDTH];
    end
    spine_source <= stripe_source;
    spine_index  <= stripe_index;
    spine_parity <= stripe_parity;
    spine_sparse <= stripe_sparse;
    spine_last   <= stripe_last;
  end

  // ==========================================================================
  // Slice outputs
  // ==========================================================================
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    if (s % 4 < 2) begin : g_west
      assign flit_valid[s]                                = stripe_valid;
      assign flit_data[WORD_WIDTH*s +: WORD_WIDTH]        = kept_data[WORD_WIDTH*s +: WORD_WIDTH];
      assign flit_source[SOURCE_WIDTH*s +: SOURCE_WIDTH]  = stripe_source;
      assign flit_index[INDEX_WIDTH*s +: INDEX_WIDTH]     = stripe_index;
      assign flit_parity[s]                               = stripe_parity;
      assign flit_sparse[s]                               = stripe_sparse;
      assign flit_last[s]                                 = stripe_last;
    end else begin : g_east
      localparam int EAST_WORD = 2 * (s / 4) + s % 4 - 2;
      assign flit_valid[s]                                = spine_valid;
      assign flit_data[WORD_WIDTH*s +: WORD_WIDTH]        = spine_data[WORD_WIDTH*EAST_WORD +: WORD_WIDTH];
      assign flit_source[SOURCE_WIDTH*s +: SOURCE_WIDTH]  = spine_source;
      assign flit_index[INDEX_WIDTH*s +: INDEX_WIDTH]     = spine_index;
      assign flit_parity[s]                               = spine_parity;
      assign flit_sparse[s]                               = spine_sparse;
      assign flit_last[s]                                 = spine_last;
    end
  end

  // ==========================================================================
  // Frontier count pipeline
  // ==========================================================================
  // Every data bit is summed, and for a sparse flit the last stage takes the
  // number of kept messages instead. Counts reach fxu_modectl in cycle 4.
  logic [GROUPS*5-1:0] group_ones;
  logic                group_valid;
  logic                group_parity;
  logic                group_sparse;
  logic [4:0]          group_messages;
  logic [31:0]         quarter_ones;
  logic                quarter_valid;
  logic                quarter_parity;
  logic                quarter_sparse;
  logic [4:0]          quarter_messages;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_ones[5*g +: 5] <= ones_of_16(stripe_data[16*g +: 16]);
    end
    group_parity     <= stripe_parity;
    group_sparse     <= stripe_sparse;
    group_messages   <= ones_of_16(kept_messages);
    for (int q = 0; q < 4; q++) begin
      quarter_ones[8*q +: 8] <= sum_of_8(group_ones[40*q +: 40]);
    end
    quarter_parity   <= group_parity;
    quarter_sparse   <= group_sparse;
    quarter_messages <= group_messages;
    if (quarter_sparse) begin
      count_ones <= 10'(quarter_messages);
    end else begin
      count_ones <= 10'(quarter_ones[7:0]) + 10'(quarter_ones[15:8]) + 10'(quarter_ones[23:16]) + 10'(quarter_ones[31:24]);
    end
    count_parity     <= quarter_parity;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid        <= 1'b0;
      quarter_valid      <= 1'b0;
      count_valid        <= 1'b0;
      misplaced_messages <= '0;
    end else begin
      group_valid        <= stripe_valid;
      quarter_valid      <= group_valid;
      count_valid        <= quarter_valid;
      misplaced_messages <= ones_of_16(stripe_misplaced);
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================
  // The registers power up in any state, so the checks start once a reset
  // has reached this block. The flag drives nothing but the checks.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (credits[s] <= CREDIT_WIDTH'(FLIT_FIFO_DEPTH));
        assert (!accept || credits[s] != '0);
      end
      assert (!(held_valid && stripe_pending && accept));
      assert (held_select == {SELECT_COPIES{held_valid}});
      assert (west_valid_copy == west_valid);
    end
  end

endmodule
