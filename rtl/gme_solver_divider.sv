// ============================================================================
// gme_solver_divider.sv  Restoring divider, two quotient bits a cycle
// ============================================================================

module gme_solver_divider (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [1:0]  mode,
  input  logic [47:0] numerator,
  input  logic [47:0] denominator,

  output logic [47:0] quotient
);

  // Every mode divides numerator * 2^30 by the denominator. The step count is
  // even, so ELIMINATE and RECIPROCAL run one step more than their quotient
  // needs; that leading bit is zero for every legal operand. In BACK the
  // leading bit is set exactly when the quotient reaches 2^47 and clamps it.
  localparam logic [1:0] ELIMINATE  = 2'd0;
  localparam logic [1:0] BACK       = 2'd1;
  localparam logic [1:0] RECIPROCAL = 2'd2;

  localparam logic [47:0] CLAMP = 48'h7FFF_FFFF_FFFF;

  logic [47:0] numerator_magnitude;
  logic [47:0] denominator_magnitude;
  logic [46:0] remainder;
  logic [17:0] tail;
  logic [47:0] divisor;
  logic [47:0] bits;
  logic        negative;
  logic [1:0]  mode_q;
  logic [4:0]  steps_left;
  logic        finish;

  assign numerator_magnitude   = numerator[47] ? (48'd0 - numerator) : numerator;
  assign denominator_magnitude = denominator[47] ? (48'd0 - denominator) : denominator;

  // ==========================================================================
  // Two restoring iterations
  // ==========================================================================
  // The partial remainder stays below the divisor (at most 2^47), so it
  // needs 47 bits and bit 47 of a taken difference is always zero.
  logic [47:0] trial_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [48:0] difference_first;
  logic [48:0] difference_second;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        bit_first;
  logic [46:0] remainder_first;
  logic [47:0] trial_second;
  logic        bit_second;
  logic [46:0] remainder_second;

  always_comb begin
    trial_first       = {remainder, tail[17]};
    difference_first  = {1'b0, trial_first} - {1'b0, divisor};
    bit_first         = ~difference_first[48];
    remainder_first   = bit_first ? difference_first[46:0] : trial_first[46:0];
    trial_second      = {remainder_first, tail[16]};
    difference_second = {1'b0, trial_second} - {1'b0, divisor};
    bit_second        = ~difference_second[48];
    remainder_second  = bit_second ? difference_second[46:0] : trial_second[46:0];
  end

  // ==========================================================================
  // Operand load and steps
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (start) begin
      divisor  <= denominator_magnitude;
      negative <= numerator[47] ^ denominator[47];
      mode_q   <= mode;
      bits     <= '0;
      case (mode)
        BACK: begin
          remainder <= {17'd0, numerator_magnitude[47:18]};
          tail      <= numerator_magnitude[17:0];
        end
        RECIPROCAL: begin
          remainder <= {3'd0, numerator_magnitude[47:4]};
          tail      <= {numerator_magnitude[3:0], 14'd0};
        end
        default: begin
          remainder <= {1'b0, numerator_magnitude[47:2]};
          tail      <= {numerator_magnitude[1:0], 16'd0};
        end
      endcase
    end else if (steps_left != 5'd0) begin
      remainder <= remainder_second;
      tail      <= {tail[15:0], 2'b00};
      bits      <= {bits[45:0], bit_first, bit_second};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      steps_left <= 5'd0;
      finish     <= 1'b0;
    end else begin
      finish <= (steps_left == 5'd1);
      if (start) begin
        case (mode)
          BACK:       steps_left <= 5'd24;
          RECIPROCAL: steps_left <= 5'd17;
          default:    steps_left <= 5'd16;
        endcase
      end else if (steps_left != 5'd0) begin
        steps_left <= steps_left - 5'd1;
      end
    end
  end

  // ==========================================================================
  // Sign, clamp and result
  // ==========================================================================
  logic [47:0] magnitude;

  always_comb begin
    case (mode_q)
      BACK:       magnitude = bits[47] ? CLAMP : bits;
      RECIPROCAL: magnitude = {15'd0, bits[32:0]};
      default:    magnitude = bits;
    endcase
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      quotient <= negative ? (48'd0 - magnitude) : magnitude;
    end
  end

  // The factor of an elimination step never exceeds 2^30, because the pivot
  // has the largest magnitude in its column.
  property factor_in_range;
    @(posedge clk) disable iff (rst !== 1'b0)
    (finish && (mode_q == ELIMINATE)) |-> (bits[47:31] == 17'd0) && (bits[30:0] <= 31'h4000_0000);
  endproperty

  assert property (factor_in_range);

endmodule
