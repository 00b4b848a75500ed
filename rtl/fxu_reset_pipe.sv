// ----------------------------------------------------------------------------
// fxu_reset_pipe.sv
// Core reset port register and pipeline
// ----------------------------------------------------------------------------

module fxu_reset_pipe
  import fxu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic slice_rst_n,
  output logic core_reset
);

  logic port_rst_n;

  // The slices register slice_rst_n once more, so stage 2 is released in the
  // same cycle in the hub and in every slice.
  always_ff @(posedge clk) begin
    port_rst_n  <= rst_n;
    slice_rst_n <= port_rst_n;
    core_reset  <= ~slice_rst_n;
  end

endmodule
