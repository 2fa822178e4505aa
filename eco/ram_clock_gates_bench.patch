Bench change of release 1.1: the gate bench knows the nine RAM clock gates, checks
that each RAM is clocked exactly at its accesses, and keeps every RAM clock
stopped in the idle window. Run ram_test_enable holds test_mode, then scan_en,
high in idle and checks that every gate and every RAM clock pin passes each
clk_core edge, and that the RAM clocks stop again once both are low. Applied by
flow/eco.mk.

diff -ru a/tb/douz_gme_gates.sv b/tb/douz_gme_gates.sv
--- a/tb/douz_gme_gates.sv
+++ b/tb/douz_gme_gates.sv
@@ -1,31 +1,24 @@
 // ============================================================================
-// douz_gme_gates.sv    Root clock gate monitors of the white-box bench
+// douz_gme_gates.sv    Clock gate monitors of the white-box bench
 // ============================================================================
 `timescale 1ns/1ps
 
 // A monitor attaches to every instance of the kit's clock gate cell and finds
-// its root gate by the instance name, which holds the wrapper's name in the
-// hierarchical RTL and in the flattened one alike.
+// its root or RAM gate by the instance name, which holds the wrapper's name in
+// the hierarchical RTL and in the flattened one alike.
 module gme_gate_monitor (
   input logic GCLK
 );
 
   int gate = -1;
 
-  function automatic bit holds(input string text, input string part);
-    for (int i = 0; i + part.len() <= text.len(); i++) begin
-      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
-    end
-    return 1'b0;
-  endfunction
-
   initial begin
     string path;
     int    found;
     path = $sformatf("%m");
     found = 0;
     for (int g = 0; g < douz_gme_gates::GATES; g++) begin
-      if (holds(path, douz_gme_gates::instance_name(g))) begin
+      if (douz_gme_gates::holds(path, douz_gme_gates::instance_name(g))) begin
         gate = g;
         found++;
       end
@@ -35,7 +28,7 @@
     end else begin
       gate = -1;
       douz_gme_gates::unmatched++;
-      $display("clock gate %s matches %0d root gate names", path, found);
+      $display("clock gate %s matches %0d gate names", path, found);
     end
   end
 
@@ -45,4 +38,46 @@
 
 endmodule
 
+// A second monitor attaches to every RAM model and finds the RAM's gate the
+// same way. It copies ce_in to the bench and counts the rising edges at the
+// RAM's own clock pin.
+module gme_ram_monitor (
+  input logic clk,
+  input logic ce_in
+);
+
+  int gate = -1;
+
+  initial begin
+    string path;
+    int    found;
+    path = $sformatf("%m");
+    found = 0;
+    for (int g = douz_gme_gates::ROOT_GATES; g < douz_gme_gates::GATES; g++) begin
+      if (douz_gme_gates::holds(path, douz_gme_gates::instance_name(g))) begin
+        gate = g;
+        found++;
+      end
+    end
+    if (found == 1) begin
+      douz_gme_gates::ram_monitors[gate]++;
+    end else begin
+      gate = -1;
+      douz_gme_gates::ram_unmatched++;
+      $display("RAM %s matches %0d RAM gate names", path, found);
+    end
+  end
+
+  always @(ce_in or gate) begin
+    if (gate >= 0) douz_gme_gates::ram_enable[gate] = ce_in;
+  end
+
+  always @(posedge clk) begin
+    if (gate >= 0) douz_gme_gates::ram_edges[gate]++;
+  end
+
+endmodule
+
 bind ICGx1_ASAP7_75t_R gme_gate_monitor u_gate_monitor (.GCLK (GCLK));
+bind fakeram7_2048x39  gme_ram_monitor  u_ram_monitor  (.clk (clk), .ce_in (ce_in));
+bind fakeram7_256x256  gme_ram_monitor  u_ram_monitor  (.clk (clk), .ce_in (ce_in));
diff -ru a/tb/douz_gme_tb.sv b/tb/douz_gme_tb.sv
--- a/tb/douz_gme_tb.sv
+++ b/tb/douz_gme_tb.sv
@@ -4,29 +4,41 @@
 `timescale 1ns/1ps
 
 // ============================================================================
