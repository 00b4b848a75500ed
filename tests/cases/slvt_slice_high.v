// ----------------------------------------------------------------------------
// slvt_slice_high.v
// Slice sample, one SLVT cell in two
// ----------------------------------------------------------------------------

module slvt_slice (a);
  input a;

  TAPCELL_ASAP7_75t_R tap_0 ();
  BUFx2_ASAP7_75t_SL  cell_0 (.A(a));
  BUFx2_ASAP7_75t_R   cell_1 (.A(a));
endmodule
