module vdec (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  // three of the five logic cells are SLVT, against a ceiling of a quarter
  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R g4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L g5 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
  TAPCELL_ASAP7_75t_R tap3 ();
  TAPCELL_ASAP7_75t_R tap4 ();
  TAPCELL_ASAP7_75t_R tap5 ();
  TAPCELL_ASAP7_75t_R tap6 ();
endmodule
