diff -ru a/rtl/cdec_tap.sv b/rtl/cdec_tap.sv
--- a/rtl/cdec_tap.sv
+++ b/rtl/cdec_tap.sv
@@ -17,7 +17,7 @@
   input  logic [7:0]  error_count_gray
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1CDE_C001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2CDE_C001;
 
   // Instruction codes
   localparam logic [3:0] IDCODE       = 4'b0001;