-// Root clock gate edges
+// Clock gate edges
 // ============================================================================
 // The gate monitors of tb/douz_gme_gates.sv count the rising edges of each
-// root gate's output here. A build without them leaves every count at zero,
-// and the bench then makes no gate checks.
+// root and RAM gate's output here. Their RAM monitors copy each RAM's ce_in
+// and count the rising edges at its clock pin. A build without them leaves
+// every count at zero, and the bench then makes no gate checks.
 package douz_gme_gates;
 
-  localparam int GATES  = 4;
-  localparam int PIPE   = 0;
-  localparam int SOLVER = 1;
-  localparam int WRITER = 2;
-  localparam int RESULT = 3;
+  localparam int GATES      = 13;
+  localparam int ROOT_GATES = 4;
+  localparam int PIPE       = 0;
+  localparam int SOLVER     = 1;
+  localparam int WRITER     = 2;
+  localparam int RESULT     = 3;
+  localparam int BANK0      = 4;
+  localparam int WEIGHT     = 12;
 
   int unsigned edges [GATES]    = '{default: 0};
   int          monitors [GATES] = '{default: 0};
   int          unmatched        = 0;
 
+  // RAM side of gates BANK0 to WEIGHT
+  logic        ram_enable [GATES]   = '{default: 1'b0};
+  int unsigned ram_edges [GATES]    = '{default: 0};
+  int          ram_monitors [GATES] = '{default: 0};
+  int          ram_unmatched        = 0;
+
   function automatic string instance_name(input int gate);
     case (gate)
       PIPE:    return "u_gate_pipe";
       SOLVER:  return "u_gate_solver";
       WRITER:  return "u_gate_writer";
-      default: return "u_gate_result";
+      RESULT:  return "u_gate_result";
+      WEIGHT:  return "u_weight_ram";
+      default: return $sformatf("g_bank[%0d].u_bank", gate - BANK0);
     endcase
   endfunction
 
@@ -35,10 +47,19 @@
       PIPE:    return "pipeline";
       SOLVER:  return "solver";
       WRITER:  return "writer";
-      default: return "result";
+      RESULT:  return "result";
+      WEIGHT:  return "weight";
+      default: return $sformatf("field bank %0d", gate - BANK0);
     endcase
   endfunction
 
+  function automatic bit holds(input string text, input string part);
+    for (int i = 0; i + part.len() <= text.len(); i++) begin
+      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
 endpackage
 
 module douz_gme_tb;
@@ -1065,12 +1086,15 @@
   end
 
   // ==========================================================================
-  // Root clock gate monitor
+  // Clock gate monitor
   // ==========================================================================
   // Each gate's edge count is read at the clk_core falling edge with the
   // ports, so a sample tells whether the gate passed the rising edge just
   // before it. The core monitor judges it at the next rising edge, before it
-  // takes that edge's beats into account.
+  // takes that edge's beats into account. A RAM's ce_in is read at the same
+  // falling edges and kept for one more, so that it lines up with the edge
+  // that used it. So is the gates' test enable (test_mode or scan_en), which
+  // the cells latch while clk_core is low.
   localparam int PASS_READ   = 3 * BEATS;
   localparam int PASS_DRAIN  = 32;
   localparam int RESULT_LEAD = 8;
@@ -1083,7 +1107,11 @@
   localparam int RULE_RESULT_EARLY  = 5;
   localparam int RULE_OVERLAP       = 6;
   localparam int RULE_DOUBLE        = 7;
-  localparam int RULES              = 8;
+  localparam int RULE_RAM_STRAY     = 8;
+  localparam int RULE_RAM_MISSED    = 9;
+  localparam int RULE_RAM_CLOCK     = 10;
+  localparam int RULE_TEST_MISSED   = 11;
+  localparam int RULES              = 12;
 
   bit          gates_seen;
   bit          gate_rose [douz_gme_gates::GATES];
