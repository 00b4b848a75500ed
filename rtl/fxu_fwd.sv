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
  // Ring stages
  // ==========================================================================
  logic [STAGE_WIDTH-1:0] rx_flit;
  logic [STAGE_WIDTH-1:0] west_flit;
  logic [STAGE_WIDTH-1:0] middle_flit;
  logic [STAGE_WIDTH-1:0] east_flit;
  logic                   west_valid;
  logic                   west_ready;
  logic                   middle_valid;
  logic                   middle_ready;

  assign rx_flit = {rx_last, rx_sparse, rx_parity, rx_index, rx_source, rx_data};

  // E0 takes a flit only with a credit in every slice, so its ready is rx_ready
  fxu_skid_buffer #(
    .WIDTH (STAGE_WIDTH)
  ) u_stage_west (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .accept_enable (credit_ok),
    .in_valid      (rx_valid & forward),
    .in_ready      (rx_ready),
    .in_data       (rx_flit),
    .out_valid     (west_valid),
    .out_ready     (west_ready),
    .out_data      (west_flit)
  );

  fxu_skid_buffer #(
    .WIDTH (STAGE_WIDTH)
  ) u_stage_middle (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .accept_enable (1'b1),
    .in_valid      (west_valid),
    .in_ready      (west_ready),
    .in_data       (west_flit),
    .out_valid     (middle_valid),
    .out_ready     (middle_ready),
    .out_data      (middle_flit)
  );

  fxu_skid_buffer #(
    .WIDTH (STAGE_WIDTH)
  ) u_stage_east (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .accept_enable (1'b1),
    .in_valid      (middle_valid),
    .in_ready      (middle_ready),
    .in_data       (middle_flit),
    .out_valid     (tx_valid),
    .out_ready     (tx_ready),
    .out_data      (east_flit)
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
  // Misplaced message filter
  // ==========================================================================
  logic [MESSAGES-1:0]   misplaced;
  logic [FLIT_WIDTH-1:0] kept_data;

  always_comb begin
    kept_data = rx_data;
    for (int m = 0; m < MESSAGES; m++) begin
      misplaced[m] = rx_sparse
                   & rx_data[MESSAGE_WIDTH*m + 31]
                   & ((rx_data[MESSAGE_WIDTH*m + 6 +: SLICE_WIDTH] != SLICE_WIDTH'(m / 2))
                   | (rx_data[MESSAGE_WIDTH*m + 15 +: SOURCE_WIDTH] != rx_source));
      kept_data[MESSAGE_WIDTH*m + 31] = rx_data[MESSAGE_WIDTH*m + 31] & ~misplaced[m];
    end
  end

  // ==========================================================================
  // West stripe register, cycle 1
  // ==========================================================================
  logic                    stripe_valid;
  logic [FLIT_WIDTH-1:0]   stripe_data;
  logic [SOURCE_WIDTH-1:0] stripe_source;
  logic [INDEX_WIDTH-1:0]  stripe_index;
  logic                    stripe_parity;
  logic                    stripe_sparse;
  logic                    stripe_last;
  logic [MESSAGES-1:0]     stripe_misplaced;
  logic                    stripe_clk;

  fxu_clock_gate u_stripe_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (stripe_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stripe_valid     <= 1'b0;
      stripe_misplaced <= '0;
    end else begin
      stripe_valid     <= accept;
      stripe_misplaced <= accept ? misplaced : '0;
    end
  end

  always_ff @(posedge stripe_clk) begin
    stripe_data   <= kept_data;
    stripe_source <= rx_source;
    stripe_index  <= rx_index;
    stripe_parity <= rx_parity;
    stripe_sparse <= rx_sparse;
    stripe_last   <= rx_last;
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
      spine_data[WORD_WIDTH*e +: WORD_WIDTH] <= stripe_data[WORD_WIDTH*(4*(e/2) + 2 + e%2) +: WORD_WIDTH];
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
      assign flit_data[WORD_WIDTH*s +: WORD_WIDTH]        = stripe_data[WORD_WIDTH*s +: WORD_WIDTH];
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
  // A dense flit counts every data bit and a sparse one only the valid bits
  // left after the filter. Counts reach fxu_modectl in cycle 4.
  logic [FLIT_WIDTH-1:0] counted_bits;
  logic [GROUPS*5-1:0]   group_ones;
  logic                  group_valid;
  logic                  group_parity;
  logic [31:0]           quarter_ones;
  logic                  quarter_valid;
  logic                  quarter_parity;

  always_comb begin
    for (int i = 0; i < FLIT_WIDTH; i++) begin
      counted_bits[i] = stripe_data[i] & (~stripe_sparse | (i % MESSAGE_WIDTH == 31));
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_ones[5*g +: 5] <= ones_of_16(counted_bits[16*g +: 16]);
    end
    group_parity <= stripe_parity;
    for (int q = 0; q < 4; q++) begin
      quarter_ones[8*q +: 8] <= sum_of_8(group_ones[40*q +: 40]);
    end
    quarter_parity <= group_parity;
    count_ones     <= 10'(quarter_ones[7:0]) + 10'(quarter_ones[15:8]) + 10'(quarter_ones[23:16]) + 10'(quarter_ones[31:24]);
    count_parity   <= quarter_parity;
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
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (credits[s] <= CREDIT_WIDTH'(FLIT_FIFO_DEPTH));
        assert (!accept || credits[s] != '0);
      end
    end
  end

endmodule
