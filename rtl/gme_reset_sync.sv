// ============================================================================
// gme_reset_sync.sv  Reset synchroniser with test-mode bypass
// ============================================================================

module gme_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Both edges of the pin are sampled as data, so assertion and release are
  // synchronous. The flops carry no reset and stay out of the scan chains.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_pin_n;
    stage2 <= stage1;
  end

  // The tester drives the reset straight from the pin
  assign rst = test_mode ? ~rst_pin_n : stage2;

endmodule
