// Four scan flops behind a clock gate, the third taking its scan input from the first
module chain_top (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk, q0, q1, q2;

  ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L f0 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L f2 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(q0), .QN(q2));
  SDFHx1_ASAP7_75t_L f3 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(q2), .QN(scan_out[1]));
  assign scan_out[0] = 1'b0;
endmodule
