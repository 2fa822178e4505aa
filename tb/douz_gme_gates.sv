// ============================================================================
// douz_gme_gates.sv    Root clock gate monitors of the white-box bench
// ============================================================================
`timescale 1ns/1ps

// A monitor attaches to every instance of the kit's clock gate cell and finds
// its root gate by the instance name, which holds the wrapper's name in the
// hierarchical RTL and in the flattened one alike.
module gme_gate_monitor (
  input logic GCLK
);

  int gate = -1;

  function automatic bit holds(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    int    found;
    path = $sformatf("%m");
    found = 0;
    for (int g = 0; g < douz_gme_gates::GATES; g++) begin
      if (holds(path, douz_gme_gates::instance_name(g))) begin
        gate = g;
        found++;
      end
    end
    if (found == 1) begin
      douz_gme_gates::monitors[gate]++;
    end else begin
      gate = -1;
      douz_gme_gates::unmatched++;
      $display("clock gate %s matches %0d root gate names", path, found);
    end
  end

  always @(posedge GCLK) begin
    if (gate >= 0) douz_gme_gates::edges[gate]++;
  end

endmodule

bind ICGx1_ASAP7_75t_R gme_gate_monitor u_gate_monitor (.GCLK (GCLK));
