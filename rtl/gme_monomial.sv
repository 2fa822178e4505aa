// ============================================================================
// gme_monomial.sv  The 23 moment monomials, aligned with the weight
// ============================================================================

module gme_monomial (
  input  logic              clk,

  // Coordinates and targets (p12)
  input  logic [7:0]        coord_x_p12,
  input  logic [8:0]        coord_y_p12,
  input  logic [15:0]       target_x_p12,
  input  logic [14:0]       target_y_p12,

  // Monomials in slot order, Q5.24 (p14); slot 23 reads zero
  output logic [23:0][29:0] monomial_p14
);

  // ==========================================================================
  // Stage plan
  // ==========================================================================

  localparam int STAGE_SQUARES  = 13;
  localparam int STAGE_PRODUCTS = 14;

  localparam logic [29:0] MONO_ONE = 30'd16777216;

  // ==========================================================================
  // Squares and cross terms (p13)
  // ==========================================================================

  logic signed [7:0]  coord_x;
  logic signed [8:0]  coord_y;
  logic signed [15:0] target_x;
  logic signed [14:0] target_y;

  assign coord_x  = coord_x_p12;
  assign coord_y  = coord_y_p12;
  assign target_x = target_x_p12;
  assign target_y = target_y_p12;

  logic signed [7:0]  coord_x_p13;
  logic signed [8:0]  coord_y_p13;
  logic signed [15:0] target_x_p13;
  logic signed [14:0] target_y_p13;
  logic [13:0]        coord_xx_p13;
  logic signed [14:0] coord_xy_p13;
  logic [14:0]        coord_yy_p13;
  logic [29:0]        target_qq_p13;

  // x_i^2 <= 14161, |x_i y_i| <= 16065, y_i^2 <= 18225 and
  // Q = u_i^2 + v_i^2 <= 24000^2 + 12511^2 < 2^30
  always_ff @(posedge clk) begin
    coord_x_p13   <= coord_x;
    coord_y_p13   <= coord_y;
    target_x_p13  <= target_x;
    target_y_p13  <= target_y;
    coord_xx_p13  <= 14'(15'(coord_x) * 15'(coord_x));
    coord_xy_p13  <= 15'(coord_x) * 15'(coord_y);
    coord_yy_p13  <= 15'(16'(coord_y) * 16'(coord_y));
    target_qq_p13 <= 30'(31'(target_x) * 31'(target_x) + 31'(target_y) * 31'(target_y));
  end

  // ==========================================================================
  // Products and rounding (p14)
  // ==========================================================================

  // Every monomial lies within +-2^28 for all coordinates and saturated
  // vectors, so the saturation at 30 bits is left out.
  logic signed [23:0] mono_xu;
  logic signed [23:0] mono_yu;
  logic signed [22:0] mono_xv;
  logic signed [21:0] mono_yv;
  logic signed [33:0] mono_x2u;
  logic signed [33:0] mono_xyu;
  logic signed [33:0] mono_y2u;
  logic signed [33:0] mono_x2v;
  logic signed [33:0] mono_xyv;
  logic signed [33:0] mono_y2v;
  logic signed [40:0] mono_xq;
  logic signed [40:0] mono_yq;
  logic [43:0]        mono_x2q;
  logic signed [46:0] mono_xyq;
  logic [43:0]        mono_y2q;

  assign mono_xu  = 24'(coord_x_p13) * 24'(target_x_p13);
  assign mono_yu  = 24'(coord_y_p13) * 24'(target_x_p13);
  assign mono_xv  = 23'(coord_x_p13) * 23'(target_y_p13);
  assign mono_yv  = 22'(coord_y_p13) * 22'(target_y_p13);
  assign mono_x2u = 34'(signed'({1'b0, coord_xx_p13})) * 34'(target_x_p13) + 34'sd4;
  assign mono_xyu = 34'(coord_xy_p13) * 34'(target_x_p13) + 34'sd8;
  assign mono_y2u = 34'(signed'({1'b0, coord_yy_p13})) * 34'(target_x_p13) + 34'sd16;
  assign mono_x2v = 34'(signed'({1'b0, coord_xx_p13})) * 34'(target_y_p13) + 34'sd4;
  assign mono_xyv = 34'(coord_xy_p13) * 34'(target_y_p13) + 34'sd8;
  assign mono_y2v = 34'(signed'({1'b0, coord_yy_p13})) * 34'(target_y_p13) + 34'sd16;
  assign mono_xq  = 41'(coord_x_p13) * 41'(signed'({1'b0, target_qq_p13})) + 41'sd256;
  assign mono_yq  = 41'(coord_y_p13) * 41'(signed'({1'b0, target_qq_p13})) + 41'sd512;
  assign mono_x2q = 44'(coord_xx_p13) * 44'(target_qq_p13) + 44'd32768;
  assign mono_xyq = 47'(coord_xy_p13) * 47'(signed'({1'b0, target_qq_p13})) + 47'sd65536;
  assign mono_y2q = 44'(coord_yy_p13) * 44'(target_qq_p13) + 44'd131072;

  logic signed [7:0]  coord_x_p14;
  logic signed [8:0]  coord_y_p14;
  logic [13:0]        coord_xx_p14;
  logic signed [14:0] coord_xy_p14;
  logic [14:0]        coord_yy_p14;
  logic signed [15:0] target_x_p14;
  logic signed [14:0] target_y_p14;
  logic signed [23:0] mono_xu_p14;
  logic signed [23:0] mono_yu_p14;
  logic signed [22:0] mono_xv_p14;
  logic signed [21:0] mono_yv_p14;
  logic signed [26:0] mono_x2u_p14;
  logic signed [25:0] mono_xyu_p14;
  logic signed [24:0] mono_y2u_p14;
  logic signed [25:0] mono_x2v_p14;
  logic signed [24:0] mono_xyv_p14;
  logic signed [23:0] mono_y2v_p14;
  logic signed [28:0] mono_xq_p14;
  logic signed [27:0] mono_yq_p14;
  logic [27:0]        mono_x2q_p14;
  logic signed [27:0] mono_xyq_p14;
  logic [25:0]        mono_y2q_p14;

  always_ff @(posedge clk) begin
    coord_x_p14  <= coord_x_p13;
    coord_y_p14  <= coord_y_p13;
    coord_xx_p14 <= coord_xx_p13;
    coord_xy_p14 <= coord_xy_p13;
    coord_yy_p14 <= coord_yy_p13;
    target_x_p14 <= target_x_p13;
    target_y_p14 <= target_y_p13;
    mono_xu_p14  <= mono_xu;
    mono_yu_p14  <= mono_yu;
    mono_xv_p14  <= mono_xv;
    mono_yv_p14  <= mono_yv;
    mono_x2u_p14 <= mono_x2u[29:3];
    mono_xyu_p14 <= mono_xyu[29:4];
    mono_y2u_p14 <= mono_y2u[29:5];
    mono_x2v_p14 <= mono_x2v[28:3];
    mono_xyv_p14 <= mono_xyv[28:4];
    mono_y2v_p14 <= mono_y2v[28:5];
    mono_xq_p14  <= mono_xq[37:9];
    mono_yq_p14  <= mono_yq[37:10];
    mono_x2q_p14 <= mono_x2q[43:16];
    mono_xyq_p14 <= mono_xyq[44:17];
    mono_y2q_p14 <= mono_y2q[43:18];
  end

  // ==========================================================================
  // Slot order
  // ==========================================================================

  assign monomial_p14[0]  = MONO_ONE;
  assign monomial_p14[1]  = 30'(coord_x_p14) <<< 17;
  assign monomial_p14[2]  = 30'(coord_y_p14) <<< 16;
  assign monomial_p14[3]  = 30'(coord_xx_p14) << 10;
  assign monomial_p14[4]  = 30'(coord_xy_p14) <<< 9;
  assign monomial_p14[5]  = 30'(coord_yy_p14) << 8;
  assign monomial_p14[6]  = 30'(target_x_p14) <<< 11;
  assign monomial_p14[7]  = 30'(mono_xu_p14) <<< 4;
  assign monomial_p14[8]  = 30'(mono_yu_p14) <<< 3;
  assign monomial_p14[9]  = 30'(mono_x2u_p14);
  assign monomial_p14[10] = 30'(mono_xyu_p14);
  assign monomial_p14[11] = 30'(mono_y2u_p14);
  assign monomial_p14[12] = 30'(target_y_p14) <<< 11;
  assign monomial_p14[13] = 30'(mono_xv_p14) <<< 4;
  assign monomial_p14[14] = 30'(mono_yv_p14) <<< 3;
  assign monomial_p14[15] = 30'(mono_x2v_p14);
  assign monomial_p14[16] = 30'(mono_xyv_p14);
  assign monomial_p14[17] = 30'(mono_y2v_p14);
  assign monomial_p14[18] = 30'(mono_xq_p14);
  assign monomial_p14[19] = 30'(mono_yq_p14);
  assign monomial_p14[20] = 30'(mono_x2q_p14);
  assign monomial_p14[21] = 30'(mono_xyq_p14);
  assign monomial_p14[22] = 30'(mono_y2q_p14);
  assign monomial_p14[23] = 30'd0;

endmodule
