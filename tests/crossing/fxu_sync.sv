// ----------------------------------------------------------------------------
// fxu_sync.sv
// Synchronizer model with late resolution and path skew
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fxu_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  localparam int MAX_SKEW_PS = 888;

  logic            arrived;
  logic            first_stage;
  logic            held;
  longint unsigned skew_state;
  longint unsigned resolve_state;

  function automatic longint unsigned step(longint unsigned value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  // Seeds from +seed and the instance path
  initial begin : seed
    longint unsigned value;
    string           path;

    if (!$value$plusargs("seed=%d", value)) value = 1;
    path  = $sformatf("%m");
    value = 64'h2545_F491_4F6C_DD1D ^ (value * 64'h9E37_79B9_7F4A_7C15);
    for (int k = 0; k < path.len(); k++) value = value * 131 + 64'(path[k]);
    skew_state    = value | 64'd1;
    resolve_state = step(value ^ 64'hA5A5_5A5A_0F0F_F0F0) | 64'd1;
    arrived       = data_in;
  end

  // Crossing path
  // Every change of the input reaches the first stage after its own delay of
  // 0 to 888 ps, so two crossings launched in one cycle can land in
  // different receiving cycles.
  always @(data_in) begin : path_delay
    realtime delay_ns;

    skew_state = step(skew_state);
    delay_ns   = real'(skew_state % (MAX_SKEW_PS + 1)) / 1000.0;
    arrived <= #(delay_ns) data_in;
  end

  // First stage
  // A change may resolve to the old value for one cycle, at random
  always @(posedge clk) begin : stages
    resolve_state = step(resolve_state);
    if (reset) begin
      first_stage <= RESET_VALUE;
      data_out    <= RESET_VALUE;
      held        <= 1'b0;
    end else begin
      if (arrived != first_stage && !held && resolve_state[20]) begin
        held <= 1'b1;
      end else begin
        first_stage <= arrived;
        held        <= 1'b0;
      end
      data_out <= first_stage;
    end
  end

endmodule
