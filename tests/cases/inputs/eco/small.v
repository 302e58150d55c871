module arcus_det (clk, lite_clk, a, b, y, z);
  input clk;
  input lite_clk;
  input a;
  input b;
  output y;
  output z;
  wire gated;
  wire held;
  NAND2x1_ASAP7_75t_R gate_0 (.A(a), .B(b), .Y(gated));
  DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(gated), .QN(held));
  BUFx2_ASAP7_75t_R out_0 (.A(held), .Y(y));
  DFFHQNx1_ASAP7_75t_L flop_1 (.CLK(lite_clk), .D(a), .QN(z));
endmodule
