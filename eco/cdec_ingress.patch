diff -ru a/rtl/cdec_ingress.sv b/rtl/cdec_ingress.sv
--- a/rtl/cdec_ingress.sv
+++ b/rtl/cdec_ingress.sv
@@ -3,7 +3,7 @@
 // oldest entry is parsed one beat a cycle against the header length and
 // l2_last. Beats of tile packets go to the tile buffer's write register, and a
 // tile is committed on its correct last beat. Broken and reserved packets are
-// dropped and counted once in a Gray-coded counter.
+// dropped and counted once in a Gray-coded counter, which holds at 255.
 module cdec_ingress
   import cdec_pkg::*;
 (
@@ -197,10 +197,15 @@
     end
   end
 
+  // From release 1.1 the count stays at 255 until rst_n, so that a full count
+  // can't be read as a low one. Gray 255 is 8'h80, which then stays still.
+  logic error_count_full;
+  assign error_count_full = error_count == 8'd255;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_count_gray <= 8'd0;
-    end else if (pop && error) begin
+    end else if (pop && error && !error_count_full) begin
       error_count_gray <= (error_count + 8'd1) ^ ((error_count + 8'd1) >> 1);
     end
   end
