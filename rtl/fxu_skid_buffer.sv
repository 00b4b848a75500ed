// ----------------------------------------------------------------------------
// fxu_skid_buffer.sv
// Two-entry skid stage with registered ready
// ----------------------------------------------------------------------------

module fxu_skid_buffer
  import fxu_pkg::*;
#(
  parameter int WIDTH         = 8,
  parameter int SELECT_COPIES = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int SELECT_GROUP = (WIDTH + SELECT_COPIES - 1) / SELECT_COPIES;

  logic                     out_valid_local;
  logic                     in_ready_local;
  logic                     skid_valid;
  logic [SELECT_COPIES-1:0] skid_select;
  logic [WIDTH-1:0]         skid_data_n;
  logic             push;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  // ==========================================================================
  // Entry control
  // ==========================================================================
  assign push            = in_valid & in_ready_local;
  assign main_load       = (~out_valid_local | out_ready) & (skid_valid | push);
  assign skid_load       = push & out_valid_local & ~out_ready;
  assign main_valid_next = skid_valid | push | (out_valid_local & ~out_ready);
  assign skid_valid_next = skid_valid ? ~out_ready : skid_load;

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= main_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // out_valid and in_ready go only to the neighbouring stages, and the
  // stage's own control reads copies of them. Where one register served
  // both sides, synthesis shared the push term or an inverter between two
  // stages some 290 um apart, and placement put it at one end, so that the
  // other stage's path crossed the hub twice in one cycle. The keep
  // attributes stop synthesis from merging the copies.
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_local <= 1'b0;
      in_ready_local  <= 1'b0;
    end else begin
      out_valid_local <= main_valid_next;
      in_ready_local  <= ~skid_valid_next;
    end
  end

  // Each copy of skid_valid selects one group of the output's bits, so that
  // no register drives the whole width. The keep attribute stops synthesis
  // from merging the copies back into one register.
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : skid_select_copy
    logic select;

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        select <= 1'b0;
      end else begin
        select <= skid_valid_next;
      end
    end

    assign skid_select[copy] = select;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  fxu_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  fxu_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  // The skid entry is kept inverted. The kit's flip-flops have a QN output
  // only, and a plain copy of a register takes an inverter on every bit.
  always_ff @(posedge main_clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      out_data[bit_index] <= skid_select[bit_index / SELECT_GROUP] ? ~skid_data_n[bit_index]
                                                                    : in_data[bit_index];
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data_n <= ~in_data;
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
      assert (!skid_valid || out_valid);
      assert (!push || !skid_valid);
      assert (skid_select == {SELECT_COPIES{skid_valid}});
      assert (out_valid_local == out_valid);
      assert (in_ready_local == in_ready);
    end
  end

endmodule
