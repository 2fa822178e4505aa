// ============================================================================
// gme_solver_multiplier.sv  Digit-serial product, rounded at bit 30
// ============================================================================

module gme_solver_multiplier (
  input  logic        clk,
  input  logic        rst,

  input  logic        load,
  input  logic        three_digits,
  input  logic [47:0] multiplicand,
  input  logic [47:0] operand,

  output logic        ready,
  output logic [67:0] rounded
);

  // The operand is taken 16 bits a cycle, low digit first, and the sum is
  // shifted right by 16 after each digit. The rounding constant 2^29 enters
  // with the first digit, so the shifted-out bits only matter through carries
  // that are already in the sum. Two digits cover an elimination factor
  // (32 bits), three a back-substitution operand (48 bits).
  localparam logic signed [65:0] HALF = 66'sd536870912;

  logic signed [47:0] mcand;
  logic signed [16:0] digit;
  logic signed [47:0] remaining;
  logic               three_q;
  logic               step_first;
  logic               step_second;
  logic               step_third;
  logic               step_last;
  logic               next_last;
  logic signed [65:0] sum;
  logic [1:0]         low_bits;

  assign step_last = three_q ? step_third : step_second;
  assign next_last = three_q ? step_second : step_first;

  // ==========================================================================
  // Digit control
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      step_first  <= 1'b0;
      step_second <= 1'b0;
      step_third  <= 1'b0;
      ready       <= 1'b0;
    end else begin
      step_first  <= load;
      step_second <= step_first;
      step_third  <= step_second & three_q;
      ready       <= step_last;
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (load) begin
      mcand     <= signed'(multiplicand);
      three_q   <= three_digits;
      digit     <= signed'({1'b0, operand[15:0]});
      remaining <= signed'(operand) >>> 16;
    end else begin
      digit     <= next_last ? remaining[16:0] : signed'({1'b0, remaining[15:0]});
      remaining <= remaining >>> 16;
    end
  end

  // ==========================================================================
  // Digit product and sum
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (step_first) begin
      sum <= HALF + mcand * digit;
    end else if (step_second | step_third) begin
      sum <= (sum >>> 16) + mcand * digit;
    end
  end

  always_ff @(posedge clk) begin
    if (step_third) begin
      low_bits <= sum[15:14];
    end
  end

  assign rounded = three_q ? {sum, low_bits} : {{16{sum[65]}}, sum[65:14]};

endmodule
