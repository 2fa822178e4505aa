// ============================================================================
// reset_x_tb.sv  Control outputs known after reset from an unknown start
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_NS = 0.889;
  localparam int  AFTER   = 200;

  // --------------------------------------------------------------------------
  // Device under test, idle inputs
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;

  wire        vec_tready;
  wire        res_tvalid;
  wire        res_tlast;
  wire        cfg_awready;
  wire        cfg_wready;
  wire        cfg_bvalid;
  wire        cfg_arready;
  wire        cfg_rvalid;
  wire        cfg_irq;

  douz_gme dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (),
    .vec_tvalid  (1'b0),
    .vec_tready  (vec_tready),
    .vec_tdata   (64'd0),
    .vec_tlast   (1'b0),
    .res_tvalid  (res_tvalid),
    .res_tready  (1'b0),
    .res_tdata   (),
    .res_tlast   (res_tlast),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (12'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b0),
    .cfg_bresp   (),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (12'd0),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b0),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .cfg_irq     (cfg_irq)
  );

  // clk_cfg rises with every second clk_core edge
  always #(CORE_NS / 2.0) clk_core = ~clk_core;
  always #(CORE_NS) clk_cfg = ~clk_cfg;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // A domain's outputs are checked at every falling edge of its clock from the
  // last cycle of its reset on.
  int  reset_cycles;
  bit  core_armed;
  bit  cfg_armed;
  int  unknown;
  int  checked;

  function automatic void check(string name, logic value, string phase);
    checked++;
    if ($isunknown(value)) begin
      if (unknown < 20) $display("unknown %s at %0.3f ns (%s)", name, $realtime, phase);
      unknown++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_armed) begin
      check("vec_tready", vec_tready, rst_core_n ? "after release" : "in reset");
      check("res_tvalid", res_tvalid, rst_core_n ? "after release" : "in reset");
      check("res_tlast", res_tlast, rst_core_n ? "after release" : "in reset");
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_armed) begin
      check("cfg_awready", cfg_awready, rst_cfg_n ? "after release" : "in reset");
      check("cfg_wready", cfg_wready, rst_cfg_n ? "after release" : "in reset");
      check("cfg_bvalid", cfg_bvalid, rst_cfg_n ? "after release" : "in reset");
      check("cfg_arready", cfg_arready, rst_cfg_n ? "after release" : "in reset");
      check("cfg_rvalid", cfg_rvalid, rst_cfg_n ? "after release" : "in reset");
      check("cfg_irq", cfg_irq, rst_cfg_n ? "after release" : "in reset");
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Both pins are low from the start. Each is released a quarter period after
  // the rising edge that ends its shortest reset.
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    fork
      begin
        repeat (reset_cycles - 1) @(posedge clk_core);
        @(negedge clk_core) core_armed = 1'b1;
        @(posedge clk_core) #(CORE_NS / 4.0) rst_core_n = 1'b1;
      end
      begin
        repeat (reset_cycles - 1) @(posedge clk_cfg);
        @(negedge clk_cfg) cfg_armed = 1'b1;
        @(posedge clk_cfg) #(CORE_NS / 2.0) rst_cfg_n = 1'b1;
      end
    join
    repeat (AFTER) @(posedge clk_cfg);
    #(CORE_NS / 4.0);

    if (unknown == 0 && checked > 0) $display("RESET_X PASS %0d samples, reset %0d cycles", checked, reset_cycles);
    else $display("RESET_X FAIL %0d of %0d samples unknown, reset %0d cycles", unknown, checked, reset_cycles);
    $finish;
  end

endmodule
