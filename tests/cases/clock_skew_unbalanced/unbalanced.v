// Two registers on the clock pin and two behind five buffers, about 90 ps apart at SS
module unbalanced (clk, d, q);
  input clk;
  input [3:0] d;
  output [3:0] q;
  wire c1, c2, c3, c4, c5;

  BUFx2_ASAP7_75t_L b1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_L b2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_L b3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_L b4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_L b5 (.A(c4), .Y(c5));

  DFFHQNx1_ASAP7_75t_L r0 (.CLK(clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(c5), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L r3 (.CLK(c5), .D(d[3]), .QN(q[3]));
endmodule
