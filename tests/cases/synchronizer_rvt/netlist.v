// Bad case for scripts/synchronizer_cells.tcl: the core reset's first stage
// has gone to RVT
module synchronizers (input clk, input d, input se, output q);
  wire [9:0] n;
  SDFHx1_ASAP7_75t_L \u_apb_bridge/u_ack_sync/stage1_reg  (.CLK(clk), .D(d), .SE(se), .SI(d), .QN(n[0]));
  SDFHx1_ASAP7_75t_L \u_apb_bridge/u_ack_sync/stage2_reg  (.CLK(clk), .D(n[0]), .SE(se), .SI(n[0]), .QN(n[1]));
  SDFHx1_ASAP7_75t_L \u_apb_bridge/u_alive_sync/stage1_reg  (.CLK(clk), .D(n[1]), .SE(se), .SI(n[1]), .QN(n[2]));
  SDFHx1_ASAP7_75t_L \u_apb_bridge/u_alive_sync/stage2_reg  (.CLK(clk), .D(n[2]), .SE(se), .SI(n[2]), .QN(n[3]));
  SDFHx1_ASAP7_75t_L \u_apb_bridge/u_request_sync/stage1_reg  (.CLK(clk), .D(n[3]), .SE(se), .SI(n[3]), .QN(n[4]));
  SDFHx1_ASAP7_75t_L \u_apb_bridge/u_request_sync/stage2_reg  (.CLK(clk), .D(n[4]), .SE(se), .SI(n[4]), .QN(n[5]));
  SDFHx1_ASAP7_75t_L \u_apb_reset/u_sync/stage1_reg  (.CLK(clk), .D(n[5]), .SE(se), .SI(n[5]), .QN(n[6]));
  SDFHx1_ASAP7_75t_L \u_apb_reset/u_sync/stage2_reg  (.CLK(clk), .D(n[6]), .SE(se), .SI(n[6]), .QN(n[7]));
  SDFHx1_ASAP7_75t_R \u_core_reset/u_sync/stage1_reg  (.CLK(clk), .D(n[7]), .SE(se), .SI(n[7]), .QN(n[8]));
  SDFHx1_ASAP7_75t_L \u_core_reset/u_sync/stage2_reg  (.CLK(clk), .D(n[8]), .SE(se), .SI(n[8]), .QN(q));
endmodule
