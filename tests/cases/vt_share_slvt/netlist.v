// Bad case for scripts/vt_share.tcl: two of three logic cells are SLVT (67%),
// and the many fillers, which are not counted, are LVT
module slvt_heavy (input a, output y);
  wire n1, n2;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_third (.A(n2), .Y(y));
  FILLER_ASAP7_75t_L u_fill0 ();
  FILLER_ASAP7_75t_L u_fill1 ();
  FILLER_ASAP7_75t_L u_fill2 ();
  FILLER_ASAP7_75t_L u_fill3 ();
  FILLER_ASAP7_75t_L u_fill4 ();
  FILLER_ASAP7_75t_L u_fill5 ();
  TAPCELL_ASAP7_75t_L u_tap0 ();
endmodule
