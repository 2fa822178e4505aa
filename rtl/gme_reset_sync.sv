// ============================================================================
// gme_reset_sync.sv  Reset synchroniser with port copy and test bypass
// ============================================================================

module gme_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_port
);

  logic stage1;
  logic stage2;
  logic stage2_port;

  // Both edges of the pin are sampled as data, so assertion and release are
  // synchronous. One first flop serves both copies, so the handshake masks
  // change on the same edge as the logic's reset. The flops carry no reset
  // and stay out of the scan chains.
  always_ff @(posedge clk) begin
    stage1      <= ~rst_pin_n;
    stage2      <= stage1;
    stage2_port <= stage1;
  end

  // The tester drives the reset straight from the pin
  assign rst      = test_mode ? ~rst_pin_n : stage2;
  assign rst_port = test_mode ? ~rst_pin_n : stage2_port;

endmodule
