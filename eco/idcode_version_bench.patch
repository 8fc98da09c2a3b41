diff -ru a/tb/cdec_top_tb.sv b/tb/cdec_top_tb.sv
--- a/tb/cdec_top_tb.sv
+++ b/tb/cdec_top_tb.sv
@@ -11,7 +11,7 @@
   localparam int ROP_DEPTH = 8192;
   localparam int TILE_BEATS = 32;
   localparam int GATHER_LANES = 8;
-  localparam logic [31:0] IDCODE = 32'h1CDEC001;
+  localparam logic [31:0] IDCODE = 32'h2CDEC001;
   localparam real TCK_PERIOD_NS = 20.0;
   localparam int MBIST_OPERATIONS = 1280;
 
diff -ru a/tb/mbist_netlist_tb.sv b/tb/mbist_netlist_tb.sv
--- a/tb/mbist_netlist_tb.sv
+++ b/tb/mbist_netlist_tb.sv
@@ -11,7 +11,7 @@
   localparam int RUN_CYCLES = 1296;
   localparam int READY_SETTLE = 16;
   localparam realtime TIME_LIMIT = 200_000.0;
-  localparam logic [31:0] IDCODE = 32'h1CDEC001;
+  localparam logic [31:0] IDCODE = 32'h2CDEC001;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_TEST_MODE = 4'b0010;
   localparam logic [3:0] IR_MBIST_START = 4'b0011;
diff -ru a/tb/unit/cdec_tap_tb.sv b/tb/unit/cdec_tap_tb.sv
--- a/tb/unit/cdec_tap_tb.sv
+++ b/tb/unit/cdec_tap_tb.sv
@@ -364,7 +364,7 @@
     // IDCODE after Test-Logic-Reset
     reset_to_idle();
     shift_dr(32, 64'h0, out);
-    check(out[31:0] == 32'h1CDE_C001, $sformatf("IDCODE %08x", out[31:0]));
+    check(out[31:0] == 32'h2CDE_C001, $sformatf("IDCODE %08x", out[31:0]));
 
     // Capture-IR and BYPASS, also for an unlisted code
     shift_ir(4'b1111, captured);
@@ -376,7 +376,7 @@
     check(out[8:0] == 9'h15A, $sformatf("code 1010 shifted %03x", out[8:0]));
     set_ir(4'b0001);
     shift_dr(32, 64'h0, out);
-    check(out[31:0] == 32'h1CDE_C001, "IDCODE after instruction scan");
+    check(out[31:0] == 32'h2CDE_C001, "IDCODE after instruction scan");
 
     // TEST_MODE, cleared by Test-Logic-Reset
     set_ir(4'b0010);
