module top(clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire q1;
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
  INVx1_ASAP7_75t_L g2 (
    .A(q1),
    .Y(y)
  );
  BUFx2_ASAP7_75t_L g3 (
    .A(a),
    .Y(z)
  );
endmodule
