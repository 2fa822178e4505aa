// ============================================================================
// ram_clocks_tb.sv  RAM clock pins with one test input high
// ============================================================================
`timescale 1ns/1ps

module ram_clocks_tb;

  localparam real PERIOD_NS = 5.0;
  localparam int  MAX_RAMS  = 32;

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
  // RAM clock pins
  // --------------------------------------------------------------------------
  // ram_clocks_rams is written for each netlist by the script, as for the
  // shift test, and the plusargs rams and ramN give the count and the names.
  wire [MAX_RAMS-1:0] ram_clk;
  bit                 counting = 1'b0;
  int                 ram_rises   [MAX_RAMS];
  int                 ram_unknown [MAX_RAMS];

  ram_clocks_rams rams (.ram_clk(ram_clk));

  for (genvar ram = 0; ram < MAX_RAMS; ram++) begin : g_ram
    always @(ram_clk[ram]) begin
      if (counting) begin
        if (ram_clk[ram] === 1'b1) ram_rises[ram]++;
        else if (ram_clk[ram] !== 1'b0) ram_unknown[ram]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Test inputs and RAM names
  // --------------------------------------------------------------------------
  int    edges;
  int    ram_count;
  string ram_name [MAX_RAMS];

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

    if (!$value$plusargs("rams=%d", ram_count) || ram_count < 1 || ram_count > MAX_RAMS) begin
      $display("CLOCKS FAIL no RAM list (+rams=1 to %0d)", MAX_RAMS);
      $finish;
    end
    for (int ram = 0; ram < ram_count; ram++) begin
      if (!$value$plusargs($sformatf("ram%0d=%%s", ram), ram_name[ram])) begin
        $display("CLOCKS FAIL no name for RAM %0d", ram);
        $finish;
      end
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

    failed = 0;
    for (int ram = 0; ram < ram_count; ram++) begin
      $display("ram %s clk rises %0d of %0d edges, unknown %0d", ram_name[ram], ram_rises[ram], edges,
               ram_unknown[ram]);
      if (ram_rises[ram] != edges || ram_unknown[ram] != 0) failed++;
    end

    if (failed == 0) begin
      $display("CLOCKS PASS %0d RAM clocks, %0d edges", ram_count, edges);
    end else begin
      $display("CLOCKS FAIL %0d of %0d RAM clocks, %0d edges", failed, ram_count, edges);
    end
    $finish;
  end

endmodule
