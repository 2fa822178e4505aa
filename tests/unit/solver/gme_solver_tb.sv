// ============================================================================
// gme_solver_tb.sv  Solver testbench against the reference model's cases
// ============================================================================

module gme_solver_tb;

  localparam int WORDS     = 40;
  localparam int MAX_CASES = 4000;
  localparam int TIMEOUT   = 5000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        op_start = 1'b0;
  logic [1:0]  op_code = 2'd0;
  logic [15:0] thr = 16'd0;
  logic [12:0] inlier_count = 13'd0;
  logic        op_done;
  logic [1:0]  fail_status;
  logic [4:0]  sum_sel;
  logic [47:0] sum_data;
  logic [23:0] param [8];
  logic [32:0] recip_t2;

  logic [47:0] sums [24];
  logic [63:0] cases [MAX_CASES * WORDS + 1];

  always #5 clk = ~clk;

  // Sum select as the top's mux over the accumulators
  assign sum_data = (sum_sel < 5'd23) ? sums[sum_sel] : 48'd0;

  gme_solver dut (
    .clk          (clk),
    .rst          (rst),
    .op_start     (op_start),
    .op_code      (op_code),
    .thr          (thr),
    .inlier_count (inlier_count),
    .op_done      (op_done),
    .fail_status  (fail_status),
    .sum_sel      (sum_sel),
    .sum_data     (sum_data),
    .param_a      (param[0]),
    .param_b      (param[1]),
    .param_c      (param[2]),
    .param_d      (param[3]),
    .param_e      (param[4]),
    .param_f      (param[5]),
    .param_g      (param[6]),
    .param_h      (param[7]),
    .recip_t2     (recip_t2)
  );

  // ==========================================================================
  // One operation
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic run_case(input int number);
    int base;
    int cycles;
    int gap;
    logic [23:0] expected_param [8];
    logic [32:0] expected_recip;
    logic [1:0]  expected_status;
    int          expected_cycles;
    int          reset_after;
    bit          good;

    base = 1 + number * WORDS;
    for (int slot = 0; slot < 23; slot++) begin
      sums[slot] = cases[base + 3 + slot][47:0];
    end
    for (int index = 0; index < 8; index++) begin
      expected_param[index] = cases[base + 26 + index][23:0];
    end
    expected_recip  = cases[base + 34][32:0];
    expected_status = cases[base + 35][1:0];
    expected_cycles = int'(cases[base + 36]);
    gap             = int'(cases[base + 37]);
    reset_after     = int'(cases[base + 38]);

    repeat (gap) @(posedge clk);
    #1;
    op_start     = 1'b1;
    op_code      = cases[base][1:0];
    thr          = cases[base + 1][15:0];
    inlier_count = cases[base + 2][12:0];
    @(posedge clk);
    #1;
    op_start     = 1'b0;
    op_code      = 2'bxx;
    thr          = 16'hxxxx;
    inlier_count = 13'hxxxx;
    cycles = 1;

    // Every operation takes two cycles or more, so op_done is low here even
    // when the start shared the cycle of the previous op_done pulse.
    good = 1'b1;
    if (op_done !== 1'b0) begin
      $display("case %0d: op_done high in the first cycle", number);
      good = 1'b0;
    end
    while (!op_done && cycles < TIMEOUT && cycles != reset_after) begin
      @(posedge clk);
      #1;
      cycles++;
    end

    // Reset of the minimum length in the middle of the operation
    if (reset_after != 0) begin
      rst = 1'b1;
      repeat (8) @(posedge clk);
      #1;
      rst = 1'b0;
      cycles = 0;
    end

    if (cycles != expected_cycles) begin
      $display("case %0d: op %0d took %0d cycles, expected %0d", number, cases[base][1:0], cycles, expected_cycles);
      good = 1'b0;
    end
    if (fail_status !== expected_status) begin
      $display("case %0d: status %0d, expected %0d", number, fail_status, expected_status);
      good = 1'b0;
    end
    for (int index = 0; index < 8; index++) begin
      if (param[index] !== expected_param[index]) begin
        $display("case %0d: param %0d is %06x, expected %06x", number, index, param[index], expected_param[index]);
        good = 1'b0;
      end
    end
    if (recip_t2 !== expected_recip) begin
      $display("case %0d: recip_t2 %09x, expected %09x", number, recip_t2, expected_recip);
      good = 1'b0;
    end

    if (good) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // ==========================================================================
  // Case list
  // ==========================================================================
  initial begin
    string path;
    int    count;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "cases.hex";
    end
    for (int index = 0; index < MAX_CASES * WORDS + 1; index++) begin
      cases[index] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    $readmemh(path, cases);
    count = int'(cases[0]);
    if (count <= 0 || count > MAX_CASES) begin
      $display("no cases read from %s", path);
      $fatal(1, "case file missing or empty");
    end

    repeat (8) @(posedge clk);
    #1;
    rst = 1'b0;
    @(posedge clk);

    for (int number = 0; number < count; number++) begin
      run_case(number);
    end

    $display("solver: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "solver bench failed");
    end
    $finish;
  end

endmodule