@@ -1105,6 +1133,16 @@
   int unsigned solver_edges;
   int          fit_passes;
   int          fits_received;
+  bit          rams_seen;
+  bit          ram_judged;
+  bit          ram_access [douz_gme_gates::GATES];
+  bit          ram_enable_last [douz_gme_gates::GATES];
+  bit          ram_clock_rose [douz_gme_gates::GATES];
+  int unsigned ram_count_last [douz_gme_gates::GATES];
+  int unsigned ram_edge_total [douz_gme_gates::GATES];
+  int unsigned ram_access_total [douz_gme_gates::GATES];
+  bit          gate_test_sampled;
+  bit          gate_test_latched;
 
   initial begin
     gates_seen = 1'b0;
@@ -1114,7 +1152,17 @@
       gate_count_last[g] = 0;
       gate_window_start[g] = 0;
       for (int r = 0; r < RULES; r++) gate_faults[g][r] = 0;
-    end
+      ram_access[g] = 1'b0;
+      ram_enable_last[g] = 1'b0;
+      ram_clock_rose[g] = 1'b0;
+      ram_count_last[g] = 0;
+      ram_edge_total[g] = 0;
+      ram_access_total[g] = 0;
+    end
+    rams_seen = 1'b0;
+    ram_judged = 1'b0;
+    gate_test_sampled = 1'b0;
+    gate_test_latched = 1'b0;
     gate_step = 0;
     gate_reset_d1 = 1'b1;
     gate_reset_d2 = 1'b1;
@@ -1137,10 +1185,20 @@
       gate_double[g] = douz_gme_gates::edges[g] - gate_count_last[g] > 1;
       gate_count_last[g] = douz_gme_gates::edges[g];
     end
+    for (int g = douz_gme_gates::ROOT_GATES; g < douz_gme_gates::GATES; g++) begin
+      ram_access[g] = ram_enable_last[g];
+      ram_enable_last[g] = douz_gme_gates::ram_enable[g] === 1'b1;
+      ram_clock_rose[g] = douz_gme_gates::ram_edges[g] != ram_count_last[g];
+      ram_count_last[g] = douz_gme_gates::ram_edges[g];
+    end
+    gate_test_latched = gate_test_sampled;
+    gate_test_sampled = test_mode === 1'b1 || scan_en === 1'b1;
   end
 
   function automatic string gate_label(input int gate);
-    return $sformatf("root clock gate %s (%s)", douz_gme_gates::instance_name(gate), douz_gme_gates::gate_name(gate));
+    string kind;
+    kind = gate < douz_gme_gates::ROOT_GATES ? "root" : "RAM";
+    return $sformatf("%s clock gate %s (%s)", kind, douz_gme_gates::instance_name(gate), douz_gme_gates::gate_name(gate));
   endfunction
 
   function automatic string rule_text(input int rule);
@@ -1152,6 +1210,10 @@
       RULE_RESULT_MISSED: return "no rising edge at an accepted result beat";
       RULE_RESULT_EARLY:  return "open too long before a frame header";
       RULE_OVERLAP:       return "rising edge in the same cycle as the solver gate";
+      RULE_RAM_STRAY:     return "rising edge with no access";
+      RULE_RAM_MISSED:    return "no rising edge at an access";
+      RULE_RAM_CLOCK:     return "RAM clock pin and gate output differ at an edge";
+      RULE_TEST_MISSED:   return "no rising edge with the test enable high";
       default:            return "more than one rising edge in a clk_core cycle";
     endcase
   endfunction
@@ -1162,12 +1224,17 @@
     if (gate_faults[gate][rule] == 1) fail({gate_label(gate), ": ", rule_text(rule), detail});
   endtask
 
