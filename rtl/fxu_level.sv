// ----------------------------------------------------------------------------
// fxu_level.sv
// Completion masks, clear start and bank release
// ----------------------------------------------------------------------------

module fxu_level
  import fxu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // Merge events
  input  logic                          written,
  input  logic [SOURCE_WIDTH-1:0]       written_source,
  input  logic                          written_parity,
  input  logic                          duplicate,

  // Level end returned, by parity
  input  logic [1:0]                    level_returned,

  // Completion state
  output logic [2*SOURCES-1:0]          source_mask,
  output logic [1:0]                    mask_full,
  output logic [1:0]                    clear_start,
  output logic [BANKS*2-1:0]            bank_release,

  // Level status
  output logic [1:0]                    lvl_complete,
  output logic                          lvl_duplicate
);

  // ==========================================================================
  // Completion masks
  // ==========================================================================

  logic [1:0][SOURCES-1:0] mask;
  logic [1:0][SOURCES-1:0] mask_next;
  logic [1:0]              level_ended;

  for (genvar parity = 0; parity < 2; parity++) begin : g_mask
    logic [SOURCES-1:0] set;

    always_comb begin
      for (int source = 0; source < SOURCES; source++) begin
        set[source] = written && (written_parity == 1'(parity)) && (written_source == SOURCE_WIDTH'(source));
      end
    end

    assign mask_next[parity] = clear_start[parity] ? '0 : (mask[parity] | set);
  end

  // The complete flag is a register of its own and drives lvl_complete and
  // the release terms straight from a flip-flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      mask         <= '0;
      lvl_complete <= '0;
    end else begin
      mask <= mask_next;
      for (int parity = 0; parity < 2; parity++) begin
        lvl_complete[parity] <= &mask_next[parity];
      end
    end
  end

  assign source_mask = mask;
  assign mask_full   = lvl_complete;

  // ==========================================================================
  // Clear start
  // ==========================================================================

  assign clear_start = level_ended & mask_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      level_ended <= '0;
    end else begin
      level_ended <= (level_ended | level_returned) & ~clear_start;
    end
  end

  // ==========================================================================
  // Bank release
  // ==========================================================================

  // One term per bank and parity: this revision releases a bank when the
  // whole image is complete.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_release
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      assign bank_release[2*bank + parity] = mask_full[parity];
    end
  end

  // ==========================================================================
  // Duplicates
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      lvl_duplicate <= 1'b0;
    end else begin
      lvl_duplicate <= duplicate;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(written && clear_start[written_parity]))
        else $error("last flit written into an image being cleared");
    end
  end

endmodule
