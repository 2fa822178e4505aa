// ============================================================================
// gme_lane.sv  Weighted monomial product and moment accumulators
// ============================================================================

module gme_lane #(
  parameter int K    = 2,
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                acc_clear,

  // Weight (p14, p15) and phase of the accumulate (p15)
  input  logic [15:0]         weight_p14,
  input  logic [15:0]         weight_p15,
  input  logic [K-1:0]        weight_phase_p15,

  // Monomials of this lane's slots, phase order (p14)
  input  logic [K-1:0][29:0]  monomial_p14,

  // Accumulators of this lane's slots, phase order
  output logic [K-1:0][47:0]  acc_out,
  output logic                acc_strobe
);

  // ==========================================================================
  // Stage plan
  // ==========================================================================

  localparam int STAGE_PRODUCT = 15;
  localparam int STAGE_ACC     = 16;
  localparam int SLOTS         = 23;

  // Cycles from the field RAM's address cycle to the phase-0 accumulate
  localparam int LAT_ACC = STAGE_ACC + 1;

  localparam int LOW_BITS = 16;

  localparam logic [31:0] PRODUCT_HALF = 32'd512;

  // ==========================================================================
  // Low product and high monomial bits (p15)
  // ==========================================================================

  // t = rnd(w m, 10) is split at bit LOW_BITS of m: the low bits are
  // multiplied and rounded here, the high bits are multiplied in the
  // accumulate stage, where w m_high 2^(LOW_BITS-10) adds exactly to the
  // rounded low part. The split keeps both stages near a full period.
  logic [29:0] monomial;
  logic [31:0] product_low;

  always_comb begin
    monomial = monomial_p14[0];
    for (int j = 1; j < K; j++) begin
      if (weight_phase_p15[j-1]) begin
        monomial = monomial_p14[j];
      end
    end
  end

  assign product_low = 32'(weight_p14) * 32'(monomial[LOW_BITS-1:0]) + PRODUCT_HALF;

  logic [LOW_BITS+5:0]         product_low_p15;
  logic signed [29-LOW_BITS:0] monomial_high_p15;

  always_ff @(posedge clk) begin
    product_low_p15   <= product_low[LOW_BITS+15:10];
    monomial_high_p15 <= monomial[29:LOW_BITS];
  end

  // ==========================================================================
  // Accumulate (p16)
  // ==========================================================================

  logic signed [47:0] acc_sum;
  logic signed [47:0] acc_selected;
  logic signed [47:0] acc_value [K];

  always_comb begin
    acc_selected = acc_value[0];
    for (int j = 1; j < K; j++) begin
      if (weight_phase_p15[j]) begin
        acc_selected = acc_value[j];
      end
    end
  end

  assign acc_sum = acc_selected + ((48'(signed'({1'b0, weight_p15})) * 48'(monomial_high_p15)) <<< (LOW_BITS - 10)) + 48'(product_low_p15);

  for (genvar j = 0; j < K; j++) begin : g_slot
    if (LANE * K + j < SLOTS) begin : g_used
      logic signed [47:0] acc_p16;

      always_ff @(posedge clk) begin
        if (acc_clear) begin
          acc_p16 <= '0;
        end else if (weight_phase_p15[j]) begin
          acc_p16 <= acc_sum;
        end
      end

      assign acc_value[j] = acc_p16;
    end else begin : g_unused
      assign acc_value[j] = '0;
    end
    assign acc_out[j] = acc_value[j];
  end

  assign acc_strobe = weight_phase_p15[0];

endmodule