-  // Every gate needs exactly one monitor, or none in a build without them.
+  // Every gate needs exactly one monitor, and every RAM gate one more at its
+  // RAM, or none in a build without them. A RAM gate that lacks either is
+  // reported here, and the RAM rules are then not made, because every edge
+  // of its RAM would break them again.
   task automatic gate_monitors_check();
     int attached;
-    attached = 0;
-    for (int g = 0; g < douz_gme_gates::GATES; g++) attached += douz_gme_gates::monitors[g];
-    if (attached == 0 && douz_gme_gates::unmatched == 0) begin
+    attached = douz_gme_gates::unmatched + douz_gme_gates::ram_unmatched;
+    for (int g = 0; g < douz_gme_gates::GATES; g++) begin
+      attached += douz_gme_gates::monitors[g] + douz_gme_gates::ram_monitors[g];
+    end
+    if (attached == 0) begin
       $display("root clock gates: no gate monitor in this build, gate checks not made");
       return;
     end
@@ -1176,8 +1243,18 @@
         fail($sformatf("%s has %0d monitors, expected 1", gate_label(g), douz_gme_gates::monitors[g]));
       end
     end
+    rams_seen = 1'b1;
+    for (int g = douz_gme_gates::ROOT_GATES; g < douz_gme_gates::GATES; g++) begin
+      if (douz_gme_gates::ram_monitors[g] != 1) begin
+        fail($sformatf("%s has %0d RAM monitors, expected 1", gate_label(g), douz_gme_gates::ram_monitors[g]));
+      end
+      if (douz_gme_gates::monitors[g] != 1 || douz_gme_gates::ram_monitors[g] != 1) rams_seen = 1'b0;
+    end
     if (douz_gme_gates::unmatched != 0) begin
-      fail($sformatf("%0d clock gate cells match no root gate name", douz_gme_gates::unmatched));
+      fail($sformatf("%0d clock gate cells match no gate name", douz_gme_gates::unmatched));
+    end
+    if (douz_gme_gates::ram_unmatched != 0) begin
+      fail($sformatf("%0d RAMs match no RAM gate name", douz_gme_gates::ram_unmatched));
     end
     gates_seen = 1'b1;
   endtask
@@ -1196,14 +1273,22 @@
         if (gate_double[g]) gate_fault(g, RULE_DOUBLE, "");
       end
 
-      // every gate open on the edge after one that sees the internal reset
+      // every root gate open on the edge after one that sees the internal reset
       if (gate_reset_d2) begin
-        for (int g = 0; g < douz_gme_gates::GATES; g++) begin
+        for (int g = 0; g < douz_gme_gates::ROOT_GATES; g++) begin
           if (!gate_rose[g]) gate_fault(g, RULE_RESET, "");
         end
       end
 
-      if (settled) begin
+      // every gate open at every edge with the test enable high, whatever its
+      // enable, so the rules of the enables below pause there
+      if (gate_test_latched) begin
+        for (int g = 0; g < douz_gme_gates::GATES; g++) begin
+          if (!gate_rose[g]) gate_fault(g, RULE_TEST_MISSED, "");
+        end
+      end
+
+      if (settled && !gate_test_latched) begin
         // pipeline and solver only while a fit is in flight, never together
         if (gate_rose[douz_gme_gates::PIPE] && !fit_open) begin
           gate_fault(douz_gme_gates::PIPE, RULE_IDLE, "");
@@ -1235,6 +1320,22 @@
           result_lead++;
         end
       end
+
+      // RAM clock at exactly the edges that access the RAM. A RAM gate's
+      // enable is ce_in itself and no reset forces it, so this rule is kept
+      // through every core reset after the first.
+      if (settled) ram_judged = 1'b1;
+      if (ram_judged && rams_seen) begin
+        for (int g = douz_gme_gates::ROOT_GATES; g < douz_gme_gates::GATES; g++) begin
+          if (ram_clock_rose[g] != gate_rose[g]) gate_fault(g, RULE_RAM_CLOCK, "");
+          if (!gate_test_latched) begin
+            if (ram_clock_rose[g] && !ram_access[g]) gate_fault(g, RULE_RAM_STRAY, "");
+            if (!ram_clock_rose[g] && ram_access[g]) gate_fault(g, RULE_RAM_MISSED, "");
+            ram_edge_total[g] += gate_rose[g];
+            ram_access_total[g] += ram_access[g];
+          end
+        end
+      end
     end
 
     // state for the next edge
