// ============================================================================
// gme_project.sv  Block coordinates, targets, numerators and denominator
// ============================================================================

module gme_project (
  input  logic        clk,
  input  logic        rst,

  // Field read register (p00)
  input  logic        rd_valid_p00,
  input  logic [38:0] rd_word_p00,
  input  logic [6:0]  rd_col_p00,
  input  logic [6:0]  rd_row_p00,

  // Pass settings
  input  logic [23:0] param_a,
  input  logic [23:0] param_b,
  input  logic [23:0] param_c,
  input  logic [23:0] param_d,
  input  logic [23:0] param_e,
  input  logic [23:0] param_f,
  input  logic [23:0] param_g,
  input  logic [23:0] param_h,
  input  logic [7:0]  tex_min,

  // Denominator to the reciprocal (p01)
  output logic [24:0] den_p01,

  // Numerators and flags (p09)
  output logic        valid_p09,
  output logic        reject_p09,
  output logic [25:0] num_x_p09,
  output logic [25:0] num_y_p09,

  // Targets for the residual (p10)
  output logic [15:0] target_x_p10,
  output logic [14:0] target_y_p10,

  // Coordinates and targets for the monomials (p12)
  output logic [7:0]  coord_x_p12,
  output logic [8:0]  coord_y_p12,
  output logic [15:0] target_x_p12,
  output logic [14:0] target_y_p12
);

  // ==========================================================================
  // Stage plan
  // ==========================================================================

  localparam int STAGE_DEN = 1;
  localparam int STAGE_NUM = 9;
  localparam int STAGE_END = 12;

  // 2^28 for the denominator's constant term, plus the rounding half of 2^8
  localparam logic signed [32:0] DEN_BIAS = 33'sd268435584;
  localparam logic signed [33:0] NUM_HALF = 34'sd128;

  // ==========================================================================
  // Decode and denominator (p01)
  // ==========================================================================

  logic signed [14:0] mv_x;
  logic signed [13:0] mv_y;
  logic [7:0]         texture;
  logic [1:0]         block_type;
  logic [6:0]         col_offset;
  logic [6:0]         row_offset;
  logic signed [7:0]  coord_x;
  logic signed [8:0]  coord_y;
  logic signed [32:0] den_raw;

  assign mv_x       = rd_word_p00[14:0];
  assign mv_y       = rd_word_p00[28:15];
  assign texture    = rd_word_p00[36:29];
  assign block_type = rd_word_p00[38:37];

  // x_i = 2 col - 119 = 2 (col - 60) + 1 and y_i = 4 row - 133 = 4 (row - 34) + 3
  assign col_offset = rd_col_p00 - 7'd60;
  assign row_offset = rd_row_p00 - 7'd34;
  assign coord_x    = {col_offset, 1'b1};
  assign coord_y    = {row_offset, 2'b11};

  // 2 g x_i + h y_i + 2^28 stays within 33 bits, so the narrowed value never
  // saturates at 26 bits and the saturation is left out.
  assign den_raw = 33'($signed(param_g) * coord_x) * 33'sd2 + $signed(param_h) * coord_y + DEN_BIAS;

  logic               valid_p01;
  logic               reject_p01;
  logic signed [7:0]  coord_x_p01;
  logic signed [8:0]  coord_y_p01;
  logic signed [15:0] target_x_p01;
  logic signed [14:0] target_y_p01;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p01 <= 1'b0;
    end else begin
      valid_p01 <= rd_valid_p00;
    end
  end

  // Hold a vector for its whole issue interval, so the lanes see it in every phase
  always_ff @(posedge clk) begin
    if (rd_valid_p00) begin
      reject_p01   <= (block_type != 2'd0) || (texture < tex_min);
      coord_x_p01  <= coord_x;
      coord_y_p01  <= coord_y;
      target_x_p01 <= (16'(coord_x) <<< 6) + 16'(mv_x);
      target_y_p01 <= (15'(coord_y) <<< 5) + 15'(mv_y);
      den_p01      <= den_raw[32:8];
    end
  end

  // ==========================================================================
  // Alignment with the reciprocal (p02..p08)
  // ==========================================================================

  logic               valid_p02, valid_p03, valid_p04, valid_p05, valid_p06, valid_p07, valid_p08;
  logic               reject_p02, reject_p03, reject_p04, reject_p05, reject_p06, reject_p07, reject_p08;
  logic signed [7:0]  coord_x_p02, coord_x_p03, coord_x_p04, coord_x_p05, coord_x_p06, coord_x_p07, coord_x_p08;
  logic signed [8:0]  coord_y_p02, coord_y_p03, coord_y_p04, coord_y_p05, coord_y_p06, coord_y_p07, coord_y_p08;
  logic signed [15:0] target_x_p02, target_x_p03, target_x_p04, target_x_p05, target_x_p06, target_x_p07, target_x_p08;
  logic signed [14:0] target_y_p02, target_y_p03, target_y_p04, target_y_p05, target_y_p06, target_y_p07, target_y_p08;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p02 <= 1'b0;
      valid_p03 <= 1'b0;
      valid_p04 <= 1'b0;
      valid_p05 <= 1'b0;
      valid_p06 <= 1'b0;
      valid_p07 <= 1'b0;
      valid_p08 <= 1'b0;
      valid_p09 <= 1'b0;
    end else begin
      valid_p02 <= valid_p01;
      valid_p03 <= valid_p02;
      valid_p04 <= valid_p03;
      valid_p05 <= valid_p04;
      valid_p06 <= valid_p05;
      valid_p07 <= valid_p06;
      valid_p08 <= valid_p07;
      valid_p09 <= valid_p08;
    end
  end

  always_ff @(posedge clk) begin
    reject_p02   <= reject_p01;
    reject_p03   <= reject_p02;
    reject_p04   <= reject_p03;
    reject_p05   <= reject_p04;
    reject_p06   <= reject_p05;
    reject_p07   <= reject_p06;
    reject_p08   <= reject_p07;
    coord_x_p02  <= coord_x_p01;
    coord_x_p03  <= coord_x_p02;
    coord_x_p04  <= coord_x_p03;
    coord_x_p05  <= coord_x_p04;
    coord_x_p06  <= coord_x_p05;
    coord_x_p07  <= coord_x_p06;
    coord_x_p08  <= coord_x_p07;
    coord_y_p02  <= coord_y_p01;
    coord_y_p03  <= coord_y_p02;
    coord_y_p04  <= coord_y_p03;
    coord_y_p05  <= coord_y_p04;
    coord_y_p06  <= coord_y_p05;
    coord_y_p07  <= coord_y_p06;
    coord_y_p08  <= coord_y_p07;
    target_x_p02 <= target_x_p01;
    target_x_p03 <= target_x_p02;
    target_x_p04 <= target_x_p03;
    target_x_p05 <= target_x_p04;
    target_x_p06 <= target_x_p05;
    target_x_p07 <= target_x_p06;
    target_x_p08 <= target_x_p07;
    target_y_p02 <= target_y_p01;
    target_y_p03 <= target_y_p02;
    target_y_p04 <= target_y_p03;
    target_y_p05 <= target_y_p04;
    target_y_p06 <= target_y_p05;
    target_y_p07 <= target_y_p06;
    target_y_p08 <= target_y_p07;
  end

  // ==========================================================================
  // Numerators (p09)
  // ==========================================================================

  logic signed [33:0] num_x_raw;
  logic signed [33:0] num_y_raw;

  // The rounded numerators lie within +-314.5 * 2^16, inside 26 bits, so
  // they are not saturated.
  assign num_x_raw = (34'($signed(param_a) * coord_x_p08) <<< 1) + $signed(param_b) * coord_y_p08 + (34'(signed'(param_c)) <<< 8) + NUM_HALF;
  assign num_y_raw = (34'($signed(param_d) * coord_x_p08) <<< 1) + $signed(param_e) * coord_y_p08 + (34'(signed'(param_f)) <<< 8) + NUM_HALF;

  logic signed [7:0]  coord_x_p09, coord_x_p10, coord_x_p11;
  logic signed [8:0]  coord_y_p09, coord_y_p10, coord_y_p11;
  logic signed [15:0] target_x_p09, target_x_p11;
  logic signed [14:0] target_y_p09, target_y_p11;

  always_ff @(posedge clk) begin
    reject_p09   <= reject_p08;
    num_x_p09    <= num_x_raw[33:8];
    num_y_p09    <= num_y_raw[33:8];
    coord_x_p09  <= coord_x_p08;
    coord_y_p09  <= coord_y_p08;
    target_x_p09 <= target_x_p08;
    target_y_p09 <= target_y_p08;
  end

  // ==========================================================================
  // Alignment with the residual and the monomials (p10..p12)
  // ==========================================================================

  always_ff @(posedge clk) begin
    coord_x_p10  <= coord_x_p09;
    coord_x_p11  <= coord_x_p10;
    coord_x_p12  <= coord_x_p11;
    coord_y_p10  <= coord_y_p09;
    coord_y_p11  <= coord_y_p10;
    coord_y_p12  <= coord_y_p11;
    target_x_p10 <= target_x_p09;
    target_x_p11 <= target_x_p10;
    target_x_p12 <= target_x_p11;
    target_y_p10 <= target_y_p09;
    target_y_p11 <= target_y_p10;
    target_y_p12 <= target_y_p11;
  end

endmodule
