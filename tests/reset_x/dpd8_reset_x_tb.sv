// Reset from an unknown start at the eight-lane top

module dpd8_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;

  reset_x_tb bench ();

  // Failure tally
  int tile_checks = 0;
  int tile_failures = 0;
  bit [LANES-1:0] reported = '0;

  // Check the valids at every tile's pins mid-cycle
  // A tile whose outputs stay unknown does not show at the top's ports while the inputs are idle, so its valids are
  // checked where they leave the tile.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always @(negedge bench.clk) begin
      if (bench.core_release_edge >= 0 && bench.core_edges >= bench.core_release_edge + bench.RESET_EDGES) begin
        tile_checks++;
        if (bench.dut.u_dpd.g_tiles.g_lane[l].u_lane.sum_valid !== 1'b0
            || bench.dut.u_dpd.g_tiles.g_lane[l].u_lane.max_valid !== 1'b0) begin
          tile_failures++;
          if (!reported[l]) begin
            reported[l] = 1'b1;
            $display("dpd8-reset-x: tile %0d has sum_valid %b and max_valid %b, expected 0, at %0.3f ns", l,
                     bench.dut.u_dpd.g_tiles.g_lane[l].u_lane.sum_valid,
                     bench.dut.u_dpd.g_tiles.g_lane[l].u_lane.max_valid, $realtime);
          end
        end
      end
    end
  end

  // Report the tiles before the base check ends the run
  initial begin
    wait (bench.core_release_edge >= 0);
    wait (bench.core_edges >= bench.core_release_edge + bench.RESET_EDGES + bench.CORE_CHECK_CYCLES);
    $display("dpd8-reset-x: %0d tile cycles checked, %0d failures", tile_checks / LANES, tile_failures);
    if (tile_checks == 0 || tile_failures != 0) begin
      $display("dpd8-reset-x: FAIL, tile valids");
      $error("dpd8-reset-x: tile valids unknown or high after reset");
    end
  end

endmodule
