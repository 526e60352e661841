module top(clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire q1;
  wire n2;
  wire q2;
  wire t;
  wire yb;
  AND2x2_ASAP7_75t_L g1 (
    .A(a),
    .B(b),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(q1)
  );
  XOR2x2_ASAP7_75t_L \u_new._1_  (
    .A(q1),
    .B(a),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_L \u_new.r2$_DFF_P_  (
    .CLK(clk),
    .D(n2),
    .QN(q2)
  );
  INVx1_ASAP7_75t_L \u_new.u_terms._2_  (
    .A(q2),
    .Y(t)
  );
  INVx1_ASAP7_75t_L g2 (
    .A(q1),
    .Y(yb)
  );
  OR2x2_ASAP7_75t_L g4 (
    .A(yb),
    .B(t),
    .Y(y)
  );
  BUFx2_ASAP7_75t_L g3 (
    .A(a),
    .Y(z)
  );
endmodule
