// ============================================================================
// douz_gme_smoke_tb.sv  One-field smoke test through the block top
// ============================================================================

`timescale 1ns/1ps

module douz_gme_smoke_tb;

  localparam int BEATS       = 8160;
  localparam int FRAME_BEATS = 1025;
  localparam int PASS_CYCLES = 30000;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  // Both clocks come from one process, so clk_cfg rises in the same time
  // step as every second clk_core edge.
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic phase    = 1'b0;

  initial begin
    forever begin
      #0.4445;
      clk_core = 1'b1;
      if (!phase) begin
        clk_cfg = 1'b1;
      end
      #0.4445;
      clk_core = 1'b0;
      if (phase) begin
        clk_cfg = 1'b0;
      end
      phase = ~phase;
    end
  end

  logic        rst_core_n  = 1'b0;
  logic        rst_cfg_n   = 1'b0;
  logic [15:0] scan_out;
  logic        vec_tvalid  = 1'b0;
  logic        vec_tready;
  logic [63:0] vec_tdata   = 64'd0;
  logic        vec_tlast   = 1'b0;
  logic        res_tvalid;
  logic        res_tready  = 1'b1;
  logic [63:0] res_tdata;
  logic        res_tlast;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr  = 12'd0;
  logic        cfg_wvalid  = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata   = 32'd0;
  logic        cfg_bvalid;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr  = 12'd0;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_irq;

  douz_gme dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .vec_tvalid  (vec_tvalid),
    .vec_tready  (vec_tready),
    .vec_tdata   (vec_tdata),
    .vec_tlast   (vec_tlast),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (4'hf),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b1),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b1),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_irq     (cfg_irq)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [64:0] field_beats [BEATS];
  logic [64:0] expected    [FRAME_BEATS];
  logic [31:0] config_words [32];
  string       cases;
  string       field_name;
  string       config_name;
  string       field_file;
  string       result_file;
  string       config_file;
  string       case_files [3];
  bit          missing = 1'b0;
  int          passes;
  int          timeout = 0;

  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  initial begin
    for (int i = 0; i < 32; i++) begin
      config_words[i] = 32'hffff_ffff;
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("field=%s", field_name)) begin
      field_name = "f_pan";
    end
    if (!$value$plusargs("config=%s", config_name)) begin
      config_name = "c_one";
    end
    field_file  = {cases, "/", field_name, ".vec"};
    result_file = {cases, "/", field_name, "__", config_name, ".res"};
    config_file = {cases, "/", config_name, ".cfg"};

    // A missing file would leave its array unknown, so stop here
    case_files = '{field_file, result_file, config_file};
    foreach (case_files[i]) begin
      if (!readable(case_files[i])) begin
        $display("missing case file %s", case_files[i]);
        missing = 1'b1;
      end
    end
    if (missing) begin
      $display("SMOKE FAIL");
      $finish;
    end
    $readmemh(field_file, field_beats);
    $readmemh(result_file, expected);
    $readmemh(config_file, config_words);

    // Committed pass count, 4 from reset
    passes = 4;
    for (int i = 0; i < 32; i += 2) begin
      if (config_words[i] == 32'h010) begin
        passes = int'(config_words[i+1][2:0]);
      end
    end

    // One pass and its solve take about 26,000 cycles at 8 lanes
    if (!$value$plusargs("timeout=%d", timeout)) begin
      timeout = PASS_CYCLES * (passes + 1);
    end
    $display("case %s with %s: PASSES %0d, time-out %0d cycles", field_name, config_name, passes, timeout);
  end

  // ==========================================================================
  // Cycle count and result capture
  // ==========================================================================

  int cycle           = 0;
  int last_beat_cycle = -1;
  int first_res_cycle = -1;
  int last_res_cycle  = -1;
  int fit_start_cycle = -1;
  int beats_out       = 0;
  int mismatches      = 0;
  int errors          = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_core) begin
    if (vec_tvalid && vec_tready && vec_tlast) begin
      last_beat_cycle <= cycle;
    end
    if (dut.u_seq.start_fit && (fit_start_cycle < 0)) begin
      fit_start_cycle <= cycle;
    end
  end

  always @(posedge clk_core) begin
    if (res_tvalid && res_tready) begin
      if (beats_out == 0) begin
        first_res_cycle <= cycle;
      end
      if (beats_out < FRAME_BEATS) begin
        if ({res_tlast, res_tdata} !== expected[beats_out]) begin
          if (mismatches < 8) begin
            $display("beat %0d: got %0d %h, expected %0d %h", beats_out, res_tlast, res_tdata,
                     expected[beats_out][64], expected[beats_out][63:0]);
          end
          mismatches <= mismatches + 1;
        end
      end
      if (res_tlast) begin
        last_res_cycle <= cycle;
      end
      beats_out <= beats_out + 1;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Stimulus changes at falling edges, where every handshake output of the
  // block is stable, so that no simulator can race it against a rising edge.
  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_cfg);
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    cfg_awaddr  = address;
    cfg_wdata   = data;
    while (!(cfg_awready && cfg_wready)) begin
      @(negedge clk_cfg);
    end
    @(negedge clk_cfg);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    while (!cfg_bvalid) begin
      @(negedge clk_cfg);
    end
    if (cfg_bresp != 2'b00) begin
      $display("write %h: response %b", address, cfg_bresp);
      errors++;
    end
    @(negedge clk_cfg);
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_cfg);
    cfg_arvalid = 1'b1;
    cfg_araddr  = address;
    while (!cfg_arready) begin
      @(negedge clk_cfg);
    end
    @(negedge clk_cfg);
    cfg_arvalid = 1'b0;
    while (!cfg_rvalid) begin
      @(negedge clk_cfg);
    end
    data = cfg_rdata;
    @(negedge clk_cfg);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // The result wait has its own time-out. This one also ends a run whose
  // register access or field transfer never completes.
  initial begin
    wait (timeout > 0);
    repeat (4 * BEATS + 2000 + timeout) @(posedge clk_core);
    $display("watchdog: run not finished after %0d cycles", cycle);
    $display("SMOKE FAIL");
    $finish;
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  logic [31:0] value;

  initial begin
    repeat (16) @(posedge clk_cfg);

    // Every root gate is open in reset
    if ({dut.pipe_gate_en, dut.solver_gate_en, dut.writer_gate_en, dut.result_gate_en} !== 4'b1111) begin
      $display("gate enables %b in reset, expected all open", {dut.pipe_gate_en, dut.solver_gate_en,
               dut.writer_gate_en, dut.result_gate_en});
      errors++;
    end
    rst_core_n <= 1'b1;
    rst_cfg_n  <= 1'b1;
    repeat (4) @(posedge clk_cfg);

    // Configuration, then commit
    for (int i = 0; i < 32; i += 2) begin
      if (config_words[i] != 32'hffff_ffff) begin
        cfg_write(config_words[i][11:0], config_words[i+1]);
      end
    end
    cfg_read(12'h050, value);
    if (value != passes) begin
      $display("C_PASSES reads %0d, expected %0d", value, passes);
      errors++;
    end

    // One field at full rate
    for (int n = 0; n < BEATS; n++) begin
      @(negedge clk_core);
      vec_tvalid = 1'b1;
      vec_tdata  = field_beats[n][63:0];
      vec_tlast  = field_beats[n][64];
      while (!vec_tready) begin
        @(negedge clk_core);
      end
    end
    @(negedge clk_core);
    vec_tvalid = 1'b0;
    vec_tlast  = 1'b0;

    fork
      wait (beats_out >= FRAME_BEATS);
      repeat (timeout) @(posedge clk_core);
    join_any
    if (beats_out < FRAME_BEATS) begin
      $display("time-out: %0d result beats in %0d cycles after the field", beats_out, timeout);
      errors++;
    end
    repeat (8) @(posedge clk_cfg);

    // Every root gate is closed in idle
    if ({dut.pipe_gate_en, dut.solver_gate_en, dut.writer_gate_en, dut.result_gate_en} !== 4'b0000) begin
      $display("gate enables %b in idle, expected all closed", {dut.pipe_gate_en, dut.solver_gate_en,
               dut.writer_gate_en, dut.result_gate_en});
      errors++;
    end

    cfg_read(12'h008, value);
    if (value[0] != 1'b1) begin
      $display("STATUS %h: FIT_DONE not set", value);
      errors++;
    end
    cfg_read(12'h044, value);
    if (value != 32'd1) begin
      $display("FIT_COUNT %0d, expected 1", value);
      errors++;
    end

    $display("fit start on edge %0d after the last vector's acceptance edge", fit_start_cycle - last_beat_cycle);
    $display("first result beat after %0d cycles, last after %0d cycles", first_res_cycle - last_beat_cycle,
             last_res_cycle - last_beat_cycle);
    $display("result beats %0d, mismatches %0d", beats_out, mismatches);
    if ((beats_out == FRAME_BEATS) && (mismatches == 0) && (errors == 0)) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
    end
    $finish;
  end

endmodule
