// Reset synchronizer

module dpd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_sync
);

  logic pin_synced;

  // Synchronize the pin level
  // The chain has no reset of its own, because it carries the reset.
  dpd_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (rst_n_async),
    .sync_out (pin_synced)
  );

  // Pass the pin straight through in test mode, so that scan controls the reset
  assign rst_sync = test_mode ? ~rst_n_async : ~pin_synced;

endmodule
