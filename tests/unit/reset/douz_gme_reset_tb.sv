// ============================================================================
// douz_gme_reset_tb.sv  Reset synchroniser order against port handshakes
// ============================================================================

`timescale 1ns/1ps

module douz_gme_reset_tb;

  localparam int BEATS        = 8160;
  localparam int CUT_BEAT     = 512;
  localparam int FIT_TIMEOUT  = 80000;
  localparam int ACCESS_STEPS = 16;
  localparam int PHASES       = 6;
  localparam int RUN_LIMIT    = 2000000;
  localparam int SHOWN        = 10;

  // Latest edge after the logic's reset falls, counted from 1, on which a
  // beat held valid is taken and a waiting AXI4-Lite access is answered.
  // Each is one edge later than with both copies on time.
  localparam int VECTOR_EDGES = 2;
  localparam int ANSWER_EDGES = 4;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] PASSES     = 12'h010;
  localparam logic [11:0] C_PASSES   = 12'h050;

  localparam int FIT_BUSY = 8;

  typedef enum int {CORE, CFG} domain_t;
  typedef enum int {NONE, LATE, EARLY} hold_t;
  typedef enum int {LOGIC, PORT} copy_t;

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
  logic        cfg_bready  = 1'b1;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr  = 12'd0;
  logic        cfg_rvalid;
  logic        cfg_rready  = 1'b1;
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
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_irq     (cfg_irq)
  );

  // ==========================================================================
  // Field
  // ==========================================================================

  logic [64:0] field_beats [BEATS];
  string       cases;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    $readmemh({cases, "/f_pan.vec"}, field_beats);
  end

  // ==========================================================================
  // Case state
  // ==========================================================================

  string case_name     = "start";
  int    violations    = 0;
  int    problems      = 0;
  int    failed_cases  = 0;
  int    total_cases   = 0;
  int    core_edge     = 0;
  int    cfg_edge      = 0;
  int    vec_beats     = 0;
  int    res_beats     = 0;
  int    cover_vector  = 0;
  int    cover_result  = 0;
  int    cover_write   = 0;
  int    cover_read    = 0;
  int    beat_edge     = 0;
  int    answer_edge   = 0;
  int    write_waits   = 0;
  int    read_waits    = 0;
  bit    stop_vectors  = 1'b0;

  task automatic problem(input string message);
    problems++;
    $display("ERROR %s, %0.3f ns: %s", case_name, $realtime, message);
  endtask

  // ==========================================================================
  // Handshake monitors
  // ==========================================================================

  // Each check reads the values before the edge, which are the values that
  // the edge samples. A handshake counts only where both signals are 1.
  function automatic bit handshake(input logic valid, input logic ready);
    return (valid === 1'b1) && (ready === 1'b1);
  endfunction

  task automatic violation(input string port, input string reset_net);
    violations++;
    if (violations <= SHOWN) begin
      $display("ERROR %s, %0.3f ns: %s handshake while %s is not 0", case_name, $realtime, port, reset_net);
    end
  endtask

  logic core_reset_before = 1'b1;
  logic cfg_reset_before  = 1'b1;
  int   last_vector_edge  = -100;
  int   last_result_edge  = -100;
  int   last_write_edge   = -100;
  int   last_read_edge    = -100;
  int   core_release_edge = 0;
  int   cfg_release_edge  = 0;
  bit   beat_waiting      = 1'b0;
  bit   write_waiting     = 1'b0;
  bit   read_waiting      = 1'b0;

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
    if (core_edge > RUN_LIMIT) begin
      $display("ERROR %s: run limit of %0d clk_core cycles reached", case_name, RUN_LIMIT);
      $display("RESET FAIL");
      $finish;
    end

    // Traffic within two edges of the assertion
    if ((dut.rst_core === 1'b1) && (core_reset_before === 1'b0)) begin
      if (core_edge - last_vector_edge <= 2) begin
        cover_vector++;
      end
      if (core_edge - last_result_edge <= 2) begin
        cover_result++;
      end
    end
    if ((dut.rst_core === 1'b0) && (core_reset_before !== 1'b0)) begin
      core_release_edge = core_edge;
      beat_waiting      = (vec_tvalid === 1'b1);
    end
    core_reset_before <= dut.rst_core;

    if (handshake(vec_tvalid, vec_tready)) begin
      if (dut.rst_core !== 1'b0) begin
        violation("vector", "rst_core");
      end
      last_vector_edge = core_edge;
      vec_beats++;
    end

    // Port opening at the release
    if (beat_waiting) begin
      if (handshake(vec_tvalid, vec_tready)) begin
        beat_edge    = core_edge - core_release_edge + 1;
        beat_waiting = 1'b0;
      end else if (core_edge - core_release_edge + 1 >= VECTOR_EDGES) begin
        problem($sformatf("held beat not taken by edge %0d after rst_core fell", VECTOR_EDGES));
        beat_edge    = -1;
        beat_waiting = 1'b0;
      end
    end

    if (handshake(res_tvalid, res_tready)) begin
      if (dut.rst_core !== 1'b0) begin
        violation("result", "rst_core");
      end
      last_result_edge = core_edge;
      res_beats++;
    end
  end

  task automatic answer_check(input string access, input bit answered, inout bit waiting);
    int edge_number;
    edge_number = cfg_edge - cfg_release_edge + 1;
    if (answered) begin
      if (edge_number > answer_edge) begin
        answer_edge = edge_number;
      end
      waiting = 1'b0;
    end else if (edge_number >= ANSWER_EDGES) begin
      problem($sformatf("%s waiting at the release not answered by edge %0d after rst_cfg fell", access,
                        ANSWER_EDGES));
      waiting = 1'b0;
    end
  endtask

  task automatic check_cfg(input string port);
    if (dut.rst_cfg !== 1'b0) begin
      violation(port, "rst_cfg");
    end
  endtask

  always @(posedge clk_cfg) begin
    cfg_edge <= cfg_edge + 1;

    if ((dut.rst_cfg === 1'b1) && (cfg_reset_before === 1'b0)) begin
      if (cfg_edge - last_write_edge <= 2) begin
        cover_write++;
      end
      if (cfg_edge - last_read_edge <= 2) begin
        cover_read++;
      end
    end
    if ((dut.rst_cfg === 1'b0) && (cfg_reset_before !== 1'b0)) begin
      cfg_release_edge = cfg_edge;
      write_waiting    = (cfg_awvalid === 1'b1) && (cfg_wvalid === 1'b1);
      read_waiting     = (cfg_arvalid === 1'b1);
      write_waits     += write_waiting;
      read_waits      += read_waiting;
    end
    cfg_reset_before <= dut.rst_cfg;

    if (handshake(cfg_awvalid, cfg_awready)) begin
      check_cfg("write address");
      last_write_edge = cfg_edge;
    end
    if (handshake(cfg_wvalid, cfg_wready)) begin
      check_cfg("write data");
      last_write_edge = cfg_edge;
    end
    if (handshake(cfg_bvalid, cfg_bready)) begin
      check_cfg("write response");
      last_write_edge = cfg_edge;
    end
    if (handshake(cfg_arvalid, cfg_arready)) begin
      check_cfg("read address");
      last_read_edge = cfg_edge;
    end
    if (handshake(cfg_rvalid, cfg_rready)) begin
      check_cfg("read data");
      last_read_edge = cfg_edge;
    end

    // Answers to accesses that wait at the release
    if (write_waiting) begin
      answer_check("write", handshake(cfg_bvalid, cfg_bready), write_waiting);
    end
    if (read_waiting) begin
      answer_check("read", handshake(cfg_rvalid, cfg_rready), read_waiting);
    end
  end

  // ==========================================================================
  // Steps and reset pins
  // ==========================================================================

  // Stimulus changes half a clk_core period away from every rising edge. The
  // clk_cfg step is the clk_core falling edge inside the high phase of clk_cfg.
  task automatic core_step();
    @(negedge clk_core);
  endtask

  task automatic cfg_step();
    @(posedge clk_cfg);
    @(negedge clk_core);
  endtask

  // A metastable first flop is modelled by forcing stage1 of one copy from
  // the pin change to the middle of the next cycle, so exactly one edge sees
  // the forced value. LATE holds the old value over that edge. EARLY sets the
  // new value in mid-cycle, which stage2 takes on that edge as if stage1 had
  // captured the pin one edge before. stage1 is 1 in reset.
  logic held_level = 1'b0;

  task automatic hold_first_flop(input domain_t domain, input copy_t copy);
    case ({domain == CFG, copy == PORT})
      2'b00:   force dut.u_rst_core.stage1 = held_level;
      2'b01:   force dut.u_rst_core_port.stage1 = held_level;
      2'b10:   force dut.u_rst_cfg.stage1 = held_level;
      default: force dut.u_rst_cfg_port.stage1 = held_level;
    endcase
  endtask

  task automatic free_first_flop(input domain_t domain, input copy_t copy);
    case ({domain == CFG, copy == PORT})
      2'b00:   release dut.u_rst_core.stage1;
      2'b01:   release dut.u_rst_core_port.stage1;
      2'b10:   release dut.u_rst_cfg.stage1;
      default: release dut.u_rst_cfg_port.stage1;
    endcase
  endtask

  task automatic pin_change(input domain_t domain, input logic level, input hold_t hold, input copy_t copy);
    held_level = (hold == LATE) ? level : ~level;
    if (domain == CORE) begin
      rst_core_n = level;
    end else begin
      rst_cfg_n = level;
    end
    if (hold != NONE) begin
      hold_first_flop(domain, copy);
    end

    if (domain == CORE) begin
      core_step();
    end else begin
      cfg_step();
    end

    if (hold != NONE) begin
      free_first_flop(domain, copy);
    end
  endtask

  // Both pins low for 16 clk_cfg cycles, twice the longer minimum
  task automatic reset_both();
    cfg_step();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    vec_tvalid = 1'b0;
    vec_tlast  = 1'b0;
    repeat (16) cfg_step();
  endtask

  // ==========================================================================
  // Vector stream
  // ==========================================================================

  task automatic present(input int n);
    vec_tvalid = 1'b1;
    vec_tdata  = field_beats[n][63:0];
    vec_tlast  = field_beats[n][64];
  endtask

  // vec_tready seen high in mid-cycle completes the beat on the next edge
  task automatic send_field();
    for (int n = 0; (n < BEATS) && !stop_vectors; n++) begin
      present(n);
      while ((vec_tready !== 1'b1) && !stop_vectors) begin
        core_step();
      end
      core_step();
    end
    vec_tvalid = 1'b0;
    vec_tlast  = 1'b0;
  endtask

  // ==========================================================================
  // AXI4-Lite accesses
  // ==========================================================================

  // Each access gives up after ACCESS_STEPS clk_cfg cycles, because a reset
  // may take its handshake or its response. bready and rready stay high.
  task automatic write_access(input logic [11:0] address, input logic [31:0] data, output bit finished);
    int steps;
    steps    = 0;
    finished = 1'b0;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    cfg_awaddr  = address;
    cfg_wdata   = data;
    while (!((cfg_awready === 1'b1) && (cfg_wready === 1'b1)) && (steps < ACCESS_STEPS)) begin
      cfg_step();
      steps++;
    end
    if (steps < ACCESS_STEPS) begin
      cfg_step();
      steps++;
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    while ((cfg_bvalid !== 1'b1) && (steps < ACCESS_STEPS)) begin
      cfg_step();
      steps++;
    end
    if (cfg_bvalid === 1'b1) begin
      finished = 1'b1;
      cfg_step();
    end
  endtask

  task automatic read_access(input logic [11:0] address, output logic [31:0] data, output bit finished);
    int steps;
    steps    = 0;
    finished = 1'b0;
    data     = 32'hx;
    cfg_arvalid = 1'b1;
    cfg_araddr  = address;
    while ((cfg_arready !== 1'b1) && (steps < ACCESS_STEPS)) begin
      cfg_step();
      steps++;
    end
    if (steps < ACCESS_STEPS) begin
      cfg_step();
      steps++;
    end
    cfg_arvalid = 1'b0;
    while ((cfg_rvalid !== 1'b1) && (steps < ACCESS_STEPS)) begin
      cfg_step();
      steps++;
    end
    if (cfg_rvalid === 1'b1) begin
      finished = 1'b1;
      data     = cfg_rdata;
      cfg_step();
    end
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    bit finished;
    write_access(address, data, finished);
    if (!finished) begin
      problem($sformatf("write of %h not answered", address));
    end
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    bit finished;
    read_access(address, data, finished);
    if (!finished) begin
      problem($sformatf("read of %h not answered", address));
    end
  endtask

  // A write and a read together
  task automatic access_pair(input bit must_finish);
    bit          write_finished;
    bit          read_finished;
    logic [31:0] data;
    fork
      write_access(IRQ_ENABLE, 32'd0, write_finished);
      read_access(ID, data, read_finished);
    join
    if (must_finish && !(write_finished && read_finished)) begin
      problem($sformatf("access after release not answered (write %0d, read %0d)", write_finished,
                        read_finished));
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic begin_case(input string name);
    case_name     = name;
    violations    = 0;
    problems      = 0;
    beat_edge     = 0;
    answer_edge   = 0;
    write_waits   = 0;
    read_waits    = 0;
    cover_vector  = 0;
    cover_result  = 0;
    cover_write   = 0;
    cover_read    = 0;
  endtask

  task automatic end_case(input domain_t domain);
    string traffic;
    if ((domain == CORE) && ((cover_vector == 0) || (cover_result == 0))) begin
      problem($sformatf("no traffic at the core reset (vector %0d, result %0d)", cover_vector, cover_result));
    end
    if ((domain == CFG) && ((cover_write == 0) || (cover_read == 0))) begin
      problem($sformatf("no traffic at the cfg resets (write %0d, read %0d)", cover_write, cover_read));
    end
    if ((domain == CORE) && (beat_edge == 0)) begin
      problem("no beat held valid at the core release");
    end
    if ((domain == CFG) && ((write_waits == 0) || (read_waits == 0))) begin
      problem($sformatf("no access waiting at the cfg releases (write %0d, read %0d)", write_waits,
                        read_waits));
    end
    if (domain == CORE) begin
      traffic = $sformatf("beat 0 on release edge %0d, vector %0d and result %0d at the assertion",
                          beat_edge, cover_vector, cover_result);
    end else begin
      traffic = {$sformatf("write %0d and read %0d answered by release edge %0d, ", write_waits, read_waits,
                           answer_edge),
                 $sformatf("write %0d and read %0d at the assertion", cover_write, cover_read)};
    end
    total_cases++;
    if ((violations == 0) && (problems == 0)) begin
      $display("PASS %s: %s", case_name, traffic);
    end else begin
      failed_cases++;
      $display("FAIL %s: %0d handshakes in reset, %0d other errors", case_name, violations, problems);
    end
  endtask

  // One field from inside the core reset through its release, then a frame
  // and a second field cut by the core reset
  task automatic core_case(input string name, input copy_t copy, input hold_t at_release,
                           input hold_t at_assertion);
    logic [31:0] value;
    int          waited;
    begin_case(name);
    reset_both();

    // One pass, so that a frame follows soon
    pin_change(CFG, 1'b1, NONE, LOGIC);
    repeat (4) cfg_step();
    cfg_write(PASSES, 32'd1);
    cfg_write(CTRL, 32'd1);
    cfg_read(C_PASSES, value);
    if (value !== 32'd1) begin
      problem($sformatf("C_PASSES reads %h, expected 1", value));
    end

    // Beat 0 waits inside the reset
    core_step();
    stop_vectors = 1'b0;
    present(0);
    repeat (4) core_step();
    vec_beats = 0;
    fork
      pin_change(CORE, 1'b1, at_release, copy);
      send_field();
    join

    // The field must complete with no event
    repeat (8) core_step();
    cfg_read(STATUS, value);
    if ((value[4:0] !== 5'd0) || (value[FIT_BUSY] !== 1'b1)) begin
      problem($sformatf("STATUS %h after %0d accepted beats, expected no event and FIT_BUSY", value, vec_beats));

      // A dropped field is sent again, so that the assertion still cuts a frame
      send_field();
    end

    // Frame and field in flight at the assertion
    res_beats = 0;
    waited    = 0;
    while ((res_beats == 0) && (waited < FIT_TIMEOUT)) begin
      core_step();
      waited++;
    end
    if (res_beats == 0) begin
      problem("no result frame");
    end
    fork
      send_field();
      begin
        while ((res_beats < CUT_BEAT) && (waited < FIT_TIMEOUT)) begin
          core_step();
          waited++;
        end
        pin_change(CORE, 1'b0, at_assertion, copy);
        repeat (16) core_step();
        stop_vectors = 1'b1;
      end
    join
    end_case(CORE);
  endtask

  // Accesses from three cycles before to two after each release, and from four
  // before to one after each assertion
  task automatic cfg_case(input string name, input copy_t copy, input hold_t at_release,
                          input hold_t at_assertion);
    begin_case(name);
    reset_both();
    pin_change(CORE, 1'b1, NONE, LOGIC);
    for (int k = 0; k < PHASES; k++) begin
      fork
        begin
          repeat (4) cfg_step();
          pin_change(CFG, 1'b1, at_release, copy);
        end
        begin
          repeat (1 + k) cfg_step();
          access_pair(1'b1);
        end
      join
      repeat (2) cfg_step();
      fork
        begin
          repeat (5) cfg_step();
          pin_change(CFG, 1'b0, at_assertion, copy);
        end
        begin
          repeat (1 + k) cfg_step();
          access_pair(1'b0);
        end
      join
      repeat (10) cfg_step();
    end
    end_case(CFG);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #1;
    if (field_beats[BEATS-1][64] !== 1'b1) begin
      $display("ERROR field %s/f_pan.vec missing or without tlast on beat %0d", cases, BEATS - 1);
      $display("RESET FAIL");
      $finish;
    end

    core_case("no hold, core",                   LOGIC, NONE,  NONE);
    cfg_case("no hold, cfg",                     LOGIC, NONE,  NONE);

    core_case("u_rst_core release late",         LOGIC, LATE,  NONE);
    core_case("u_rst_core release early",        LOGIC, EARLY, NONE);
    core_case("u_rst_core assertion late",       LOGIC, NONE,  LATE);
    core_case("u_rst_core assertion early",      LOGIC, NONE,  EARLY);
    core_case("u_rst_core_port release late",    PORT,  LATE,  NONE);
    core_case("u_rst_core_port release early",   PORT,  EARLY, NONE);
    core_case("u_rst_core_port assertion late",  PORT,  NONE,  LATE);
    core_case("u_rst_core_port assertion early", PORT,  NONE,  EARLY);

    cfg_case("u_rst_cfg release late",           LOGIC, LATE,  NONE);
    cfg_case("u_rst_cfg release early",          LOGIC, EARLY, NONE);
    cfg_case("u_rst_cfg assertion late",         LOGIC, NONE,  LATE);
    cfg_case("u_rst_cfg assertion early",        LOGIC, NONE,  EARLY);
    cfg_case("u_rst_cfg_port release late",      PORT,  LATE,  NONE);
    cfg_case("u_rst_cfg_port release early",     PORT,  EARLY, NONE);
    cfg_case("u_rst_cfg_port assertion late",    PORT,  NONE,  LATE);
    cfg_case("u_rst_cfg_port assertion early",   PORT,  NONE,  EARLY);

    $display("cases %0d, failed %0d, clk_core cycles %0d", total_cases, failed_cases, core_edge);
    if (failed_cases == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
