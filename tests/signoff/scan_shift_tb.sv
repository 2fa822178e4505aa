// ============================================================================
// scan_shift_tb.sv  Shift test through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 16;
  localparam real PERIOD_NS = 5.0;
  localparam int  MAX_SHIFT = 4096;

  // --------------------------------------------------------------------------
  // Device under test in shift mode
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  douz_gme dut (
    .clk_core    (clk),
    .clk_cfg     (clk),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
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

  // Both clocks share one 200 MHz source in this mode
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // --------------------------------------------------------------------------
  // RAM clock pins
  // --------------------------------------------------------------------------
  // scan_shift_rams is written for each netlist by the script. It drives bit
  // N of ram_clk from the clk pin of the Nth RAM macro that it found, and the
  // plusargs rams and ramN give the count and the instance names.
  localparam int MAX_RAMS = 32;

  wire [MAX_RAMS-1:0] ram_clk;
  bit                 counting = 1'b0;
  int                 ram_rises   [MAX_RAMS];
  int                 ram_unknown [MAX_RAMS];

  scan_shift_rams rams (.ram_clk(ram_clk));

  for (genvar ram = 0; ram < MAX_RAMS; ram++) begin : g_ram
    always @(ram_clk[ram]) begin
      if (counting) begin
        if (ram_clk[ram] === 1'b1) ram_rises[ram]++;
        else if (ram_clk[ram] !== 1'b0) ram_unknown[ram]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Chain lengths and RAM names
  // --------------------------------------------------------------------------
  int    length [CHAINS];
  int    longest;
  int    seed;
  int    ram_count;
  string ram_name [MAX_RAMS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    if (!$value$plusargs("rams=%d", ram_count) || ram_count < 1 || ram_count > MAX_RAMS) begin
      $display("SCAN FAIL no RAM list (+rams=1 to %0d)", MAX_RAMS);
      $finish;
    end
    for (int ram = 0; ram < ram_count; ram++) begin
      if (!$value$plusargs($sformatf("ram%0d=%%s", ram), ram_name[ram])) begin
        $display("SCAN FAIL no name for RAM %0d", ram);
        $finish;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Each scan flop stores its SI and drives QN, so after edge k scan_out shows
  // the bit that entered on edge k - length + 1, inverted for an odd length.
  bit [15:0] sent [1:MAX_SHIFT];
  int        compared   [CHAINS];
  int        mismatches [CHAINS];
  int        edges;

  initial begin
    int shifts;
    bit expected;
    edges = 0;
    #1;
    shifts = 2 * longest + 16;
    if (shifts > MAX_SHIFT) begin
      $display("SCAN FAIL chains longer than %0d", MAX_SHIFT / 2);
      $finish;
    end
    void'($urandom(seed));

    @(negedge clk);
    counting = 1'b1;
    for (int edge_index = 1; edge_index <= shifts; edge_index++) begin
      sent[edge_index] = 16'($urandom());
      scan_in = sent[edge_index];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain]) begin
          expected = sent[edge_index - length[chain] + 1][chain] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
    end
    counting = 1'b0;

    begin
      int failed;
      int failed_rams;
      failed = 0;
      failed_rams = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d length %4d %s compared %4d mismatches %4d", chain, length[chain],
                 length[chain][0] ? "inverting    " : "non-inverting", compared[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] == 0) failed++;
      end

      // Every shift edge must reach every RAM clock pin
      for (int ram = 0; ram < ram_count; ram++) begin
        $display("ram %s clk rises %0d of %0d shift edges, unknown %0d", ram_name[ram], ram_rises[ram], shifts,
                 ram_unknown[ram]);
        if (ram_rises[ram] != shifts || ram_unknown[ram] != 0) failed_rams++;
      end

      if (failed == 0 && failed_rams == 0) begin
        $display("SCAN PASS %0d chains, %0d RAM clocks, %0d shifts", CHAINS, ram_count, shifts);
      end else begin
        $display("SCAN FAIL %0d of %0d chains, %0d of %0d RAM clocks", failed, CHAINS, failed_rams, ram_count);
      end
    end
    $finish;
  end

endmodule
