--- a/tb/almach_dpd_tb.sv
+++ b/tb/almach_dpd_tb.sv
@@ -881,6 +881,13 @@
       @(negedge apb_pclk);
   endtask
 
+  // Expected apb_pslverr of a transfer
+  // Unmapped words answer with an error, and so does a write to ID, STATUS or RESULT.
+  function automatic bit error_expected(bit write, logic [11:0] address);
+    logic [11:0] word = {address[11:2], 2'b00};
+    return !is_register(address) || (write && (word == ADDR_ID || word == ADDR_STATUS || word == ADDR_RESULT));
+  endfunction
+
   // One APB4 transfer, accepting any number of wait states
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
@@ -923,8 +930,9 @@
     // Check the completer's answer
     if (waits != 2)
       fail($sformatf("APB transfer to %h took %0d wait states, expected 2", address, waits));
-    if (error !== !is_register(address))
-      fail($sformatf("APB transfer to %h: apb_pslverr %b, expected %b", address, error, !is_register(address)));
+    if (error !== error_expected(write, address))
+      fail($sformatf("APB %s of %h: apb_pslverr %b, expected %b", write ? "write" : "read", address, error,
+                     error_expected(write, address)));
     if ($isunknown(read_data) && !write)
       fail($sformatf("APB read of %h returned unknown bits %h", address, read_data));
     if (write && is_register(address)) begin
@@ -1818,11 +1826,13 @@
     logic error;
     logic [11:0] unmapped[8] = '{12'h024, 12'h028, 12'h030, 12'h100, 12'h3FC, 12'h408, 12'h800, 12'hFFC};
     logic [11:0] writable[4] = '{ADDR_CHAIN_EN, ADDR_ITERATIONS, ADDR_DAMPING, ADDR_FLOOR};
+    logic [11:0] read_only[3] = '{ADDR_ID, ADDR_STATUS, ADDR_RESULT};
+    logic [31:0] held;
     logic [31:0] masks[4] = '{32'h0000FFFF, 32'h000000FF, 32'h03FFFFFF, 32'h01FFFFFF};
     int offset;
 
     progress("reset values");
-    check_register(ADDR_ID, {24'hA1D500, 8'(lanes)}, "ID");
+    check_register(ADDR_ID, {24'hA1D501, 8'(lanes)}, "ID");
     check_register(ADDR_CTRL, 0, "CTRL reset value");
     check_register(ADDR_CHAIN_EN, 32'h0000FFFF, "CHAIN_EN reset value");
     check_register(ADDR_ITERATIONS, 4, "ITERATIONS reset value");
@@ -1835,7 +1845,7 @@
     progress("write all ones and all zeros");
     for (int a = 0; a <= 8; a++)
       write_register(12'(4 * a), 32'hFFFFFFFF);
-    check_register(ADDR_ID, {24'hA1D500, 8'(lanes)}, "ID after a write");
+    check_register(ADDR_ID, {24'hA1D501, 8'(lanes)}, "ID after a write");
     check_register(ADDR_CTRL, 3, "CTRL after writing ones");
     check_register(ADDR_CHAIN_EN, 32'h0000FFFF, "CHAIN_EN after writing ones");
     check_register(ADDR_ITERATIONS, 32'hFF, "ITERATIONS after writing ones");
@@ -1896,6 +1906,41 @@
     if (last_iterations_run != 1)
       fail($sformatf("the model ran %0d iterations for ITERATIONS 0", last_iterations_run));
 
+    // Write the inverse of each read-only word while RESULT holds the refit's value
+    progress("writes to ID, STATUS and RESULT answer apb_pslverr after two wait states and change nothing");
+    foreach (read_only[r]) begin
+      read_register(read_only[r], held);
+      apb_transfer(1, read_only[r], ~held, 4'hF, data, error);
+      if (error !== 1)
+        fail($sformatf("write to read-only register %h: apb_pslverr %b, expected 1", read_only[r], error));
+      check_register(read_only[r], held, "read-only register after a write");
+    end
+
+    // Write each writable register its own value, and 0 to ERRORS and CTRL.CLEAR_WARM, which clears nothing
+    progress("writes to the writable registers answer without apb_pslverr");
+    apb_transfer(1, ADDR_CTRL, {30'd0, 1'b0, registers.run}, 4'hF, data, error);
+    if (error !== 0)
+      fail($sformatf("write to CTRL: apb_pslverr %b, expected 0", error));
+    foreach (writable[w]) begin
+      case (writable[w])
+        ADDR_CHAIN_EN: held = 32'(registers.chain_en);
+        ADDR_ITERATIONS: held = 32'(registers.iterations);
+        ADDR_DAMPING: held = 32'(registers.damping);
+        default: held = 32'(registers.floor);
+      endcase
+      apb_transfer(1, writable[w], held, 4'hF, data, error);
+      if (error !== 0)
+        fail($sformatf("write to register %h: apb_pslverr %b, expected 0", writable[w], error));
+    end
+    apb_transfer(1, ADDR_ERRORS, 0, 4'hF, data, error);
+    if (error !== 0)
+      fail($sformatf("write to ERRORS: apb_pslverr %b, expected 0", error));
+    check_register(ADDR_CTRL, {30'd0, registers.clear_warm, registers.run}, "CTRL after writing its own value");
+    check_register(ADDR_CHAIN_EN, 32'(registers.chain_en), "CHAIN_EN after writing its own value");
+    check_register(ADDR_ITERATIONS, 32'(registers.iterations), "ITERATIONS after writing its own value");
+    check_register(ADDR_DAMPING, 32'(registers.damping), "DAMPING after writing its own value");
+    check_register(ADDR_FLOOR, 32'(registers.floor), "FEEDBACK_FLOOR after writing its own value");
+
     progress("CLEAR_WARM: write 1 while no capture starts, then write 0");
     write_register(ADDR_CTRL, 3);
     check_register(ADDR_CTRL, 3, "CTRL after setting CLEAR_WARM");
@@ -2103,7 +2148,7 @@
     join
     wait_apb_reset_end();
     read_register(ADDR_ID, data);
-    if (data !== {24'hA1D500, 8'(lanes)})
+    if (data !== {24'hA1D501, 8'(lanes)})
       fail($sformatf("ID read in the first cycle after the APB reset: %h", data));
     check_register(ADDR_CHAIN_EN, 32'h0000FFFF, "CHAIN_EN after a write offered during the APB reset");
     wait_weight_beats(0, refit_bound(1));
@@ -2254,7 +2299,7 @@
     cycles(20);
 
     progress("registers in test mode, clocked from clk");
-    check_register(ADDR_ID, {24'hA1D500, 8'(lanes)}, "ID in test mode");
+    check_register(ADDR_ID, {24'hA1D501, 8'(lanes)}, "ID in test mode");
     check_register(ADDR_CTRL, 0, "CTRL reset value in test mode");
     check_register(ADDR_CHAIN_EN, 32'h0000FFFF, "CHAIN_EN reset value in test mode");
     check_register(ADDR_ITERATIONS, 4, "ITERATIONS reset value in test mode");
@@ -2494,8 +2539,8 @@
     core_out_of_reset = 1;
     apb_out_of_reset = 1;
     read_register(ADDR_ID, id);
-    if (id !== {24'hA1D500, 8'(LANES)})
-      fail($sformatf("ID reads %h, expected %h for a design built at %0d lanes", id, {24'hA1D500, 8'(LANES)}, LANES));
+    if (id !== {24'hA1D501, 8'(LANES)})
+      fail($sformatf("ID reads %h, expected %h for a design built at %0d lanes", id, {24'hA1D501, 8'(LANES)}, LANES));
     else
       lanes = int'(id[7:0]);
     beat_interval = 32 / lanes;
