RAM clock gates of release 1.1: a gme_clock_gate in each RAM wrapper, enabled by
the RAM's chip enable, with the root gates' test enable. Applied by flow/eco.mk.

diff -ru a/rtl/douz_gme.sv b/rtl/douz_gme.sv
--- a/rtl/douz_gme.sv
+++ b/rtl/douz_gme.sv
@@ -191,6 +191,7 @@
     .clk             (clk_core),
     .clk_pipe        (clk_pipe),
     .rst             (rst_core),
+    .test_enable     (gate_test),
     .wr_en           (wr_en),
     .wr_first        (wr_first),
     .wr_index        (wr_index),
@@ -471,12 +472,13 @@
   // The final pass writes only after the previous frame has left, so the
   // write and read ports are never active in one cycle.
   gme_weight_ram u_weight_ram (
-    .clk   (clk_core),
-    .ce    (map_we | res_ram_ce),
-    .we    (map_we),
-    .addr  (map_we ? map_addr : res_ram_addr),
-    .wdata (map_word),
-    .rdata (weight_rdata)
+    .clk         (clk_core),
+    .test_enable (gate_test),
+    .ce          (map_we | res_ram_ce),
+    .we          (map_we),
+    .addr        (map_we ? map_addr : res_ram_addr),
+    .wdata       (map_word),
+    .rdata       (weight_rdata)
   );
 
   gme_res_out u_res_out (
diff -ru a/rtl/gme_field_buf.sv b/rtl/gme_field_buf.sv
--- a/rtl/gme_field_buf.sv
+++ b/rtl/gme_field_buf.sv
@@ -8,6 +8,7 @@
   input  logic        clk,
   input  logic        clk_pipe,
   input  logic        rst,
+  input  logic        test_enable,
 
   // Writer
   input  logic        wr_en,
@@ -179,7 +180,7 @@
   // ==========================================================================
 
   // Bank b holds half b[2], bank b[1:0] of that half. Every bank that is
-  // neither written nor read holds ce low.
+  // neither written nor read holds ce low, and its clock stops.
   for (genvar b = 0; b < 8; b++) begin : g_bank
     logic write_sel;
     logic read_sel;
@@ -191,12 +192,13 @@
     assign ram_addr[b] = write_sel ? wr_index[10:0] : rd_index[10:0];
 
     gme_field_ram u_bank (
-      .clk   (clk),
-      .ce    (ram_ce[b]),
-      .we    (ram_we[b]),
-      .addr  (ram_addr[b]),
-      .wdata (wr_word),
-      .rdata (ram_rdata[b])
+      .clk         (clk),
+      .test_enable (test_enable),
+      .ce          (ram_ce[b]),
+      .we          (ram_we[b]),
+      .addr        (ram_addr[b]),
+      .wdata       (wr_word),
+      .rdata       (ram_rdata[b])
     );
   end
 
diff -ru a/rtl/gme_field_ram.sv b/rtl/gme_field_ram.sv
--- a/rtl/gme_field_ram.sv
+++ b/rtl/gme_field_ram.sv
@@ -4,6 +4,7 @@
 
 module gme_field_ram (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [10:0] addr,
@@ -11,8 +12,18 @@
   output logic [38:0] rdata
 );
 
+  logic ram_clk;
+
+  // The macro is clocked only at the edges that access it
+  gme_clock_gate u_ram_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gclk        (ram_clk)
+  );
+
   fakeram7_2048x39 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ru a/rtl/gme_weight_ram.sv b/rtl/gme_weight_ram.sv
--- a/rtl/gme_weight_ram.sv
+++ b/rtl/gme_weight_ram.sv
@@ -4,6 +4,7 @@
 
 module gme_weight_ram (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -11,8 +12,18 @@
   output logic [255:0] rdata
 );
 
+  logic ram_clk;
+
+  // The macro is clocked only at the edges that access it
+  gme_clock_gate u_ram_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gclk        (ram_clk)
+  );
+
   fakeram7_256x256 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
