// Two banned masters among allowed ones, for the banned-cell check
module gse_banned_case (a, b, c, d, y, z);
  input a;
  input b;
  input c;
  input d;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;

  AOI211x1_ASAP7_75t_R u_stack (.A1(a), .A2(b), .B(c), .C(d), .Y(n1));
  AOI21xp5_ASAP7_75t_R u_allowed (.A1(a), .A2(b), .B(c), .Y(n2));
  INVx1_ASAP7_75t_SL u_small (.A(n1), .Y(y));
  INVx2_ASAP7_75t_SL u_larger (.A(n2), .Y(n3));
  AO333x1_ASAP7_75t_L u_kept (.A1(a), .A2(b), .A3(c), .B1(d), .B2(n3), .B3(a), .C1(b), .C2(c), .C3(d), .Y(z));
endmodule
