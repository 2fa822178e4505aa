# deliberate test bug: the RAM gate enable of every field bank stuck high
--- a/rtl/gme_field_ram.sv
+++ b/rtl/gme_field_ram.sv
@@ -17,7 +17,7 @@
   // The macro is clocked only at the edges that access it
   gme_clock_gate u_ram_gate (
     .clk         (clk),
-    .enable      (ce),
+    .enable      (1'b1),
     .test_enable (test_enable),
     .gclk        (ram_clk)
   );
