// ============================================================================
// ram_clocks_tb.sv  Clock pins with one test input high
// ============================================================================
`timescale 1ns/1ps

module ram_clocks_tb;

  localparam real PERIOD_NS = 5.0;

  // --------------------------------------------------------------------------
  // Device under test, idle inputs
  // --------------------------------------------------------------------------
  logic clk       = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;

  douz_gme dut (
    .clk_core    (clk),
    .clk_cfg     (clk),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (16'd0),
    .scan_out    (),
    .vec_tvalid  (1'b0),
    .vec_tready  (),
    .vec_tdata   (64'd0),
    .vec_tlast   (1'b0),
    .res_tvalid  (),
    .res_tready  (1'b0),
    .res_tdata   (),
    .res_tlast   (),
    .cfg_awvalid (1'b0),
    .cfg_awready (),
    .cfg_awaddr  (12'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_bvalid  (),
    .cfg_bready  (1'b0),
    .cfg_bresp   (),
    .cfg_arvalid (1'b0),
    .cfg_arready (),
    .cfg_araddr  (12'd0),
    .cfg_rvalid  (),
    .cfg_rready  (1'b0),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .cfg_irq     ()
  );

  // Both clocks share one 200 MHz source, as in the shift test
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // --------------------------------------------------------------------------
  // Clock pins
  // --------------------------------------------------------------------------
  // ram_clocks_pins is written for each netlist by the script. It connects
  // the clock pin of every RAM, clock gate and register to a clock_pin_count
  // named count, in the script's order.
  bit counting = 1'b0;

  ram_clocks_pins pins (.counting(counting));

  // --------------------------------------------------------------------------
  // Test inputs
  // --------------------------------------------------------------------------
  int edges;

  initial begin
    int level;
    if (!$value$plusargs("test_mode=%d", level)) begin
      $display("CLOCKS FAIL no +test_mode");
      $finish;
    end
    test_mode = level[0];
    if (!$value$plusargs("scan_en=%d", level)) begin
      $display("CLOCKS FAIL no +scan_en");
      $finish;
    end
    scan_en = level[0];
    if (!$value$plusargs("edges=%d", edges) || edges < 1) begin
      $display("CLOCKS FAIL no edge count (+edges)");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Count
  // --------------------------------------------------------------------------
  // No reset is applied and every register starts unknown, so each gate must
  // pass every edge on its test enable alone.
  initial begin
    int failed;
    #1;
    @(negedge clk);
    counting = 1'b1;
    repeat (edges) @(negedge clk);
    counting = 1'b0;

    failed = pins.count.report(edges);
    if (failed == 0) begin
      $display("CLOCKS PASS %0d clock pins, %0d edges", pins.PINS, edges);
    end else begin
      $display("CLOCKS FAIL %0d of %0d clock pins, %0d edges", failed, pins.PINS, edges);
    end
    $finish;
  end

endmodule

// The counter of the pins, instantiated by ram_clocks_pins with one bit for
// each pin.
module clock_pin_count #(
  parameter int PINS = 1
) (
  input wire [PINS-1:0] clk_pin,
  input bit             counting
);

  int rises   [PINS];
  int unknown [PINS];

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    always @(clk_pin[pin]) begin
      if (counting) begin
        if (clk_pin[pin] === 1'b1) rises[pin]++;
        else if (clk_pin[pin] !== 1'b0) unknown[pin]++;
      end
    end
  end

  // One line per pin, by index, and the number of pins that missed an edge
  function automatic int report(int edges);
    int failed = 0;
    for (int pin = 0; pin < PINS; pin++) begin
      $display("pin %0d rises %0d of %0d edges, unknown %0d", pin, rises[pin], edges, unknown[pin]);
      if (rises[pin] != edges || unknown[pin] != 0) failed++;
    end
    return failed;
  endfunction

endmodule
