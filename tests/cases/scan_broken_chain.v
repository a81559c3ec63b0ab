// Scan chain with a skipped flop

module scan_broken_chain (clk, scan_en, scan_in, scan_out, d);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [5:0] d;

 wire a0;
 wire a1;
 wire b0;
 wire b1;

 SDFHx1_ASAP7_75t_R first0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L middle0 (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_SL last0 (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(a1), .QN(scan_out[0]));

 SDFHx1_ASAP7_75t_R first1 (.CLK(clk), .D(d[3]), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R middle1 (.CLK(clk), .D(d[4]), .SE(scan_en), .SI(b0), .QN(b1));
 SDFHx1_ASAP7_75t_R last1 (.CLK(clk), .D(d[5]), .SE(scan_en), .SI(b0), .QN(scan_out[1]));
endmodule
