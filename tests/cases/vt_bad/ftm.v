// Deliberately bad input for the SLVT share check: three of four cells are SLVT.
module ftm (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv3 (.A(n3), .Y(y));
endmodule