@@ -1284,14 +1385,27 @@
   // Edge totals against the passes that the headers report. A pass reads
   // 8,160 vectors at one every 3 cycles (8 lanes), and the pipeline gate
   // closes at most PASS_DRAIN cycles after its read ends. A fit of P passes
-  // runs 1 + 2 P solver operations. The totals are judged only where no core
-  // reset followed the first, so that every fit has sent its frame.
+  // runs 1 + 2 P solver operations. The field banks take one edge for every
+  // beat written and one for every vector read, 8,160 a field and a pass.
+  // The totals are judged only where no core reset followed the first, so
+  // that every fit has sent its frame, and the field total only where no
+  // field was dropped.
   task automatic gate_summary();
+    string       counts;
+    int unsigned field_edges;
     if (!gates_seen) return;
     $display("root clock gate edges: pipeline %0d, solver %0d, writer %0d, result %0d; %0d fits of %0d passes; longest result lead %0d cycles",
              douz_gme_gates::edges[douz_gme_gates::PIPE], douz_gme_gates::edges[douz_gme_gates::SOLVER],
              douz_gme_gates::edges[douz_gme_gates::WRITER], douz_gme_gates::edges[douz_gme_gates::RESULT],
              fits_received, fit_passes, result_lead_max);
+    counts = "";
+    field_edges = 0;
+    for (int g = douz_gme_gates::ROOT_GATES; g < douz_gme_gates::GATES; g++) begin
+      if (g != douz_gme_gates::WEIGHT) field_edges += ram_edge_total[g];
+      counts = {counts, g == douz_gme_gates::ROOT_GATES ? "" : ", ",
+                $sformatf("%s %0d (%0d)", douz_gme_gates::gate_name(g), ram_edge_total[g], ram_access_total[g])};
+    end
+    if (rams_seen) $display("RAM clock gate edges (accesses) after the first reset: %s", counts);
     for (int g = 0; g < douz_gme_gates::GATES; g++) begin
       for (int r = 0; r < RULES; r++) begin
         if (gate_faults[g][r] > 1) $display("%s: %s, %0d times in all", gate_label(g), rule_text(r), gate_faults[g][r]);
@@ -1306,6 +1420,10 @@
       fail($sformatf("%s passed %0d rising edges after the first reset, expected at least %0d", gate_label(douz_gme_gates::SOLVER),
                      solver_edges, fits_received + 2 * fit_passes));
     end
+    if (rams_seen && fields_dropped == 0 && field_edges != BEATS * (fields_completed + fit_passes)) begin
+      fail($sformatf("RAM clock gates of the field banks passed %0d rising edges after the first reset, expected %0d for %0d fields and %0d passes",
+                     field_edges, BEATS * (fields_completed + fit_passes), fields_completed, fit_passes));
+    end
   endtask
 
   // ==========================================================================
@@ -1771,17 +1889,18 @@
     gate_monitors_check();
     cfg_edge();
     case (test_name)
