// ============================================================================
// tb_datapath.sv  Unit testbench of the vector pipeline and lanes
// ============================================================================

module tb_datapath;

  parameter int LANES = 12;

  localparam int K          = (LANES == 12) ? 2 : 3;
  localparam int SLOTS      = 23;
  localparam int LAT_P00    = 15;
  localparam int MAX_PASSES = 64;
  localparam int MAX_VECS   = 32768;
  localparam int DRAIN      = 24;

  // ==========================================================================
  // Clock, reset and stimulus memories
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic [319:0] pass_mem [MAX_PASSES];
  logic [59:0]  vector_mem [MAX_VECS];
  logic [7:0]   map_mem [MAX_VECS];
  logic [47:0]  sum_mem [MAX_PASSES * 24];

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rd_valid_p00;
  logic [38:0] rd_word_p00;
  logic [6:0]  rd_col_p00;
  logic [6:0]  rd_row_p00;
  logic [23:0] param [8];
  logic [7:0]  tex_min;
  logic [32:0] recip_t2;
  logic [23:0] thresh_t2;
  logic        count_clear;
  logic        acc_clear;

  logic [24:0]        den_p01;
  logic               valid_p09;
  logic               reject_p09;
  logic [25:0]        num_x_p09;
  logic [25:0]        num_y_p09;
  logic [15:0]        target_x_p10;
  logic [14:0]        target_y_p10;
  logic [7:0]         coord_x_p12;
  logic [8:0]         coord_y_p12;
  logic [15:0]        target_x_p12;
  logic [14:0]        target_y_p12;
  logic [22:0]        recip_p09;
  logic               den_low_p09;
  logic [15:0]        weight_p14;
  logic               weight_valid_p14;
  logic [15:0]        weight_p15;
  logic [K-1:0]       weight_phase_p15;
  logic               map_valid;
  logic [7:0]         map_byte;
  logic [12:0]        inlier_count;
  logic [23:0][29:0]  monomial_p14;
  logic [K-1:0][47:0] acc_out [LANES];
  logic [LANES-1:0]   acc_strobe;

  gme_project u_project (
    .clk          (clk),
    .rst          (rst),
    .rd_valid_p00 (rd_valid_p00),
    .rd_word_p00  (rd_word_p00),
    .rd_col_p00   (rd_col_p00),
    .rd_row_p00   (rd_row_p00),
    .param_a      (param[0]),
    .param_b      (param[1]),
    .param_c      (param[2]),
    .param_d      (param[3]),
    .param_e      (param[4]),
    .param_f      (param[5]),
    .param_g      (param[6]),
    .param_h      (param[7]),
    .tex_min      (tex_min),
    .den_p01      (den_p01),
    .valid_p09    (valid_p09),
    .reject_p09   (reject_p09),
    .num_x_p09    (num_x_p09),
    .num_y_p09    (num_y_p09),
    .target_x_p10 (target_x_p10),
    .target_y_p10 (target_y_p10),
    .coord_x_p12  (coord_x_p12),
    .coord_y_p12  (coord_y_p12),
    .target_x_p12 (target_x_p12),
    .target_y_p12 (target_y_p12)
  );

  gme_recip u_recip (
    .clk         (clk),
    .den_p01     (den_p01),
    .recip_p09   (recip_p09),
    .den_low_p09 (den_low_p09)
  );

  gme_resid #(.K(K)) u_resid (
    .clk              (clk),
    .rst              (rst),
    .valid_p09        (valid_p09),
    .reject_p09       (reject_p09),
    .num_x_p09        (num_x_p09),
    .num_y_p09        (num_y_p09),
    .recip_p09        (recip_p09),
    .den_low_p09      (den_low_p09),
    .target_x_p10     (target_x_p10),
    .target_y_p10     (target_y_p10),
    .recip_t2         (recip_t2),
    .thresh_t2        (thresh_t2),
    .count_clear      (count_clear),
    .weight_p14       (weight_p14),
    .weight_valid_p14 (weight_valid_p14),
    .weight_p15       (weight_p15),
    .weight_phase_p15 (weight_phase_p15),
    .map_valid        (map_valid),
    .map_byte         (map_byte),
    .inlier_count     (inlier_count)
  );

  gme_monomial u_monomial (
    .clk          (clk),
    .coord_x_p12  (coord_x_p12),
    .coord_y_p12  (coord_y_p12),
    .target_x_p12 (target_x_p12),
    .target_y_p12 (target_y_p12),
    .monomial_p14 (monomial_p14)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gme_lane #(.K(K), .LANE(l)) u_lane (
      .clk              (clk),
      .acc_clear        (acc_clear),
      .weight_p14       (weight_p14),
      .weight_p15       (weight_p15),
      .weight_phase_p15 (weight_phase_p15),
      .monomial_p14     (monomial_p14[l*K +: K]),
      .acc_out          (acc_out[l]),
      .acc_strobe       (acc_strobe[l])
    );
  end

  // ==========================================================================
  // Map bytes, in vector order
  // ==========================================================================

  int map_index  = 0;
  int map_errors = 0;

  always @(posedge clk) begin
    if (!rst && map_valid) begin
      if (map_byte !== map_mem[map_index]) begin
        map_errors++;
        if (map_errors <= 10) begin
          $display("MISMATCH map vector %0d: got %02x, expected %02x", map_index, map_byte, map_mem[map_index]);
        end
      end
      map_index++;
    end
  end

  // ==========================================================================
  // Latency of the phase-0 accumulate
  // ==========================================================================

  logic [63:0] valid_history = '0;
  int          latency_errors = 0;

  always @(posedge clk) begin
    valid_history <= {valid_history[62:0], rd_valid_p00};
    if (!rst && (acc_strobe[0] !== valid_history[LAT_P00-1])) begin
      latency_errors++;
      if (latency_errors <= 10) begin
        $display("MISMATCH acc_strobe at %0t: got %b, expected %b", $time, acc_strobe[0], valid_history[LAT_P00-1]);
      end
    end
    if (!rst && (acc_strobe !== {LANES{acc_strobe[0]}})) begin
      latency_errors++;
    end
  end

  // ==========================================================================
  // Passes
  // ==========================================================================

  int          pass_count;
  int          vector_base;
  int          sum_errors;
  int          count_errors;
  logic [15:0] vector_count;
  logic [59:0] entry;
  logic [47:0] expected;

  initial begin
    $readmemh("passes.hex", pass_mem);
    $readmemh("vectors.hex", vector_mem);
    $readmemh("map.hex", map_mem);
    $readmemh("sums.hex", sum_mem);

    pass_count   = 0;
    vector_base  = 0;
    sum_errors   = 0;
    count_errors = 0;
    rd_valid_p00 = 1'b0;
    rd_word_p00  = '0;
    rd_col_p00   = '0;
    rd_row_p00   = '0;
    count_clear  = 1'b0;
    acc_clear    = 1'b0;
    for (int i = 0; i < 8; i++) begin
      param[i] = '0;
    end
    tex_min   = '0;
    recip_t2  = '0;
    thresh_t2 = '0;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    while (pass_count < MAX_PASSES && pass_mem[pass_count] !== 'x && pass_mem[pass_count][288:273] != 16'd0) begin
      for (int i = 0; i < 8; i++) begin
        param[i] = pass_mem[pass_count][24*i +: 24];
      end
      tex_min      = pass_mem[pass_count][199:192];
      recip_t2     = pass_mem[pass_count][248:216];
      thresh_t2    = pass_mem[pass_count][272:249];
      vector_count = pass_mem[pass_count][288:273];

      @(negedge clk);
      count_clear = 1'b1;
      acc_clear   = 1'b1;
      @(negedge clk);
      count_clear = 1'b0;
      acc_clear   = 1'b0;

      for (int v = 0; v < int'(vector_count); v++) begin
        entry        = vector_mem[vector_base + v];
        rd_valid_p00 = 1'b1;
        rd_word_p00  = entry[38:0];
        rd_row_p00   = entry[45:39];
        rd_col_p00   = entry[52:46];
        @(negedge clk);
        rd_valid_p00 = 1'b0;
        rd_word_p00  = 39'($urandom()) ^ {7'($urandom()), 32'd0};
        rd_col_p00   = 7'($urandom());
        rd_row_p00   = 7'($urandom());
        repeat (K - 1 + int'(entry[59:53])) @(negedge clk);
      end

      repeat (DRAIN) @(negedge clk);

      for (int s = 0; s < SLOTS; s++) begin
        expected = sum_mem[pass_count * 24 + s];
        if (acc_out[s / K][s % K] !== expected) begin
          sum_errors++;
          $display("MISMATCH pass %0d slot %0d: got %012x, expected %012x", pass_count, s, acc_out[s / K][s % K], expected);
        end
      end
      if (48'(inlier_count) !== sum_mem[pass_count * 24 + 23]) begin
        count_errors++;
        $display("MISMATCH pass %0d inliers: got %0d, expected %0d", pass_count, inlier_count, sum_mem[pass_count * 24 + 23]);
      end

      vector_base = vector_base + int'(vector_count);
      pass_count++;
    end

    if (map_index != vector_base) begin
      map_errors++;
      $display("MISMATCH map bytes: got %0d, expected %0d", map_index, vector_base);
    end

    $display("RESULT lanes %0d passes %0d vectors %0d map_errors %0d sum_errors %0d count_errors %0d latency_errors %0d",
             LANES, pass_count, vector_base, map_errors, sum_errors, count_errors, latency_errors);
    if (pass_count == 0 || map_errors != 0 || sum_errors != 0 || count_errors != 0 || latency_errors != 0) begin
      $error("datapath unit bench failed");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
