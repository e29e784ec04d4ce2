module eco_case (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire next;
  wire state_n;
  NOR2x1_ASAP7_75t_R g1 (.A(a), .B(b), .Y(next));
  DFFHQNx1_ASAP7_75t_R \state$_DFF_P_  (.CLK(clk), .D(next), .QN(state_n));
  INVx1_ASAP7_75t_R g2 (.A(state_n), .Y(y));
endmodule
