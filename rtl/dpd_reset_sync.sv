// Reset synchronizer

module dpd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_sync
);

  logic pin_synced;
  logic pin_reset;
  logic synced_reset;
  logic func_mode;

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

  assign pin_reset = ~rst_n_async;
  assign synced_reset = ~pin_synced;
  assign func_mode = ~test_mode;

  // Pass the pin straight through in test mode, so that scan controls the reset
  // The select sits in one fixed cell, so that synthesis cannot merge the raw pin into the unit reset logic,
  // where functional mode would still see a path from the pin that bypasses the synchronizer.
  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (func_mode),
    .B2 (synced_reset),
    .Y  (rst_sync)
  );

endmodule
