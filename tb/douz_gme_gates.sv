// ============================================================================
// douz_gme_gates.sv    Clock gate monitors of the white-box bench
// ============================================================================
`timescale 1ns/1ps

// A monitor attaches to every instance of the kit's clock gate cell and finds
// its root or RAM gate by the instance name, which holds the wrapper's name in
// the hierarchical RTL and in the flattened one alike.
module gme_gate_monitor (
  input logic GCLK
);

  int gate = -1;

  initial begin
    string path;
    int    found;
    path = $sformatf("%m");
    found = 0;
    for (int g = 0; g < douz_gme_gates::GATES; g++) begin
      if (douz_gme_gates::holds(path, douz_gme_gates::instance_name(g))) begin
        gate = g;
        found++;
      end
    end
    if (found == 1) begin
      douz_gme_gates::monitors[gate]++;
    end else begin
      gate = -1;
      douz_gme_gates::unmatched++;
      $display("clock gate %s matches %0d gate names", path, found);
    end
  end

  always @(posedge GCLK) begin
    if (gate >= 0) douz_gme_gates::edges[gate]++;
  end

endmodule

// A second monitor attaches to every RAM model and finds the RAM's gate the
// same way. It copies ce_in to the bench and counts the rising edges at the
// RAM's own clock pin.
module gme_ram_monitor (
  input logic clk,
  input logic ce_in
);

  int gate = -1;

  initial begin
    string path;
    int    found;
    path = $sformatf("%m");
    found = 0;
    for (int g = douz_gme_gates::ROOT_GATES; g < douz_gme_gates::GATES; g++) begin
      if (douz_gme_gates::holds(path, douz_gme_gates::instance_name(g))) begin
        gate = g;
        found++;
      end
    end
    if (found == 1) begin
      douz_gme_gates::ram_monitors[gate]++;
    end else begin
      gate = -1;
      douz_gme_gates::ram_unmatched++;
      $display("RAM %s matches %0d RAM gate names", path, found);
    end
  end

  always @(ce_in or gate) begin
    if (gate >= 0) douz_gme_gates::ram_enable[gate] = ce_in;
  end

  always @(posedge clk) begin
    if (gate >= 0) douz_gme_gates::ram_edges[gate]++;
  end

endmodule

bind ICGx1_ASAP7_75t_R gme_gate_monitor u_gate_monitor (.GCLK (GCLK));
bind fakeram7_2048x39  gme_ram_monitor  u_ram_monitor  (.clk (clk), .ce_in (ce_in));
bind fakeram7_256x256  gme_ram_monitor  u_ram_monitor  (.clk (clk), .ce_in (ce_in));
