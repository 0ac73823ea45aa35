module pair (input clk, input d, output q);
  wire n1, n2;
  DFFHQNx1_ASAP7_75t_L u_first (.CLK(clk), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_L u_second (.CLK(clk), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_L u_third (.CLK(clk), .D(n2), .QN(q));
endmodule
