// Gate-change case with one gate changed

module equiv_case (clk, a, b, c, q);
  input clk;
  input a;
  input b;
  input c;
  output q;
  wire d;
  wire q_n;

  // Changes the and-or gate (AO21x1) to an or-and gate (OA21x2)
  OA21x2_ASAP7_75t_R u_logic (.A1(a), .A2(b), .B(c), .Y(d));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(d), .QN(q_n));
  INVx1_ASAP7_75t_R u_q_inv (.A(q_n), .Y(q));
endmodule
