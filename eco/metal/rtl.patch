--- a/rtl/dpd_apb_regs.sv
+++ b/rtl/dpd_apb_regs.sv
@@ -296,7 +296,13 @@
     endcase
   end
 
+  // Decode the read-only words
+  logic read_only;
+
+  assign read_only = (word_q == WORD_ID) | (word_q == WORD_STATUS) | (word_q == WORD_RESULT);
+
   // Register the response
+  // A write to a read-only word is ignored, and answers with pslverr like an unmapped word.
   logic [31:0] prdata_q;
   logic        pslverr_q;
 
@@ -308,7 +314,7 @@
     if (rst_q) begin
       pslverr_q <= 1'b0;
     end else begin
-      pslverr_q <= respond & (word_q > WORD_FEEDBACK_FLOOR);
+      pslverr_q <= respond & ((word_q > WORD_FEEDBACK_FLOOR) | (write_q & read_only));
     end
   end
 
--- a/rtl/dpd_metal_revision.sv
+++ b/rtl/dpd_metal_revision.sv
@@ -2,14 +2,16 @@
 // Each bit is driven by a low tie cell, with a high tie cell beside it whose output is open. A metal revision moves
 // a bit's net from the low tie to the high tie on the metal layers alone. The ties are kit cells, so that synthesis
 // does not see the constant and keeps the read multiplexer's four bits. The keep attribute holds the
-// high ties, which have no load.
+// ties whose outputs are open.
 
 module dpd_metal_revision (
   output logic [3:0] revision
 );
 
-  (* keep *) TIELOx1_ASAP7_75t_L u_lo0 (.L(revision[0]));
-  (* keep *) TIEHIx1_ASAP7_75t_L u_hi0 (.H());
+  // Move bit 0 to its high tie
+  (* keep *) TIELOx1_ASAP7_75t_L u_lo0 (.L());
+  (* keep *) TIEHIx1_ASAP7_75t_L u_hi0 (.H(revision[0]));
+
   (* keep *) TIELOx1_ASAP7_75t_L u_lo1 (.L(revision[1]));
   (* keep *) TIEHIx1_ASAP7_75t_L u_hi1 (.H());
   (* keep *) TIELOx1_ASAP7_75t_L u_lo2 (.L(revision[2]));
