// Chain 1 skips g1, whose SI is tied low, and the clock gate of f1, an LVT
// gate modelled from its Liberty statetable, has its test enable tied low,
// so f1 never shifts
module scan_case (clk,
    pclk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input pclk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire f0_q;
 wire f1_q;
 wire f1_clk;
 wire g0_q;
 wire g1_q;
 wire g2_q;
 wire g2_n;
 wire g3_q;
 wire low;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 ICGx2_ASAP7_75t_L f1_gate (.CLK(pclk),
    .ENA(low),
    .SE(low),
    .GCLK(f1_clk));
 SDFHx1_ASAP7_75t_L f0 (.CLK(pclk),
    .QN(f0_q),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L f1 (.CLK(f1_clk),
    .QN(f1_q),
    .D(data),
    .SE(scan_en),
    .SI(f0_q));
 BUFx2_ASAP7_75t_L out0 (.A(f1_q),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L g0 (.CLK(clk),
    .QN(g0_q),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L g1 (.CLK(clk),
    .QN(g1_q),
    .D(g0_q),
    .SE(scan_en),
    .SI(low));
 SDFHx1_ASAP7_75t_L g2 (.CLK(clk),
    .QN(g2_q),
    .D(g1_q),
    .SE(scan_en),
    .SI(g0_q));
 INVx1_ASAP7_75t_L g2_inv (.A(g2_q),
    .Y(g2_n));
 SDFHx1_ASAP7_75t_L g3 (.CLK(clk),
    .QN(g3_q),
    .D(data),
    .SE(scan_en),
    .SI(g2_n));
 BUFx2_ASAP7_75t_L out1 (.A(g3_q),
    .Y(scan_out[1]));
endmodule
