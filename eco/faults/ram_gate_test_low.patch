# deliberate test bug: the test enable of the nine RAM clock gates tied low
--- a/rtl/gme_field_ram.sv
+++ b/rtl/gme_field_ram.sv
@@ -18,7 +18,7 @@
   gme_clock_gate u_ram_gate (
     .clk         (clk),
     .enable      (ce),
-    .test_enable (test_enable),
+    .test_enable (1'b0),
     .gclk        (ram_clk)
   );
 
--- a/rtl/gme_weight_ram.sv
+++ b/rtl/gme_weight_ram.sv
@@ -18,7 +18,7 @@
   gme_clock_gate u_ram_gate (
     .clk         (clk),
     .enable      (ce),
-    .test_enable (test_enable),
+    .test_enable (1'b0),
     .gclk        (ram_clk)
   );
 
