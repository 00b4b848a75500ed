// ----------------------------------------------------------------------------
// fakeram_256x64.sv
// Simulation model of the kit SRAM, plain write
// ----------------------------------------------------------------------------

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // Power-up content
  // With +sram_seed=N every instance starts from its own random words, mixed
  // from N and the instance path, as a real array would after power-up. Yosys
  // reads this model only for its ports and does not parse the fill.
`ifndef SYNTHESIS
  initial begin : fill
    longint unsigned seed;
    longint unsigned state;
    string           path;

    if ($value$plusargs("sram_seed=%d", seed)) begin
      path  = $sformatf("%m");
      state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hD1B5_4A32_D192_ED03);
      for (int k = 0; k < path.len(); k++) state = state * 131 + 64'(path[k]);
      if (state == 0) state = 1;
      for (int address = 0; address < 256; address++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        memory[address] = state;
      end
    end
  end
`endif

  // Read returns the old word on a write cycle, as the kit's view does
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
