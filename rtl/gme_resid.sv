// ============================================================================
// gme_resid.sv  Projection, residual, squared norm and Tukey weight
// ============================================================================

module gme_resid #(
  parameter int K = 2
) (
  input  logic          clk,
  input  logic          rst,

  // Numerators and flags (p09)
  input  logic          valid_p09,
  input  logic          reject_p09,
  input  logic [25:0]   num_x_p09,
  input  logic [25:0]   num_y_p09,

  // Reciprocal (p09)
  input  logic [22:0]   recip_p09,
  input  logic          den_low_p09,

  // Targets (p10)
  input  logic [15:0]   target_x_p10,
  input  logic [14:0]   target_y_p10,

  // Pass settings
  input  logic [32:0]   recip_t2,
  input  logic [23:0]   thresh_t2,
  input  logic          count_clear,

  // Weight to the lanes (p14, p15)
  output logic [15:0]   weight_p14,
  output logic          weight_valid_p14,
  output logic [15:0]   weight_p15,
  output logic [K-1:0]  weight_phase_p15,

  // Weight map and inlier count
  output logic          map_valid,
  output logic [7:0]    map_byte,
  output logic [12:0]   inlier_count
);

  // ==========================================================================
  // Stage plan
  // ==========================================================================

  localparam int STAGE_PRODUCT  = 10;
  localparam int STAGE_RESIDUAL = 11;
  localparam int STAGE_NORM     = 12;
  localparam int STAGE_RATIO    = 13;
  localparam int STAGE_WEIGHT   = 14;
  localparam int STAGE_MAP      = 15;

  localparam logic signed [49:0] PROJ_HALF  = 50'sd524288;
  localparam logic signed [28:0] PROJ_MAX   = 29'sd8388607;
  localparam logic signed [28:0] PROJ_MIN   = -29'sd8388608;
  localparam logic [48:0]        NORM_HALF  = 49'd128;
  localparam logic [40:0]        RATIO_HALF = 41'd8388608;
  localparam logic [32:0]        ONE_Q16    = 33'd65536;
  localparam logic [32:0]        WEIGHT_HALF = 33'd32768;

  // ==========================================================================
  // Projection products (p10)
  // ==========================================================================

  // Each numerator times the reciprocal is split at bit 12 of the
  // reciprocal, and the two halves are summed in the next stage.
  logic               valid_p10;
  logic               reject_p10;
  logic signed [36:0] proj_x_high_p10;
  logic signed [37:0] proj_x_low_p10;
  logic signed [36:0] proj_y_high_p10;
  logic signed [37:0] proj_y_low_p10;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p10 <= 1'b0;
    end else begin
      valid_p10 <= valid_p09;
    end
  end

  always_ff @(posedge clk) begin
    reject_p10      <= reject_p09 || den_low_p09;
    proj_x_high_p10 <= $signed(num_x_p09) * $signed({1'b0, recip_p09[22:12]});
    proj_x_low_p10  <= $signed(num_x_p09) * $signed({1'b0, recip_p09[11:0]});
    proj_y_high_p10 <= $signed(num_y_p09) * $signed({1'b0, recip_p09[22:12]});
    proj_y_low_p10  <= $signed(num_y_p09) * $signed({1'b0, recip_p09[11:0]});
  end

  // ==========================================================================
  // Residual magnitudes (p11)
  // ==========================================================================

  logic signed [49:0] proj_x_sum;
  logic signed [49:0] proj_y_sum;
  logic signed [28:0] proj_x_wide;
  logic signed [28:0] proj_y_wide;
  logic signed [23:0] proj_x;
  logic signed [23:0] proj_y;
  logic signed [24:0] resid_x;
  logic signed [24:0] resid_y;

  assign proj_x_sum  = (50'(proj_x_high_p10) <<< 12) + 50'(proj_x_low_p10) + PROJ_HALF;
  assign proj_y_sum  = (50'(proj_y_high_p10) <<< 12) + 50'(proj_y_low_p10) + PROJ_HALF;
  assign proj_x_wide = proj_x_sum[48:20];
  assign proj_y_wide = proj_y_sum[48:20];

  always_comb begin
    if (proj_x_wide > PROJ_MAX) begin
      proj_x = PROJ_MAX[23:0];
    end else if (proj_x_wide < PROJ_MIN) begin
      proj_x = PROJ_MIN[23:0];
    end else begin
      proj_x = proj_x_wide[23:0];
    end
    if (proj_y_wide > PROJ_MAX) begin
      proj_y = PROJ_MAX[23:0];
    end else if (proj_y_wide < PROJ_MIN) begin
      proj_y = PROJ_MIN[23:0];
    end else begin
      proj_y = proj_y_wide[23:0];
    end
  end

  // The residual lies within +-11.5 * 2^20, so its magnitude fits 24 bits.
  assign resid_x = (25'(signed'(target_x_p10)) <<< 7) - 25'(proj_x);
  assign resid_y = (25'(signed'(target_y_p10)) <<< 7) - 25'(proj_y);

  logic        valid_p11;
  logic        reject_p11;
  logic [23:0] resid_x_mag_p11;
  logic [23:0] resid_y_mag_p11;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p11 <= 1'b0;
    end else begin
      valid_p11 <= valid_p10;
    end
  end

  always_ff @(posedge clk) begin
    reject_p11      <= reject_p10;
    resid_x_mag_p11 <= resid_x[24] ? 24'(-resid_x) : resid_x[23:0];
    resid_y_mag_p11 <= resid_y[24] ? 24'(-resid_y) : resid_y[23:0];
  end

  // ==========================================================================
  // Squared norm (p12)
  // ==========================================================================

  logic        valid_p12;
  logic        reject_p12;
  logic [48:0] norm_p12;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p12 <= 1'b0;
    end else begin
      valid_p12 <= valid_p11;
    end
  end

  always_ff @(posedge clk) begin
    reject_p12 <= reject_p11;
    norm_p12   <= 49'(resid_x_mag_p11) * 49'(resid_x_mag_p11) + 49'(resid_y_mag_p11) * 49'(resid_y_mag_p11) + NORM_HALF;
  end

  // ==========================================================================
  // Threshold test and ratio (p13)
  // ==========================================================================

  // s = rnd(norm, 8). An accepted s is below T2 < 2^24, and then s R < 2^40,
  // so the ratio needs only 24 bits of s and never reaches the clamp at 65536.
  logic [40:0] norm_scaled;
  logic        over_threshold;
  logic [40:0] ratio_product;

  assign norm_scaled    = norm_p12[48:8];
  assign over_threshold = (norm_scaled >= 41'(thresh_t2));
  assign ratio_product  = 41'(norm_scaled[23:0]) * 41'(recip_t2) + RATIO_HALF;

  logic        valid_p13;
  logic        reject_p13;
  logic [16:0] ratio_p13;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p13 <= 1'b0;
    end else begin
      valid_p13 <= valid_p12;
    end
  end

  always_ff @(posedge clk) begin
    reject_p13 <= reject_p12 || over_threshold;
    ratio_p13  <= ratio_product[40:24];
  end

  // ==========================================================================
  // Tukey weight (p14)
  // ==========================================================================

  logic [32:0] weight_one_minus;
  logic [32:0] weight_square;
  logic [15:0] weight_clamped;

  assign weight_one_minus = ONE_Q16 - 33'(ratio_p13);
  assign weight_square    = weight_one_minus * weight_one_minus + WEIGHT_HALF;
  assign weight_clamped   = weight_square[32] ? 16'hFFFF : weight_square[31:16];

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_valid_p14 <= 1'b0;
    end else begin
      weight_valid_p14 <= valid_p13;
    end
  end

  always_ff @(posedge clk) begin
    weight_p14 <= reject_p13 ? 16'd0 : weight_clamped;
  end

  // ==========================================================================
  // Weight map, lane phases and inlier count (p15)
  // ==========================================================================

  logic        map_valid_p15;
  logic [7:0]  map_byte_p15;
  logic [15:0] map_sum;

  assign map_sum = weight_p14 + 16'd128;

  always_ff @(posedge clk) begin
    weight_p15 <= weight_p14;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid_p15    <= 1'b0;
      weight_phase_p15 <= '0;
    end else begin
      map_valid_p15    <= weight_valid_p14;
      weight_phase_p15 <= K'({weight_phase_p15, weight_valid_p14});
    end
  end

  always_ff @(posedge clk) begin
    map_byte_p15 <= (weight_p14 >= 16'hFF80) ? 8'hFF : map_sum[15:8];
  end

  // A vector may enter the lanes only after the previous one's last phase
  if (K > 1) begin : g_interval
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(weight_valid_p14 && (weight_phase_p15[K-2:0] != '0)));
  end

  assign map_valid = map_valid_p15;
  assign map_byte  = map_byte_p15;

  always_ff @(posedge clk) begin
    if (rst || count_clear) begin
      inlier_count <= '0;
    end else if (weight_valid_p14 && (weight_p14 != 16'd0)) begin
      inlier_count <= inlier_count + 13'd1;
    end
  end

endmodule
