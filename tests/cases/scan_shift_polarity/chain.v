// Three scan flops in one chain, stated as upright though three QN stages invert it
module chain_top (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q0, q1;

  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q1), .QN(scan_out[0]));
endmodule
