// ============================================================================
// latency_monitor.sv  Field reads and lane 0 phase-0 accumulates of a netlist
// ============================================================================
`timescale 1ns/1ps

// Runs beside the top-level testbench. The generated include names the field
// RAMs and the accumulator flops of the netlist (read_bank, accumulator).
module latency_monitor;

  `include "latency_probes.svh"

  localparam int PASS_GAP = 256;

  int    cycle;
  int    last_read;
  int    passes;
  int    wanted;
  logic [$bits(accumulator)-1:0] previous;

  initial begin
    if (!$value$plusargs("latency_passes=%d", wanted)) wanted = 2;
    cycle = 0;
    last_read = -1;
    passes = 0;
  end

  // Sampled mid-cycle: a read seen here is addressed in this cycle, and an
  // accumulator value that differs from the previous sample was written at
  // the edge that ended the previous cycle.
  always @(negedge douz_gme_tb.clk_core) begin
    cycle++;
    if (|read_bank) begin
      $display("LATENCY READ %0d", cycle);
      last_read = cycle;
    end
    if (cycle > 1 && accumulator !== previous) begin
      $display("LATENCY ACC %0d %0d", cycle - 1, $isunknown(accumulator));
    end
    previous = accumulator;

    if (last_read >= 0 && cycle - last_read == PASS_GAP) begin
      passes++;
      $display("LATENCY PASS_END %0d", passes);
      if (passes == wanted) $finish;
    end
  end

endmodule
