// ----------------------------------------------------------------------------
// fxu_merge.sv
// Flit FIFO, merge engine and clear sweep
// ----------------------------------------------------------------------------

module fxu_merge
  import fxu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Flit word from the forward path
  input  logic                          flit_valid,
  input  logic [WORD_WIDTH-1:0]         flit_data,
  input  logic [SOURCE_WIDTH-1:0]       flit_source,
  input  logic [INDEX_WIDTH-1:0]        flit_index,
  input  logic                          flit_parity,
  input  logic                          flit_sparse,
  input  logic                          flit_last,
  output logic                          flit_credit,

  // Completion state
  input  logic [2*SOURCES-1:0]          source_mask,
  input  logic [1:0]                    mask_full,
  input  logic [1:0]                    clear_start,
  output logic                          written,
  output logic [SOURCE_WIDTH-1:0]       written_source,
  output logic                          written_parity,
  output logic                          duplicate,

  // SRAM access
  output logic                          merge_select,
  output logic                          merge_write,
  output logic [BANK_WIDTH-1:0]         merge_bank,
  output logic                          merge_parity,
  output logic [ADDR_WIDTH-1:0]         merge_address,
  output logic [WORD_WIDTH-1:0]         merge_data,
  input  logic [WORD_WIDTH-1:0]         merge_read_data,

  // Clear sweep
  output logic [1:0]                    clear_active,
  output logic [2*ADDR_WIDTH-1:0]       clear_address
);

  localparam int BIT_WIDTH           = $clog2(WORD_WIDTH);
  localparam int STORE_DEPTH         = FLIT_FIFO_DEPTH - 1;
  localparam int STORE_POINTER_WIDTH = $clog2(STORE_DEPTH);
  localparam int STORE_COUNT_WIDTH   = $clog2(STORE_DEPTH + 1);
  localparam int FLIT_BITS           = WORD_WIDTH + SOURCE_WIDTH + INDEX_WIDTH + 3;

  // Sparse message fields
  localparam int MESSAGE_WIDTH = 32;
  localparam int VALID_BIT     = 31;
  localparam int ADDRESS_LSB   = 9;

  function automatic logic [STORE_POINTER_WIDTH-1:0] increment(
    input logic [STORE_POINTER_WIDTH-1:0] pointer
  );
    return (pointer == STORE_POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ==========================================================================
  // Flit FIFO
  // ==========================================================================

  // The capture register is the FIFO's first entry and takes the ports with
  // no logic in front; every other flit waits in the store behind it.
  logic                 capture_arrived;
  logic                 capture_held;
  logic                 capture_valid;
  logic                 capture_clock;
  logic [FLIT_BITS-1:0] capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_arrived <= 1'b0;
    end else begin
      capture_arrived <= flit_valid;
    end
  end

  fxu_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (flit_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= {flit_last, flit_sparse, flit_parity, flit_index, flit_source, flit_data};
  end

  assign capture_valid = capture_arrived | capture_held;

  logic [FLIT_BITS-1:0]           store_entry [STORE_DEPTH];
  logic [STORE_POINTER_WIDTH-1:0] store_write;
  logic [STORE_POINTER_WIDTH-1:0] store_read;
  logic [STORE_COUNT_WIDTH-1:0]   store_count;
  logic                           store_full;
  logic                           head_in_store;
  logic                           store_pop;
  logic                           capture_pop;
  logic                           capture_move;
  logic                           pop;

  assign store_full    = store_count == STORE_COUNT_WIDTH'(STORE_DEPTH);
  assign head_in_store = store_count != '0;
  assign store_pop     = pop & head_in_store;
  assign capture_pop   = pop & ~head_in_store;
  assign capture_move  = capture_valid & ~capture_pop & (~store_full | store_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_held <= 1'b0;
      store_write  <= '0;
      store_read   <= '0;
      store_count  <= '0;
      flit_credit  <= 1'b0;
    end else begin
      capture_held <= capture_valid & ~capture_pop & ~capture_move;
      if (capture_move) begin
        store_write <= increment(store_write);
      end
      if (store_pop) begin
        store_read <= increment(store_read);
      end
      store_count <= store_count + STORE_COUNT_WIDTH'(capture_move) - STORE_COUNT_WIDTH'(store_pop);
      flit_credit <= pop;
    end
  end

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic                 entry_clock;
    logic [FLIT_BITS-1:0] stored;

    fxu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (capture_move && (store_write == STORE_POINTER_WIDTH'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= capture;
    end

    assign store_entry[entry] = stored;
  end

  // ==========================================================================
  // Head flit
  // ==========================================================================

  logic [FLIT_BITS-1:0]    head;
  logic                    head_valid;
  logic [WORD_WIDTH-1:0]   head_data;
  logic [SOURCE_WIDTH-1:0] head_source;
  logic [INDEX_WIDTH-1:0]  head_index;
  logic                    head_parity;
  logic                    head_sparse;
  logic                    head_last;

  assign head       = head_in_store ? store_entry[store_read] : capture;
  assign head_valid = head_in_store | capture_valid;

  assign {head_last, head_sparse, head_parity, head_index, head_source, head_data} = head;

  // ==========================================================================
  // Handling rules
  // ==========================================================================

  logic                    operation_valid;
  logic                    operation_final;
  logic                    operation_last;
  logic                    operation_parity;
  logic                    engine_ready;
  logic                    head_blocked;
  logic                    head_written;
  logic                    take;
  logic                    drop;

  // A flit waits while a last flit of its parity is still in the engine,
  // because that flit sets its mask bit only with its final write.
  assign head_blocked = clear_active[head_parity]
                      | mask_full[head_parity]
                      | (operation_valid & operation_last & (operation_parity == head_parity));
  assign head_written = source_mask[{head_parity, head_source}];
  assign engine_ready = ~operation_valid | operation_final;

  assign drop = head_valid & ~head_blocked & head_written;
  assign take = head_valid & ~head_blocked & ~head_written & engine_ready;
  assign pop  = drop | take;

  assign duplicate = drop & head_last;

  // ==========================================================================
  // Merge operation
  // ==========================================================================

  // A sparse flit runs four phases on one bank: read 1, read 2, write 1,
  // write 2. A dense flit writes in its only phase.
  logic                    operation_clock;
  logic [1:0]              phase;
  logic                    operation_sparse;
  logic [SOURCE_WIDTH-1:0] operation_source;
  logic [ADDR_WIDTH-1:0]   address_first;
  logic [ADDR_WIDTH-1:0]   address_second;
  logic [BIT_WIDTH-1:0]    bit_first;
  logic [BIT_WIDTH-1:0]    bit_second;
  logic                    valid_first;
  logic                    valid_second;
  logic                    same_word;

  logic [ADDR_WIDTH-1:0]   head_address_first;
  logic [ADDR_WIDTH-1:0]   head_address_second;
  logic                    head_valid_first;
  logic                    head_valid_second;

  assign head_address_first  = head_sparse
                             ? head_data[ADDRESS_LSB +: ADDR_WIDTH]
                             : {head_source[1:0], head_index};
  assign head_address_second = head_data[MESSAGE_WIDTH + ADDRESS_LSB +: ADDR_WIDTH];
  assign head_valid_first    = ~head_sparse | head_data[VALID_BIT];
  assign head_valid_second   = head_data[MESSAGE_WIDTH + VALID_BIT];

  assign operation_final = ~operation_sparse | (phase == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      operation_valid <= 1'b0;
      phase           <= '0;
    end else begin
      operation_valid <= take | (operation_valid & ~operation_final);
      phase           <= take ? 2'd0 : phase + 2'(operation_valid);
    end
  end

  fxu_clock_gate u_operation_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (operation_clock)
  );

  always_ff @(posedge operation_clock) begin
    operation_sparse <= head_sparse;
    operation_last   <= head_last;
    operation_parity <= head_parity;
    operation_source <= head_source;
    address_first    <= head_address_first;
    address_second   <= head_address_second;
    bit_first        <= head_data[BIT_WIDTH-1:0];
    bit_second       <= head_data[MESSAGE_WIDTH +: BIT_WIDTH];
    valid_first      <= head_valid_first;
    valid_second     <= head_valid_second;
    same_word        <= head_valid_first & (head_address_first == head_address_second);
  end

  // ==========================================================================
  // Write word
  // ==========================================================================

  // Read 2 sees the word before write 1. A second vertex in the same word
  // takes the pending write word instead of the SRAM data.
  logic                  word_clock;
  logic                  word_load;
  logic [WORD_WIDTH-1:0] write_word;
  logic [WORD_WIDTH-1:0] modify_base;
  logic [WORD_WIDTH-1:0] modify_bit;
  logic [WORD_WIDTH-1:0] word_next;

  assign word_load = (take & ~head_sparse)
                   | (operation_valid & (phase == 2'd1) & valid_first)
                   | (operation_valid & (phase == 2'd2) & valid_second);

  assign modify_base = ((phase == 2'd2) && same_word) ? write_word : merge_read_data;
  assign modify_bit  = WORD_WIDTH'(1) << ((phase == 2'd1) ? bit_first : bit_second);
  assign word_next   = take ? head_data : (modify_base | modify_bit);

  fxu_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    write_word <= word_next;
  end

  // ==========================================================================
  // SRAM access
  // ==========================================================================

  assign merge_select  = operation_valid & (phase[0] ? valid_second : valid_first);
  assign merge_write   = ~operation_sparse | phase[1];
  assign merge_bank    = operation_source[SOURCE_WIDTH-1 -: BANK_WIDTH];
  assign merge_parity  = operation_parity;
  assign merge_address = phase[0] ? address_second : address_first;
  assign merge_data    = write_word;

  assign written        = operation_valid & operation_final & operation_last;
  assign written_source = operation_source;
  assign written_parity = operation_parity;

  // ==========================================================================
  // Clear sweep
  // ==========================================================================

  // Both images are swept after reset.
  for (genvar parity = 0; parity < 2; parity++) begin : g_clear
    logic [ADDR_WIDTH-1:0] sweep_address;

    always_ff @(posedge clk) begin
      if (reset) begin
        clear_active[parity] <= 1'b1;
        sweep_address        <= '0;
      end else begin
        if (clear_start[parity]) begin
          clear_active[parity] <= 1'b1;
        end else if (sweep_address == '1) begin
          clear_active[parity] <= 1'b0;
        end
        sweep_address <= sweep_address + ADDR_WIDTH'(clear_active[parity]);
      end
    end

    assign clear_address[parity*ADDR_WIDTH +: ADDR_WIDTH] = sweep_address;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(flit_valid && capture_valid && store_full && !store_pop))
        else $error("flit delivered without a FIFO credit");
    end
  end

endmodule