-      "workload":     run_workload();
-      "framing":      run_framing();
-      "back_to_back": run_back_to_back();
-      "solver":       run_solver();
-      "commit":       run_commit();
-      "reset_core":   run_reset_core();
-      "reset_cfg":    run_reset_cfg();
-      "reset_both":   run_reset_both();
-      "backpressure": run_backpressure();
-      "registers":    run_registers();
-      default:        fail({"unknown test ", test_name});
+      "workload":        run_workload();
+      "framing":         run_framing();
+      "back_to_back":    run_back_to_back();
+      "solver":          run_solver();
+      "commit":          run_commit();
+      "reset_core":      run_reset_core();
+      "reset_cfg":       run_reset_cfg();
+      "reset_both":      run_reset_both();
+      "backpressure":    run_backpressure();
+      "registers":       run_registers();
+      "ram_test_enable": run_ram_test_enable();
+      default:           fail({"unknown test ", test_name});
     endcase
     if (exp_popped != exp_pushed) fail("run ended with expected frames outstanding");
     gate_summary();
@@ -2732,4 +2851,78 @@
     read_all_registers();
   endtask
 
+  // ==========================================================================
+  // Run: ram_test_enable
+  // ==========================================================================
+  localparam int TEST_WINDOW = 64;
+  localparam int IDLE_WINDOW = 200;
+
+  // Holds the given test enable high for TEST_WINDOW edges from an idle cycle.
+  // Every gate must pass each of these edges, RAM pins included, and none of
+  // the edges that follow while the core stays idle.
+  task automatic test_enable_window(input string name, input bit test, input bit shift);
+    int unsigned start [douz_gme_gates::GATES];
+    int unsigned count;
+    int          ce_low [douz_gme_gates::GATES];
+    string       counts;
+    for (int g = 0; g < douz_gme_gates::GATES; g++) begin
+      start[g] = g < douz_gme_gates::ROOT_GATES ? douz_gme_gates::edges[g] : douz_gme_gates::ram_edges[g];
+      ce_low[g] = 0;
+    end
+
+    test_mode = test;
+    scan_en = shift;
+    for (int i = 0; i < TEST_WINDOW; i++) begin
+      for (int g = douz_gme_gates::ROOT_GATES; g < douz_gme_gates::GATES; g++) begin
+        if (douz_gme_gates::ram_enable[g] !== 1'b1) ce_low[g]++;
+      end
+      core_edge();
+    end
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+
+    counts = "";
+    for (int g = 0; g < douz_gme_gates::GATES; g++) begin
+      count = (g < douz_gme_gates::ROOT_GATES ? douz_gme_gates::edges[g] : douz_gme_gates::ram_edges[g]) - start[g];
+      if (count != TEST_WINDOW) begin
+        fail($sformatf("%s: %0d rising edges in %0d clk_core cycles with %s high, expected %0d",
+                       gate_label(g), count, TEST_WINDOW, name, TEST_WINDOW));
+      end
+      if (g >= douz_gme_gates::ROOT_GATES) begin
+        counts = {counts, g == douz_gme_gates::ROOT_GATES ? "" : ", ",
+                  $sformatf("%s %0d (ce_in low at %0d)", douz_gme_gates::gate_name(g), count, ce_low[g])};
+      end
+    end
+    $display("RAM clock gate edges with %s high, expected %0d each: %s", name, TEST_WINDOW, counts);
+
+    gate_window_open();
+    core_wait(IDLE_WINDOW);
+    gate_window_close({"the idle window after ", name});
+  endtask
+
+  task automatic run_ram_test_enable();
+    watchdog_cycles = 100_000;
+    if (!rams_seen) begin
+      fail("test mode of the RAM clock gates not checked: a gate or RAM monitor is missing");
+      return;
+    end
+    apply_config("c_one");
+    core_wait(100);
+
+    // each test enable alone, from idle
+    test_enable_window("test_mode", 1'b1, 1'b0);
+    test_enable_window("scan_en", 1'b0, 1'b1);
+
+    // Both domains are reset before functional use, as after a scan test,
+    // which leaves chain data in every register.
+    reset_pins(1'b1, 1'b1, CORE_MIN, CFG_MIN, period_ns * 0.5);
+    wait_core_release();
+    wait_cfg_release();
+
+    // every RAM clocked at its accesses again
+    apply_config("c_one");
+    fit_field("f_pan", "c_one");
+    core_wait(40);
+  endtask
+
 endmodule
