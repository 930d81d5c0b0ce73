// Two-flop synchronizer for a level into the domain of clk
module macoma_sync (
  input  wire clk,
  input  wire async_in,
  output wire sync_out
);

  (* keep *) reg stage1;
  (* keep *) reg stage2;

  always @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
