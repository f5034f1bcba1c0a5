module tdf (a, y);
  input a;
  output y;
  wire first;
  wire second;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(first));
  INVx2_ASAP7_75t_L u_second (.A(first), .Y(second));
  BUFx2_ASAP7_75t_SL u_third (.A(second), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
