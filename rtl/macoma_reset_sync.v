// Reset synchronizer. The reset is taken and released on clk edges, since no
// ASAP7 scan flop has an asynchronous reset. In test mode the raw pin is used
// so that the tester controls reset directly.
module macoma_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire test_mode,
  output wire reset_n_out
);

  wire synced_n;

  macoma_sync u_sync (
    .clk      (clk),
    .async_in (reset_n_in),
    .sync_out (synced_n)
  );

  assign reset_n_out = test_mode ? reset_n_in : synced_n;

endmodule
