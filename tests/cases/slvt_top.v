// ----------------------------------------------------------------------------
// slvt_top.v
// Top sample, two SLVT cells in ten beside an SRAM
// ----------------------------------------------------------------------------

module slvt_top (a);
  input a;

  fakeram_256x64      sram_0 ();
  TAPCELL_ASAP7_75t_R tap_0 ();
  BUFx2_ASAP7_75t_SL  cell_0 (.A(a));
  BUFx2_ASAP7_75t_SL  cell_1 (.A(a));
  BUFx2_ASAP7_75t_R   cell_2 (.A(a));
  BUFx2_ASAP7_75t_R   cell_3 (.A(a));
  BUFx2_ASAP7_75t_R   cell_4 (.A(a));
  BUFx2_ASAP7_75t_R   cell_5 (.A(a));
  BUFx2_ASAP7_75t_L   cell_6 (.A(a));
  BUFx2_ASAP7_75t_L   cell_7 (.A(a));
  BUFx2_ASAP7_75t_L   cell_8 (.A(a));
  BUFx2_ASAP7_75t_L   cell_9 (.A(a));
endmodule
