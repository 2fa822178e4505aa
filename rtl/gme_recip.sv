// ============================================================================
// gme_recip.sv  Unrolled restoring reciprocal of the denominator
// ============================================================================

module gme_recip (
  input  logic        clk,

  // Denominator (stage p01)
  input  logic [24:0] den_p01,

  // Reciprocal (stage p09)
  output logic [22:0] recip_p09,
  output logic        den_low_p09
);

  // ==========================================================================
  // Stage plan
  // ==========================================================================

  localparam int STAGE_FIRST   = 2;
  localparam int STAGE_LAST    = 9;
  localparam int BITS_PER_STEP = 3;

  localparam logic signed [24:0] DEN_FLOOR = 25'sd262144;
  localparam logic [23:0]        REM_START = 24'd131072;

  // ==========================================================================
  // Restoring step
  // ==========================================================================

  // Quotient bits by restoring steps: the doubled remainder is compared with
  // the divisor, and the difference is kept only where it is not negative.
  function automatic logic [26:0] restore_bits(input logic [23:0] remainder, input logic [23:0] divisor, input int count);
    logic [24:0] trial;
    logic [2:0]  quotient;
    logic        fits;
    quotient = '0;
    for (int i = 0; i < count; i++) begin
      trial     = {remainder, 1'b0};
      fits      = (trial >= {1'b0, divisor});
      quotient  = {quotient[1:0], fits};
      remainder = fits ? 24'(trial - {1'b0, divisor}) : trial[23:0];
    end
    return {quotient, remainder};
  endfunction

  logic [23:0] divisor_p01;
  logic [26:0] step_p02, step_p03, step_p04, step_p05, step_p06, step_p07, step_p08, step_p09;

  logic [23:0] divisor_p02, divisor_p03, divisor_p04, divisor_p05;
  logic [23:0] divisor_p06, divisor_p07, divisor_p08;
  logic [23:0] rem_p02, rem_p03, rem_p04, rem_p05, rem_p06, rem_p07, rem_p08;
  logic [2:0]  quot_p02;
  logic [5:0]  quot_p03;
  logic [8:0]  quot_p04;
  logic [11:0] quot_p05;
  logic [14:0] quot_p06;
  logic [17:0] quot_p07;
  logic [20:0] quot_p08;
  logic        den_low_p02, den_low_p03, den_low_p04, den_low_p05;
  logic        den_low_p06, den_low_p07, den_low_p08;

  // ==========================================================================
  // Quotient bits 22..20 (p02)
  // ==========================================================================

  // Bits 40..23 of 2^40 leave the remainder at 2^17 for every accepted
  // denominator (2^18 and up), so the division starts there. Below the floor
  // the quotient is not used.
  assign divisor_p01 = den_p01[23:0];

  assign step_p02 = restore_bits(REM_START, divisor_p01, 3);

  always_ff @(posedge clk) begin
    divisor_p02 <= divisor_p01;
    den_low_p02 <= ($signed(den_p01) < DEN_FLOOR);
    rem_p02     <= step_p02[23:0];
    quot_p02    <= step_p02[26:24];
  end

  // ==========================================================================
  // Quotient bits 19..17 (p03)
  // ==========================================================================

  assign step_p03 = restore_bits(rem_p02, divisor_p02, 3);

  always_ff @(posedge clk) begin
    divisor_p03 <= divisor_p02;
    den_low_p03 <= den_low_p02;
    rem_p03     <= step_p03[23:0];
    quot_p03    <= {quot_p02, step_p03[26:24]};
  end

  // ==========================================================================
  // Quotient bits 16..14 (p04)
  // ==========================================================================

  assign step_p04 = restore_bits(rem_p03, divisor_p03, 3);

  always_ff @(posedge clk) begin
    divisor_p04 <= divisor_p03;
    den_low_p04 <= den_low_p03;
    rem_p04     <= step_p04[23:0];
    quot_p04    <= {quot_p03, step_p04[26:24]};
  end

  // ==========================================================================
  // Quotient bits 13..11 (p05)
  // ==========================================================================

  assign step_p05 = restore_bits(rem_p04, divisor_p04, 3);

  always_ff @(posedge clk) begin
    divisor_p05 <= divisor_p04;
    den_low_p05 <= den_low_p04;
    rem_p05     <= step_p05[23:0];
    quot_p05    <= {quot_p04, step_p05[26:24]};
  end

  // ==========================================================================
  // Quotient bits 10..8 (p06)
  // ==========================================================================

  assign step_p06 = restore_bits(rem_p05, divisor_p05, 3);

  always_ff @(posedge clk) begin
    divisor_p06 <= divisor_p05;
    den_low_p06 <= den_low_p05;
    rem_p06     <= step_p06[23:0];
    quot_p06    <= {quot_p05, step_p06[26:24]};
  end

  // ==========================================================================
  // Quotient bits 7..5 (p07)
  // ==========================================================================

  assign step_p07 = restore_bits(rem_p06, divisor_p06, 3);

  always_ff @(posedge clk) begin
    divisor_p07 <= divisor_p06;
    den_low_p07 <= den_low_p06;
    rem_p07     <= step_p07[23:0];
    quot_p07    <= {quot_p06, step_p07[26:24]};
  end

  // ==========================================================================
  // Quotient bits 4..2 (p08)
  // ==========================================================================

  assign step_p08 = restore_bits(rem_p07, divisor_p07, 3);

  always_ff @(posedge clk) begin
    divisor_p08 <= divisor_p07;
    den_low_p08 <= den_low_p07;
    rem_p08     <= step_p08[23:0];
    quot_p08    <= {quot_p07, step_p08[26:24]};
  end

  // ==========================================================================
  // Quotient bits 1..0 (p09)
  // ==========================================================================

  assign step_p09 = restore_bits(rem_p08, divisor_p08, 2);

  always_ff @(posedge clk) begin
    den_low_p09 <= den_low_p08;
    recip_p09   <= {quot_p08, step_p09[25:24]};
  end

endmodule
