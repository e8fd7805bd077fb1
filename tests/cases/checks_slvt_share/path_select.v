module path_select (a, b, c, y, z);
  input a, b, c;
  output y, z;
  wire n1, n2, n3, n4;
  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  NOR2xp33_ASAP7_75t_SL u2 (.A(n1), .B(c), .Y(n2));
  INVx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  AO21x1_ASAP7_75t_L u4 (.A1(a), .A2(n3), .B(c), .Y(n4));
  BUFx4_ASAP7_75t_R u5 (.A(n4), .Y(y));
  BUFx4_ASAP7_75t_R u6 (.A(n3), .Y(z));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
endmodule
