// ----------------------------------------------------------------------------
// fxu_sram_256x64.sv
// Wrapper of one 256 x 64 single-port SRAM
// ----------------------------------------------------------------------------

module fxu_sram_256x64 (
  input  logic        clk,
  input  logic        chip_select,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_select),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
