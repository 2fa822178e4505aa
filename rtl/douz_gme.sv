// ============================================================================
// douz_gme.sv  Douz-GME global-motion estimator, block top
// ============================================================================

module douz_gme #(
  parameter int LANES = 8
) (
  // Clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Vector stream
  input  logic        vec_tvalid,
  output logic        vec_tready,
  input  logic [63:0] vec_tdata,
  input  logic        vec_tlast,

  // Result stream
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [63:0] res_tdata,
  output logic        res_tlast,

  // Configuration
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq
);

  localparam int K       = (LANES == 12) ? 2 : 3;
  localparam int SLOTS   = LANES * K;
  localparam int LAT_ACC = 17;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core;
  logic rst_core_port;
  logic rst_cfg;
  logic rst_cfg_port;

  gme_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  // Copies beside the port registers for the handshake masks. The masks also
  // take the logic's reset, because the two copies can resolve a pin change
  // one edge apart.
  gme_reset_sync u_rst_core_port (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core_port)
  );

  gme_reset_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_pin_n (rst_cfg_n),
    .test_mode (test_mode),
    .rst       (rst_cfg)
  );

  gme_reset_sync u_rst_cfg_port (
    .clk       (clk_cfg),
    .rst_pin_n (rst_cfg_n),
    .test_mode (test_mode),
    .rst       (rst_cfg_port)
  );

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  logic gate_test;
  logic pipe_gate_en;
  logic solver_gate_en;
  logic writer_gate_en;
  logic result_gate_en;
  logic clk_pipe;
  logic clk_solver;
  logic clk_writer;
  logic clk_result;

  assign gate_test = test_mode | scan_en;

  gme_clock_gate u_gate_pipe (
    .clk         (clk_core),
    .enable      (pipe_gate_en),
    .test_enable (gate_test),
    .gclk        (clk_pipe)
  );

  gme_clock_gate u_gate_solver (
    .clk         (clk_core),
    .enable      (solver_gate_en),
    .test_enable (gate_test),
    .gclk        (clk_solver)
  );

  gme_clock_gate u_gate_writer (
    .clk         (clk_core),
    .enable      (writer_gate_en),
    .test_enable (gate_test),
    .gclk        (clk_writer)
  );

  gme_clock_gate u_gate_result (
    .clk         (clk_core),
    .enable      (result_gate_en),
    .test_enable (gate_test),
    .gclk        (clk_result)
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // ==========================================================================
  // Vector stream and field buffer
  // ==========================================================================

  logic        wr_en;
  logic        wr_first;
  logic [12:0] wr_index;
  logic [38:0] wr_word;
  logic        wr_commit;
  logic        wr_drop;
  logic        field_short;
  logic        field_long;
  logic        half_free_any;
  logic        half_free_other;
  logic [1:0]  half_used;
  logic        full_any;
  logic        fit_start;
  logic        half_release;
  logic        read_start;
  logic        read_last;
  logic        read_issue;
  logic        rd_valid_p00;
  logic [38:0] rd_word_p00;
  logic [6:0]  rd_col_p00;
  logic [6:0]  rd_row_p00;

  gme_vec_in u_vec_in (
    .clk             (clk_core),
    .clk_writer      (clk_writer),
    .rst             (rst_core),
    .rst_port        (rst_core_port),
    .vec_tvalid      (vec_tvalid),
    .vec_tready      (vec_tready),
    .vec_tdata       (vec_tdata),
    .vec_tlast       (vec_tlast),
    .writer_gate_en  (writer_gate_en),
    .half_free_any   (half_free_any),
    .half_free_other (half_free_other),
    .wr_en           (wr_en),
    .wr_first        (wr_first),
    .wr_index        (wr_index),
    .wr_word         (wr_word),
    .wr_commit       (wr_commit),
    .wr_drop         (wr_drop),
    .field_short     (field_short),
    .field_long      (field_long)
  );

  gme_field_buf #(
    .K (K)
  ) u_field_buf (
    .clk             (clk_core),
    .clk_pipe        (clk_pipe),
    .rst             (rst_core),
    .test_enable     (gate_test),
    .wr_en           (wr_en),
    .wr_first        (wr_first),
    .wr_index        (wr_index),
    .wr_word         (wr_word),
    .wr_commit       (wr_commit),
    .wr_drop         (wr_drop),
    .half_free_any   (half_free_any),
    .half_free_other (half_free_other),
    .half_used       (half_used),
    .full_any        (full_any),
    .fit_start       (fit_start),
    .half_release    (half_release),
    .read_start      (read_start),
    .read_last       (read_last),
    .read_issue      (read_issue),
    .rd_valid_p00    (rd_valid_p00),
    .rd_word_p00     (rd_word_p00),
    .rd_col_p00      (rd_col_p00),
    .rd_row_p00      (rd_row_p00)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [2:0]  c_passes;
  logic [7:0]  c_tex_min;
  logic [95:0] c_thresh;
  logic        op_start;
  logic [1:0]  op_code;
  logic [15:0] thr;
  logic        op_done;
  logic [1:0]  fail_status;
  logic [7:0]  tex_min;
  logic [23:0] thresh_t2;
  logic        count_clear;
  logic        acc_clear;
  logic        map_enable;
  logic        res_busy;
  logic        frame_start;
  logic [1:0]  frame_status;
  logic [2:0]  frame_passes;
  logic        frame_map_valid;
  logic [15:0] fit_count;
  logic        fit_busy;
  logic        fit_done;
  logic        fit_fail;

  gme_seq #(
    .LANES   (LANES),
    .LAT_ACC (LAT_ACC)
  ) u_seq (
    .clk             (clk_core),
    .rst             (rst_core),
    .c_passes        (c_passes),
    .c_tex_min       (c_tex_min),
    .c_thresh        (c_thresh),
    .full_any        (full_any),
    .fit_start       (fit_start),
    .half_release    (half_release),
    .read_start      (read_start),
    .read_last       (read_last),
    .op_start        (op_start),
    .op_code         (op_code),
    .thr             (thr),
    .op_done         (op_done),
    .fail_status     (fail_status),
    .tex_min         (tex_min),
    .thresh_t2       (thresh_t2),
    .count_clear     (count_clear),
    .acc_clear       (acc_clear),
    .map_enable      (map_enable),
    .res_busy        (res_busy),
    .frame_start     (frame_start),
    .frame_status    (frame_status),
    .frame_passes    (frame_passes),
    .frame_map_valid (frame_map_valid),
    .fit_count       (fit_count),
    .pipe_gate_en    (pipe_gate_en),
    .solver_gate_en  (solver_gate_en),
    .result_gate_en  (result_gate_en),
    .fit_busy        (fit_busy),
    .fit_done        (fit_done),
    .fit_fail        (fit_fail)
  );

  // ==========================================================================
  // Vector pipeline (pipeline clock)
  // ==========================================================================

  logic [23:0]             param_a;
  logic [23:0]             param_b;
  logic [23:0]             param_c;
  logic [23:0]             param_d;
  logic [23:0]             param_e;
  logic [23:0]             param_f;
  logic [23:0]             param_g;
  logic [23:0]             param_h;
  logic [32:0]             recip_t2;
  logic [24:0]             den_p01;
  logic                    valid_p09;
  logic                    reject_p09;
  logic [25:0]             num_x_p09;
  logic [25:0]             num_y_p09;
  logic [22:0]             recip_p09;
  logic                    den_low_p09;
  logic [15:0]             target_x_p10;
  logic [14:0]             target_y_p10;
  logic [7:0]              coord_x_p12;
  logic [8:0]              coord_y_p12;
  logic [15:0]             target_x_p12;
  logic [14:0]             target_y_p12;
  logic [23:0][29:0]       monomial_p14;
  logic [15:0]             weight_p14;
  logic                    weight_valid_p14;
  logic [15:0]             weight_p15;
  logic [K-1:0]            weight_phase_p15;
  logic                    map_valid;
  logic [7:0]              map_byte;
  logic [12:0]             inlier_count;
  logic [LANES-1:0]        acc_strobe;
  logic [47:0]             slot_sum [SLOTS];

  gme_project u_project (
    .clk          (clk_pipe),
    .rst          (rst_core),
    .rd_valid_p00 (rd_valid_p00),
    .rd_word_p00  (rd_word_p00),
    .rd_col_p00   (rd_col_p00),
    .rd_row_p00   (rd_row_p00),
    .param_a      (param_a),
    .param_b      (param_b),
    .param_c      (param_c),
    .param_d      (param_d),
    .param_e      (param_e),
    .param_f      (param_f),
    .param_g      (param_g),
    .param_h      (param_h),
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
    .clk         (clk_pipe),
    .den_p01     (den_p01),
    .recip_p09   (recip_p09),
    .den_low_p09 (den_low_p09)
  );

  gme_resid #(
    .K (K)
  ) u_resid (
    .clk              (clk_pipe),
    .rst              (rst_core),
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
    .clk          (clk_pipe),
    .coord_x_p12  (coord_x_p12),
    .coord_y_p12  (coord_y_p12),
    .target_x_p12 (target_x_p12),
    .target_y_p12 (target_y_p12),
    .monomial_p14 (monomial_p14)
  );

  // Lane l owns slots l K to l K + K - 1
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [K-1:0][29:0] lane_monomial;
    logic [K-1:0][47:0] lane_acc;

    for (genvar j = 0; j < K; j++) begin : g_slot
      assign lane_monomial[j]  = monomial_p14[l*K+j];
      assign slot_sum[l*K+j]   = lane_acc[j];
    end

    gme_lane #(
      .K    (K),
      .LANE (l)
    ) u_lane (
      .clk              (clk_pipe),
      .acc_clear        (acc_clear),
      .weight_p14       (weight_p14),
      .weight_p15       (weight_p15),
      .weight_phase_p15 (weight_phase_p15),
      .monomial_p14     (lane_monomial),
      .acc_out          (lane_acc),
      .acc_strobe       (acc_strobe[l])
    );
  end

  // ==========================================================================
  // Solver
  // ==========================================================================

  logic [4:0]  sum_sel;
  logic [47:0] sum_data;

  // Sum select across every lane's accumulators; the solver registers it
  assign sum_data = (32'(sum_sel) < SLOTS) ? slot_sum[sum_sel] : 48'd0;

  gme_solver u_solver (
    .clk          (clk_solver),
    .rst          (rst_core),
    .op_start     (op_start),
    .op_code      (op_code),
    .thr          (thr),
    .inlier_count (inlier_count),
    .op_done      (op_done),
    .fail_status  (fail_status),
    .sum_sel      (sum_sel),
    .sum_data     (sum_data),
    .param_a      (param_a),
    .param_b      (param_b),
    .param_c      (param_c),
    .param_d      (param_d),
    .param_e      (param_e),
    .param_f      (param_f),
    .param_g      (param_g),
    .param_h      (param_h),
    .recip_t2     (recip_t2)
  );

  // ==========================================================================
  // Weight map and result stream
  // ==========================================================================

  logic         map_we;
  logic [7:0]   map_addr;
  logic [255:0] map_word;
  logic         res_ram_ce;
  logic [7:0]   res_ram_addr;
  logic [255:0] weight_rdata;
  logic [191:0] model;
  logic [1:0]   cause_status;
  logic [2:0]   cause_passes;
  logic [12:0]  cause_inliers;

  gme_weight_map u_weight_map (
    .clk        (clk_pipe),
    .rst        (rst_core),
    .pass_start (acc_clear),
    .map_enable (map_enable),
    .map_valid  (map_valid),
    .map_byte   (map_byte),
    .ram_we     (map_we),
    .ram_addr   (map_addr),
    .ram_wdata  (map_word)
  );

  // The final pass writes only after the previous frame has left, so the
  // write and read ports are never active in one cycle.
  gme_weight_ram u_weight_ram (
    .clk         (clk_core),
    .test_enable (gate_test),
    .ce          (map_we | res_ram_ce),
    .we          (map_we),
    .addr        (map_we ? map_addr : res_ram_addr),
    .wdata       (map_word),
    .rdata       (weight_rdata)
  );

  gme_res_out u_res_out (
    .clk             (clk_result),
    .rst             (rst_core),
    .rst_port        (rst_core_port),
    .frame_start     (frame_start),
    .frame_sequence  (fit_count),
    .frame_status    (frame_status),
    .frame_passes    (frame_passes),
    .frame_map_valid (frame_map_valid),
    .inlier_count    (inlier_count),
    .params          ({param_h, param_g, param_f, param_e, param_d, param_c, param_b, param_a}),
    .busy            (res_busy),
    .ram_ce          (res_ram_ce),
    .ram_addr        (res_ram_addr),
    .ram_rdata       (weight_rdata),
    .res_tvalid      (res_tvalid),
    .res_tready      (res_tready),
    .res_tdata       (res_tdata),
    .res_tlast       (res_tlast),
    .model           (model),
    .cause_status    (cause_status),
    .cause_passes    (cause_passes),
    .cause_inliers   (cause_inliers)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  gme_cfg_regs u_cfg_regs (
    .clk_cfg       (clk_cfg),
    .rst_cfg       (rst_cfg),
    .rst_cfg_port  (rst_cfg_port),
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_irq       (cfg_irq),
    .c_passes      (c_passes),
    .c_tex_min     (c_tex_min),
    .c_thresh      (c_thresh),
    .fit_done      (fit_done),
    .fit_fail      (fit_fail),
    .field_short   (field_short),
    .field_long    (field_long),
    .fit_busy      (fit_busy),
    .half_used     (half_used),
    .model         (model),
    .cause_status  (cause_status),
    .cause_passes  (cause_passes),
    .cause_inliers (cause_inliers),
    .fit_count     (fit_count)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The field read to accumulator latency is fixed: every phase-0
  // accumulate of lane 0 comes exactly LAT_ACC cycles after its vector's
  // RAM address cycle.
  property p_acc_latency;
    @(posedge clk_core) disable iff (rst_core !== 1'b0)
      acc_strobe[0] |-> $past(read_issue, LAT_ACC);
  endproperty

  a_acc_latency : assert property (p_acc_latency);

endmodule
