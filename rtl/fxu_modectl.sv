// ----------------------------------------------------------------------------
// fxu_modectl.sv
// Frontier count, mode decision and level tracking
// ----------------------------------------------------------------------------

module fxu_modectl
  import fxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Frontier count feed
  input  logic                  count_valid,
  input  logic                  count_parity,
  input  logic [9:0]            count_ones,
  input  logic [4:0]            misplaced_messages,

  // Slice status
  input  logic [SLICES*2-1:0]   lvl_complete,
  input  logic                  lvl_duplicate,

  // Probe input: the level end pulse comes in the cycle of acceptance and
  // ends the level of probe_parity
  input  logic                  level_end,
  input  logic                  probe_parity,

  // Register file
  input  logic [19:0]           threshold_dense,
  input  logic [19:0]           threshold_sparse,
  input  logic                  clear_misplaced,
  input  logic                  clear_duplicate,
  output logic [4:0]            status,
  output logic [19:0]           frontier_count,
  output logic [15:0]           level_count,
  output logic [15:0]           misplaced_count,
  output logic [15:0]           duplicate_count,

  // Probe stream status
  output logic                  probe_frontier_done,
  output logic                  probe_mode_dense
);

  localparam logic [19:0] DENSE_RESET  = 20'h08000;
  localparam logic [19:0] SPARSE_RESET = 20'h01000;

  // ==========================================================================
  // Slice status capture
  // ==========================================================================
  logic [SLICES*2-1:0] complete_bits;
  logic                duplicate_seen;
  logic [1:0]          complete_all;
  logic [1:0]          complete_before;
  logic [1:0]          complete_rise;
  logic [SLICES-1:0]   slice_complete [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        slice_complete[p][s] = complete_bits[2*s + p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_bits   <= '0;
      duplicate_seen  <= 1'b0;
      complete_all    <= '0;
      complete_before <= '0;
    end else begin
      complete_bits   <= lvl_complete;
      duplicate_seen  <= lvl_duplicate;
      complete_all    <= {&slice_complete[1], &slice_complete[0]};
      complete_before <= complete_all;
    end
  end

  assign complete_rise = complete_all & ~complete_before;

  // ==========================================================================
  // Frontier counts and mode decision
  // ==========================================================================
  // Images of both parities never complete in one cycle under the system
  // rules. Should they, parity 0 is decided and the rise of parity 1 is lost.
  logic [19:0] frontier   [2];
  logic [9:0]  arriving   [2];
  logic [19:0] active_dense;
  logic [19:0] active_sparse;
  logic        decide;
  logic        decide_parity;
  logic [19:0] decided_count;
  logic        dense_next;

  assign decide        = |complete_rise;
  assign decide_parity = ~complete_rise[0];
  assign decided_count = frontier[decide_parity];
  assign dense_next    = probe_mode_dense ? (decided_count >= active_sparse) : (decided_count >= active_dense);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      arriving[p] = (count_valid && count_parity == 1'(p)) ? count_ones : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frontier[0]      <= '0;
      frontier[1]      <= '0;
      frontier_count   <= '0;
      probe_mode_dense <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (decide && decide_parity == 1'(p)) begin
          frontier[p] <= 20'(arriving[p]);
        end else begin
          frontier[p] <= frontier[p] + 20'(arriving[p]);
        end
      end
      if (decide) begin
        frontier_count   <= decided_count;
        probe_mode_dense <= dense_next;
      end
    end
  end

  // ==========================================================================
  // Level boundary
  // ==========================================================================
  // The level end comes from the probe port in its cycle of acceptance, so
  // the level count takes it one cycle later from a register, which keeps
  // the incrementer's carry chain off the port's path.
  logic level_end_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_dense   <= DENSE_RESET;
      active_sparse  <= SPARSE_RESET;
      level_end_seen <= 1'b0;
    end else begin
      if (level_end) begin
        active_dense  <= threshold_dense;
        active_sparse <= threshold_sparse;
      end
      level_end_seen <= level_end;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      level_count <= '0;
    end else if (level_end_seen) begin
      level_count <= level_count + 16'd1;
    end
  end

  // ==========================================================================
  // Stale marks and frontier done
  // ==========================================================================
  // A stale image stays marked until every slice has shown it incomplete,
  // which each slice does from the start of its clear.
  logic [1:0]        stale;
  logic [SLICES-1:0] shown_incomplete [2];
  logic [SLICES-1:0] shown_next       [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      shown_next[p] = shown_incomplete[p] | ~slice_complete[p];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stale               <= '0;
      shown_incomplete[0] <= '0;
      shown_incomplete[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (level_end && probe_parity == 1'(p)) begin
          stale[p]            <= 1'b1;
          shown_incomplete[p] <= '0;
        end else if (stale[p]) begin
          stale[p]            <= ~&shown_next[p];
          shown_incomplete[p] <= shown_next[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_frontier_done <= 1'b0;
    end else begin
      probe_frontier_done <= ~level_end & complete_all[probe_parity] & ~stale[probe_parity];
    end
  end

  // ==========================================================================
  // Error counts
  // ==========================================================================
  logic [16:0] misplaced_sum;
  logic [15:0] duplicate_base;

  assign misplaced_sum  = (clear_misplaced ? 17'd0 : 17'(misplaced_count)) + 17'(misplaced_messages);
  assign duplicate_base = clear_duplicate ? 16'd0 : duplicate_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      misplaced_count <= '0;
      duplicate_count <= '0;
    end else begin
      misplaced_count <= misplaced_sum[16] ? 16'hFFFF : misplaced_sum[15:0];
      if (duplicate_seen && duplicate_base != 16'hFFFF) begin
        duplicate_count <= duplicate_base + 16'd1;
      end else begin
        duplicate_count <= duplicate_base;
      end
    end
  end

  // ==========================================================================
  // Status word
  // ==========================================================================
  assign status = {probe_frontier_done, complete_all, probe_parity, probe_mode_dense};

endmodule
