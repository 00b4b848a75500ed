// ----------------------------------------------------------------------------
// fxu_probe_skid.sv
// Two-entry skid buffer with registered ready
// ----------------------------------------------------------------------------

module fxu_probe_skid
  import fxu_pkg::*;
#(
  parameter int WIDTH      = 8,
  parameter int COPY_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [WIDTH-1:0]      in_data,

  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [WIDTH-COPY_WIDTH-1:0] out_data,
  output logic [COPY_WIDTH-1:0]       out_copy
);

  logic                  spare_valid;
  logic [WIDTH-1:0]      spare_data;
  logic                  accept;
  logic                  drain;
  logic                  out_load;
  logic                  spare_load;
  logic                  out_valid_next;
  logic                  spare_valid_next;
  logic                  out_clk;
  logic                  spare_clk;
  logic [COPY_WIDTH-1:0] copy_data_n;

  // ==========================================================================
  // Control
  // ==========================================================================
  assign accept           = in_valid & in_ready;
  assign drain            = out_ready | ~out_valid;
  assign out_load         = drain & (spare_valid | accept);
  assign spare_load       = accept & ~drain;
  assign out_valid_next   = ~drain | spare_valid | accept;
  assign spare_valid_next = (spare_valid & ~drain) | spare_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      out_valid   <= out_valid_next;
      spare_valid <= spare_valid_next;
      in_ready    <= ~spare_valid_next;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  fxu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  fxu_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data[WIDTH-1:COPY_WIDTH] : in_data[WIDTH-1:COPY_WIDTH];
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  // The low COPY_WIDTH bits go to the slices alone, from a register of their
  // own that the local logic does not load. The fields that the local logic
  // needs of them come a second time in the high bits, and the keep
  // attribute stops synthesis from merging the two registers. The copy is
  // kept inverted, because the kit's flip-flops have a QN output only.
  (* keep *) always_ff @(posedge out_clk) begin
    copy_data_n <= ~(spare_valid ? spare_data[COPY_WIDTH-1:0] : in_data[COPY_WIDTH-1:0]);
  end

  assign out_copy = ~copy_data_n;

endmodule
