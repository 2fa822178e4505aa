// ============================================================================
// douz_gme_tb.sv    Self-checking top-level testbench of douz_gme
// ============================================================================
`timescale 1ns/1ps

// ============================================================================
// Clock gate edges
// ============================================================================
// The gate monitors of tb/douz_gme_gates.sv count the rising edges of each
// root and RAM gate's output here. Their RAM monitors copy each RAM's ce_in
// and count the rising edges at its clock pin. A build without them leaves
// every count at zero, and the bench then makes no gate checks.
package douz_gme_gates;

  localparam int GATES      = 13;
  localparam int ROOT_GATES = 4;
  localparam int PIPE       = 0;
  localparam int SOLVER     = 1;
  localparam int WRITER     = 2;
  localparam int RESULT     = 3;
  localparam int BANK0      = 4;
  localparam int WEIGHT     = 12;

  int unsigned edges [GATES]    = '{default: 0};
  int          monitors [GATES] = '{default: 0};
  int          unmatched        = 0;

  // RAM side of gates BANK0 to WEIGHT
  logic        ram_enable [GATES]   = '{default: 1'b0};
  int unsigned ram_edges [GATES]    = '{default: 0};
  int          ram_monitors [GATES] = '{default: 0};
  int          ram_unmatched        = 0;

  function automatic string instance_name(input int gate);
    case (gate)
      PIPE:    return "u_gate_pipe";
      SOLVER:  return "u_gate_solver";
      WRITER:  return "u_gate_writer";
      RESULT:  return "u_gate_result";
      WEIGHT:  return "u_weight_ram";
      default: return $sformatf("g_bank[%0d].u_bank", gate - BANK0);
    endcase
  endfunction

  function automatic string gate_name(input int gate);
    case (gate)
      PIPE:    return "pipeline";
      SOLVER:  return "solver";
      WRITER:  return "writer";
      RESULT:  return "result";
      WEIGHT:  return "weight";
      default: return $sformatf("field bank %0d", gate - BANK0);
    endcase
  endfunction

  function automatic bit holds(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage

module douz_gme_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int    BEATS       = 8160;
  localparam int    FRAME_BEATS = 1025;
  localparam int    VEC_DEPTH   = 8400;
  localparam int    QDEPTH      = 8;
  localparam int    PASS_MIN    = 2 * BEATS;
  localparam int    CORE_MIN    = 8;
  localparam int    CFG_MIN     = 8;
  localparam int    NEVENTS     = 32;
  localparam int    FOREVER     = 32'h7fff_ffff;
  localparam string CASES       = "tests/cases/";

  localparam logic [31:0] ID_VALUE = 32'h474D_0100;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // STATUS bits
  localparam int FIT_DONE    = 0;
  localparam int FIT_FAIL    = 1;
  localparam int FIELD_SHORT = 2;
  localparam int FIELD_LONG  = 3;
  localparam int COMMIT_ERR  = 4;

  // vector gap modes
  localparam int GAP_NONE   = 0;
  localparam int GAP_SHORT  = 1;
  localparam int GAP_CLOSE  = 2;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  logic        vec_tvalid;
  wire         vec_tready;
  logic [63:0] vec_tdata;
  logic        vec_tlast;
  wire         res_tvalid;
  logic        res_tready;
  wire  [63:0] res_tdata;
  wire         res_tlast;
  logic        cfg_awvalid;
  wire         cfg_awready;
  logic [11:0] cfg_awaddr;
  logic        cfg_wvalid;
  wire         cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  wire         cfg_bvalid;
  logic        cfg_bready;
  wire  [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  wire         cfg_arready;
  logic [11:0] cfg_araddr;
  wire         cfg_rvalid;
  logic        cfg_rready;
  wire  [31:0] cfg_rdata;
  wire  [1:0]  cfg_rresp;
  wire         cfg_irq;

  douz_gme dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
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
    .cfg_wstrb   (cfg_wstrb),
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
  // Run control and reporting
  // ==========================================================================
  string test_name;
  int    seed;
  bit    trace;
  int    errors;
  int    watchdog_cycles;
  int unsigned rng_state;

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %0.3f ns, clk_core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 20) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic finish_run();
    $display("run %s: %0d clk_core cycles, %0d errors", test_name, core_cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_cfg toggles in the same step as every clk_core rise, so it rises with
  // every second clk_core rising edge and no delta separates the two domains.
  real period_ns;
  real high_ns;
  real low_ns;
  real skew_ns;

  int      core_cycle;
  int      cfg_cycle;
  realtime core_edge_time;
  realtime cfg_edge_time;

  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    skew_ns = $floor(period_ns * 50.0) / 1000.0;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  initial begin
    core_cycle = 0;
    cfg_cycle = 0;
    core_edge_time = 0.0;
    cfg_edge_time = 0.0;
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_edge_time = $realtime;
  end

  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;
    cfg_edge_time = $realtime;
  end

  always @(posedge clk_core) begin
    if (core_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d clk_core cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Inputs change a skew after the edge, so that registers on a gated clock,
  // which rises a delta cycle later in simulation, still take the old value.
  task automatic core_edge();
    @(posedge clk_core);
    #(skew_ns);
  endtask

  task automatic cfg_edge();
    @(posedge clk_cfg);
    #(skew_ns);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) core_edge();
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) cfg_edge();
  endtask

  // index of the last clk_core edge, as the monitors number it
  function automatic int last_edge();
    return core_cycle - 1;
  endfunction

  // ==========================================================================
  // Reset synchroniser model
  // ==========================================================================
  // Mirrors the specified two-flop synchroniser: the internal reset asserts on
  // the 2nd edge that samples the pin low and releases on the 2nd that samples
  // it high. Values are read before the edge's own update.
  logic core_sync1, core_sync2, core_sync3;
  logic cfg_sync1, cfg_sync2, cfg_sync3;
  int   core_edges_seen;
  int   cfg_edges_seen;
  int   core_reset_count;
  int   cfg_reset_count;
  int   core_release_edge;
  int   cfg_release_edge;

  initial begin
    core_sync1 = 1'b0;
    core_sync2 = 1'b0;
    core_sync3 = 1'b0;
    cfg_sync1 = 1'b0;
    cfg_sync2 = 1'b0;
    cfg_sync3 = 1'b0;
    core_edges_seen = 0;
    cfg_edges_seen = 0;
    core_reset_count = 0;
    cfg_reset_count = 0;
    core_release_edge = 0;
    cfg_release_edge = 0;
  end

  always @(posedge clk_core) begin
    core_sync1 <= rst_core_n;
    core_sync2 <= core_sync1;
    core_sync3 <= core_sync2;
    if (core_edges_seen < 4) core_edges_seen <= core_edges_seen + 1;
  end

  always @(posedge clk_cfg) begin
    cfg_sync1 <= rst_cfg_n;
    cfg_sync2 <= cfg_sync1;
    cfg_sync3 <= cfg_sync2;
    if (cfg_edges_seen < 4) cfg_edges_seen <= cfg_edges_seen + 1;
  end

  // judged once the pin has been sampled twice
  wire core_known = core_edges_seen >= 2;
  wire cfg_known  = cfg_edges_seen >= 2;
  wire core_in_reset = !core_sync2;
  wire cfg_in_reset  = !cfg_sync2;

  // Pulls the pins low at an offset into the current cycle and releases them
  // after the given number of domain cycles. Called right after a clk_core edge.
  task automatic reset_pins(input bit core, input bit cfg, input int core_cycles,
                            input int cfg_cycles, input real offset_ns);
    #(offset_ns);
    if (core) rst_core_n = 1'b0;
    if (cfg) rst_cfg_n = 1'b0;
    fork
      begin
        if (core) begin
          #(core_cycles * period_ns);
          rst_core_n = 1'b1;
        end
      end
      begin
        if (cfg) begin
          #(cfg_cycles * 2.0 * period_ns);
          rst_cfg_n = 1'b1;
        end
      end
    join
  endtask

  task automatic wait_core_release();
    while (rst_core_n !== 1'b1 || core_in_reset) core_edge();
  endtask

  task automatic wait_cfg_release();
    while (rst_cfg_n !== 1'b1 || cfg_in_reset) cfg_edge();
  endtask

  // ==========================================================================
  // Glitch check on the handshake outputs
  // ==========================================================================
  always @(vec_tready or res_tvalid) begin
    if (core_known && $realtime - core_edge_time > 0.08 * period_ns) begin
      fail("vec_tready or res_tvalid changed between clk_core edges");
    end
  end

  always @(cfg_awready or cfg_wready or cfg_bvalid or cfg_arready or cfg_rvalid or cfg_irq) begin
    if (cfg_known && $realtime - cfg_edge_time > 0.08 * period_ns) begin
      fail("an AXI4-Lite handshake output or cfg_irq changed between clk_cfg edges");
    end
  end

  // ==========================================================================
  // Port samples
  // ==========================================================================
  // Every port is sampled at the clk_core falling edge, where all of them are
  // settled, and the monitors and drivers judge those samples at the next
  // rising edge. This keeps the checks free of scheduling order at the edge.
  logic        s_vec_tvalid, s_vec_tready, s_vec_tlast;
  logic [63:0] s_vec_tdata;
  logic        s_res_tvalid, s_res_tready, s_res_tlast;
  logic [63:0] s_res_tdata;
  logic        s_cfg_awvalid, s_cfg_awready, s_cfg_wvalid, s_cfg_wready;
  logic [11:0] s_cfg_awaddr, s_cfg_araddr;
  logic [31:0] s_cfg_wdata, s_cfg_rdata;
  logic [3:0]  s_cfg_wstrb;
  logic        s_cfg_bvalid, s_cfg_bready, s_cfg_arvalid, s_cfg_arready;
  logic        s_cfg_rvalid, s_cfg_rready, s_cfg_irq;
  logic [1:0]  s_cfg_bresp, s_cfg_rresp;

  always @(negedge clk_core) begin
    s_vec_tvalid = vec_tvalid;
    s_vec_tready = vec_tready;
    s_vec_tdata = vec_tdata;
    s_vec_tlast = vec_tlast;
    s_res_tvalid = res_tvalid;
    s_res_tready = res_tready;
    s_res_tdata = res_tdata;
    s_res_tlast = res_tlast;
    s_cfg_awvalid = cfg_awvalid;
    s_cfg_awready = cfg_awready;
    s_cfg_awaddr = cfg_awaddr;
    s_cfg_wvalid = cfg_wvalid;
    s_cfg_wready = cfg_wready;
    s_cfg_wdata = cfg_wdata;
    s_cfg_wstrb = cfg_wstrb;
    s_cfg_bvalid = cfg_bvalid;
    s_cfg_bready = cfg_bready;
    s_cfg_bresp = cfg_bresp;
    s_cfg_arvalid = cfg_arvalid;
    s_cfg_arready = cfg_arready;
    s_cfg_araddr = cfg_araddr;
    s_cfg_rvalid = cfg_rvalid;
    s_cfg_rready = cfg_rready;
    s_cfg_rdata = cfg_rdata;
    s_cfg_rresp = cfg_rresp;
    s_cfg_irq = cfg_irq;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================
  // Bit 65 marks an entry that the file did not fill.
  logic [65:0] vec_mem [0:VEC_DEPTH-1];
  int          vec_len;
  string       vec_name;

  task automatic load_field(input string name);
    for (int i = 0; i < VEC_DEPTH; i++) vec_mem[i] = {2'b10, 64'd0};
    $readmemh({CASES, name, ".vec"}, vec_mem);
    vec_len = 0;
    while (vec_len < VEC_DEPTH && !vec_mem[vec_len][65]) vec_len++;
    if (vec_len == 0) fail({"no beats in ", name, ".vec"});
    vec_name = name;
  endtask

  logic [32:0] cfg_file [0:63];
  int          cfg_file_len;

  task automatic load_config(input string name);
    for (int i = 0; i < 64; i++) cfg_file[i] = {1'b1, 32'd0};
    $readmemh({CASES, name, ".cfg"}, cfg_file);
    cfg_file_len = 0;
    while (cfg_file_len < 64 && !cfg_file[cfg_file_len][32]) cfg_file_len++;
    if (cfg_file_len == 0 || cfg_file_len % 2 != 0) fail({"unreadable ", name, ".cfg"});
  endtask

  // ==========================================================================
  // Expected result frames
  // ==========================================================================
  // Each expectation holds one frame, or two where the bench allows either of
  // two configurations (a COMMIT that meets a fit start).
  logic [65:0] exp_mem [0:2*QDEPTH*FRAME_BEATS-1];
  string       exp_label [0:QDEPTH-1];
  bit          exp_has_alt [0:QDEPTH-1];
  int          exp_seq [0:QDEPTH-1];
  int          exp_field_edge [0:QDEPTH-1];
  int          exp_header_edge [0:QDEPTH-1];
  int          exp_pushed;
  int          exp_completed;
  int          exp_headers;
  int          exp_popped;
  int          exp_next_seq;
  int          exp_choice;
  int          frames_done;

  // results of the last frames, for the register checks and the figures
  int          last_fit_cycles;
  int          last_header_delay;
  int          last_choice;
  int          last_frame_edge;

  initial begin
    exp_pushed = 0;
    exp_completed = 0;
    exp_headers = 0;
    exp_popped = 0;
    exp_next_seq = 0;
    exp_choice = 0;
    frames_done = 0;
    last_fit_cycles = 0;
    last_header_delay = 0;
    last_choice = 0;
    last_frame_edge = 0;
  end

  task automatic load_frame(input string name, input int base);
    for (int i = 0; i < FRAME_BEATS; i++) exp_mem[base + i] = {2'b10, 64'd0};
    $readmemh({CASES, name, ".res"}, exp_mem, base, base + FRAME_BEATS - 1);
    for (int i = 0; i < FRAME_BEATS; i++) begin
      if (exp_mem[base + i][65]) begin
        fail({"short expected frame ", name, ".res"});
        break;
      end
    end
  endtask

  task automatic expect_frame2(input string field, input string cfg_a, input string cfg_b);
    int slot;
    if (exp_pushed - exp_popped >= QDEPTH) begin
      fail("expectation queue full");
      return;
    end
    slot = exp_pushed % QDEPTH;
    load_frame({field, "__", cfg_a}, 2 * slot * FRAME_BEATS);
    exp_has_alt[slot] = cfg_b != "";
    if (cfg_b != "") begin
      load_frame({field, "__", cfg_b}, (2 * slot + 1) * FRAME_BEATS);
    end
    exp_label[slot] = cfg_b == "" ? {field, " with ", cfg_a} : {field, " with ", cfg_a, " or ", cfg_b};
    exp_seq[slot] = exp_next_seq;
    exp_next_seq = (exp_next_seq + 1) % 65536;
    exp_pushed++;
  endtask

  task automatic expect_frame(input string field, input string cfg);
    expect_frame2(field, cfg, "");
  endtask

  // expected beat n of alternative alt of queue slot, with the sequence number
  function automatic logic [64:0] expected_beat(input int slot, input int alt, input int beat);
    logic [64:0] value;
    value = exp_mem[(2 * slot + alt) * FRAME_BEATS + beat][64:0];
    if (beat == 0) value[15:0] = exp_seq[slot][15:0];
    return value;
  endfunction

  task automatic wait_frames(input int target, input int limit);
    int start;
    start = core_cycle;
    while (frames_done < target) begin
      core_edge();
      if (core_cycle - start > limit) begin
        fail($sformatf("frame %0d did not arrive within %0d cycles", target, limit));
        return;
      end
    end
  endtask

  task automatic wait_all_frames(input int limit);
    int start;
    start = core_cycle;
    while (exp_popped != exp_pushed) begin
      core_edge();
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d expected frames missing after %0d cycles", exp_pushed - exp_popped, limit));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Status event model
  // ==========================================================================
  // A sticky bit is "must" once its event has surely reached STATUS, and "may"
  // while an event is in flight. Fit events stay in flight from the field's
  // last beat until its frame has left.
  logic [4:0] st_must;
  logic [4:0] st_maybe;
  int         ev_bit [0:NEVENTS-1];
  int         ev_deadline [0:NEVENTS-1];
  bit         ev_armed [0:NEVENTS-1];
  bit         ev_used [0:NEVENTS-1];
  int         ev_fit [0:NEVENTS-1];

  initial begin
    st_must = '0;
    st_maybe = '0;
    for (int i = 0; i < NEVENTS; i++) begin
      ev_used[i] = 1'b0;
      ev_armed[i] = 1'b0;
      ev_bit[i] = 0;
      ev_deadline[i] = 0;
      ev_fit[i] = -1;
    end
  end

  task automatic add_event(input int bit_index, input int deadline, input int fit);
    for (int i = 0; i < NEVENTS; i++) begin
      if (!ev_used[i]) begin
        ev_used[i] = 1'b1;
        ev_armed[i] = 1'b1;
        ev_bit[i] = bit_index;
        ev_deadline[i] = deadline;
        ev_fit[i] = fit;
        return;
      end
    end
    fail("status event table full");
  endtask

  function automatic logic [4:0] st_may();
    logic [4:0] value;
    value = st_must | st_maybe;
    for (int i = 0; i < NEVENTS; i++) begin
      if (ev_used[i]) value[ev_bit[i]] = 1'b1;
    end
    return value;
  endfunction

  // fit events get their deadline once the frame has left
  task automatic close_fit_events(input int fit, input int deadline, input bit armed);
    for (int i = 0; i < NEVENTS; i++) begin
      if (ev_used[i] && ev_fit[i] == fit) begin
        ev_deadline[i] = deadline;
        if (!armed) ev_armed[i] = 1'b0;
      end
    end
  endtask

  task automatic expire_events();
    for (int i = 0; i < NEVENTS; i++) begin
      if (ev_used[i] && core_cycle >= ev_deadline[i]) begin
        if (ev_armed[i]) st_must[ev_bit[i]] = 1'b1;
        else st_maybe[ev_bit[i]] = 1'b1;
        ev_used[i] = 1'b0;
      end
    end
  endtask

  task automatic clear_status_bits(input logic [4:0] bits);
    st_must = st_must & ~bits;
    st_maybe = st_maybe & ~bits;
    for (int i = 0; i < NEVENTS; i++) begin
      if (ev_used[i] && bits[ev_bit[i]]) ev_armed[i] = 1'b0;
    end
  endtask

  // Events still in flight after a cfg reset may land after its release. Used
  // by runs that know a fit cannot have ended during the reset.
  task automatic rearm_fit_events();
    for (int i = 0; i < NEVENTS; i++) begin
      if (ev_used[i] && ev_fit[i] >= 0) ev_armed[i] = 1'b1;
    end
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================
  logic [2:0]  sh_passes;
  logic [7:0]  sh_tex;
  logic [15:0] sh_thr [0:5];
  logic [2:0]  cm_passes;
  logic [7:0]  cm_tex;
  logic [15:0] cm_thr [0:5];
  logic [4:0]  irq_en;
  int          commit_edge;
  int          commits_refused;
  int          commits_taken;

  // fit results as the register file reports them
  logic [31:0] fr_cause;
  logic [31:0] fr_count;
  logic [31:0] fr_model [0:7];
  bit          regs_flushed;
  logic [31:0] fl_cause [0:3];
  logic [31:0] fl_count [0:3];
  logic [31:0] fl_model [0:3][0:7];
  int          fl_count_used;
  int          zero_until;

  // live STATUS bits, checked where the run states them
  logic [2:0]  live_care;
  logic [2:0]  live_value;

  task automatic config_defaults();
    sh_passes = 3'd4;
    sh_tex = 8'd16;
    sh_thr[0] = 16'd4096;
    sh_thr[1] = 16'd2048;
    sh_thr[2] = 16'd1024;
    sh_thr[3] = 16'd512;
    sh_thr[4] = 16'd256;
    sh_thr[5] = 16'd256;
    cm_passes = sh_passes;
    cm_tex = sh_tex;
    for (int p = 0; p < 6; p++) cm_thr[p] = sh_thr[p];
    irq_en = '0;
    st_must = '0;
    st_maybe = '0;
    fr_cause = '0;
    fr_count = '0;
    for (int i = 0; i < 8; i++) fr_model[i] = '0;
    for (int i = 0; i < NEVENTS; i++) ev_armed[i] = 1'b0;
    fl_count_used = 0;
    zero_until = exp_pushed;
  endtask

  initial begin
    config_defaults();
    commit_edge = -1000;
    commits_refused = 0;
    commits_taken = 0;
    regs_flushed = 1'b0;
    fl_count_used = 0;
    zero_until = 0;
    live_care = '0;
    live_value = '0;
  end

  function automatic logic [31:0] cause_of(input logic [63:0] header);
    return {3'd0, header[44:32], 11'd0, header[18:16], header[21:20]};
  endfunction

  task automatic record_fit_registers(input int slot, input int alt);
    logic [63:0] header;
    header = expected_beat(slot, alt, 0);
    fr_cause = cause_of(header);
    fr_count = {16'd0, exp_seq[slot][15:0] + 16'd1};
    for (int i = 0; i < 4; i++) begin
      fr_model[2 * i] = expected_beat(slot, alt, 1 + i)[31:0];
      fr_model[2 * i + 1] = expected_beat(slot, alt, 1 + i)[63:32];
    end
    regs_flushed = 1'b0;
    fl_count_used = 0;
    if (exp_popped >= zero_until) zero_until = 0;
  endtask

  // the results of an aborted fit may still reach the registers
  task automatic keep_flushed_results(input int slot, input int alt);
    logic [63:0] header;
    if (fl_count_used >= 4) return;
    header = expected_beat(slot, alt, 0);
    fl_cause[fl_count_used] = cause_of(header);
    fl_count[fl_count_used] = {16'd0, exp_seq[slot][15:0] + 16'd1};
    for (int i = 0; i < 4; i++) begin
      fl_model[fl_count_used][2 * i] = expected_beat(slot, alt, 1 + i)[31:0];
      fl_model[fl_count_used][2 * i + 1] = expected_beat(slot, alt, 1 + i)[63:32];
    end
    fl_count_used++;
  endtask

  function automatic bit mapped(input logic [11:0] addr);
    if (addr[1:0] != 2'b00) return 1'b0;
    case (addr)
      12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h040, 12'h044,
      12'h050, 12'h054: return 1'b1;
      default: ;
    endcase
    if (addr >= 12'h020 && addr <= 12'h034) return 1'b1;
    if (addr >= 12'h060 && addr <= 12'h074) return 1'b1;
    if (addr >= 12'h080 && addr <= 12'h09C) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit fit_register(input logic [11:0] addr);
    return addr == 12'h040 || addr == 12'h044 || (addr >= 12'h080 && addr <= 12'h09C);
  endfunction

  function automatic logic [31:0] fit_value(input logic [11:0] addr, input logic [31:0] cause,
                                            input logic [31:0] count, input logic [31:0] model [0:7]);
    if (addr == 12'h040) return cause;
    if (addr == 12'h044) return count;
    return model[(addr - 12'h080) >> 2];
  endfunction

  // value of a register apart from STATUS and the fit results
  function automatic logic [31:0] plain_value(input logic [11:0] addr);
    case (addr)
      12'h000: return ID_VALUE;
      12'h00C: return {27'd0, irq_en};
      12'h010: return {29'd0, sh_passes};
      12'h014: return {24'd0, sh_tex};
      12'h050: return {29'd0, cm_passes};
      12'h054: return {24'd0, cm_tex};
      default: ;
    endcase
    if (addr >= 12'h020 && addr <= 12'h034) return {16'd0, sh_thr[(addr - 12'h020) >> 2]};
    if (addr >= 12'h060 && addr <= 12'h074) return {16'd0, cm_thr[(addr - 12'h060) >> 2]};
    return 32'd0;
  endfunction

  // any fit that may have finished: the last one reported, pending ones, aborted ones
  function automatic bit fit_value_allowed(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] model [0:7];
    logic [63:0] header;
    int slot;
    if (data == fit_value(addr, fr_cause, fr_count, fr_model)) return 1'b1;
    if (zero_until > 0 && data == 32'd0) return 1'b1;
    for (int n = 0; n < fl_count_used; n++) begin
      model = fl_model[n];
      if (data == fit_value(addr, fl_cause[n], fl_count[n], model)) return 1'b1;
    end
    for (int n = exp_popped; n < exp_completed; n++) begin
      slot = n % QDEPTH;
      for (int alt = 0; alt < 2; alt++) begin
        if (alt == 0 || exp_has_alt[slot]) begin
          header = expected_beat(slot, alt, 0);
          for (int i = 0; i < 4; i++) begin
            model[2 * i] = expected_beat(slot, alt, 1 + i)[31:0];
            model[2 * i + 1] = expected_beat(slot, alt, 1 + i)[63:32];
          end
          if (data == fit_value(addr, cause_of(header), {16'd0, exp_seq[slot][15:0] + 16'd1}, model)) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic commit_shadow();
    bit valid;
    valid = sh_passes >= 3'd1 && sh_passes <= 3'd6;
    for (int p = 0; p < 6; p++) begin
      if (p < sh_passes && sh_thr[p] == 16'd0) valid = 1'b0;
    end
    if (valid) begin
      cm_passes = sh_passes;
      cm_tex = sh_tex;
      for (int p = 0; p < 6; p++) cm_thr[p] = sh_thr[p];
      commits_taken++;
    end else begin
      st_must[COMMIT_ERR] = 1'b1;
      commits_refused++;
    end
    commit_edge = core_cycle;
  endtask

  // byte strobes on an RW register
  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) value[8 * b +: 8] = strb[b] ? data[8 * b +: 8] : old[8 * b +: 8];
    return value;
  endfunction

  task automatic register_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] value;
    if (!mapped(addr)) return;
    case (addr)
      12'h004: if (data[0] && strb[0]) commit_shadow();
      12'h008: if (strb[0]) clear_status_bits(data[4:0]);
      12'h00C: begin
        value = merge({27'd0, irq_en}, data, strb);
        irq_en = value[4:0];
      end
      12'h010: begin
        value = merge({29'd0, sh_passes}, data, strb);
        sh_passes = value[2:0];
      end
      12'h014: begin
        value = merge({24'd0, sh_tex}, data, strb);
        sh_tex = value[7:0];
      end
      default: begin
        if (addr >= 12'h020 && addr <= 12'h034) begin
          value = merge({16'd0, sh_thr[(addr - 12'h020) >> 2]}, data, strb);
          sh_thr[(addr - 12'h020) >> 2] = value[15:0];
        end
      end
    endcase
  endtask

  // ==========================================================================
  // Core-side monitor: vector framing, half occupancy, result frames
  // ==========================================================================
  int      field_beats;
  bit      discarding;
  int      relax_until;
  int      fields_dropped;
  int      fields_completed;
  int      res_beat;
  bit      alt_match [0:1];
  bit      prev_res_stall;
  logic [64:0] prev_res_beat;
  int      last_vec_edge;
  int      last_res_edge;
  int      short_events;
  int      long_events;

  initial begin
    field_beats = 0;
    discarding = 1'b0;
    relax_until = 0;
    fields_dropped = 0;
    fields_completed = 0;
    res_beat = 0;
    alt_match[0] = 1'b1;
    alt_match[1] = 1'b1;
    prev_res_stall = 1'b0;
    prev_res_beat = '0;
    last_vec_edge = 0;
    last_res_edge = 0;
    short_events = 0;
    long_events = 0;
  end

  task automatic core_reset_flush();
    for (int n = exp_popped; n < exp_pushed; n++) begin
      close_fit_events(n, core_cycle + 16, 1'b0);
    end
    for (int n = exp_popped; n < exp_completed; n++) begin
      keep_flushed_results(n % QDEPTH, 0);
      if (exp_has_alt[n % QDEPTH]) keep_flushed_results(n % QDEPTH, 1);
    end
    exp_popped = exp_pushed;
    exp_completed = exp_pushed;
    exp_headers = exp_pushed;
    exp_next_seq = 0;
    field_beats = 0;
    discarding = 1'b0;
    res_beat = 0;
    alt_match[0] = 1'b1;
    alt_match[1] = 1'b1;
    prev_res_stall = 1'b0;
    regs_flushed = 1'b1;
  endtask

  // complete fields whose frame header has not been seen occupy a half
  function automatic int halves_max();
    return exp_completed - exp_headers;
  endfunction

  function automatic int halves_min();
    int count;
    count = 0;
    for (int n = exp_headers; n < exp_completed; n++) begin
      if (core_cycle - exp_field_edge[n % QDEPTH] < PASS_MIN) count++;
    end
    return count;
  endfunction

  task automatic vector_accepted();
    last_vec_edge = core_cycle;
    if (trace && (s_vec_tlast || field_beats == 0 || field_beats == BEATS - 1)) begin
      $display("%0d: beat %0d tlast %b discarding %b", core_cycle, field_beats, s_vec_tlast, discarding);
    end
    if (discarding) begin
      if (s_vec_tlast) begin
        discarding = 1'b0;
        relax_until = core_cycle + 3;
      end
      return;
    end
    field_beats++;
    if (s_vec_tlast) begin
      if (field_beats == BEATS) begin
        fields_completed++;
        if (exp_completed >= exp_pushed) begin
          fail("a complete field arrived with no expected frame");
        end else begin
          exp_field_edge[exp_completed % QDEPTH] = core_cycle;
          add_event(FIT_DONE, FOREVER, exp_completed);
          if (expected_status(exp_completed % QDEPTH, 0) != 0 ||
              (exp_has_alt[exp_completed % QDEPTH] && expected_status(exp_completed % QDEPTH, 1) != 0)) begin
            add_event(FIT_FAIL, FOREVER, exp_completed);
          end
          exp_completed++;
        end
      end else begin
        fields_dropped++;
        short_events++;
        add_event(FIELD_SHORT, core_cycle + 16, -1);
        relax_until = core_cycle + 3;
      end
      field_beats = 0;
    end else if (field_beats == BEATS) begin
      fields_dropped++;
      long_events++;
      add_event(FIELD_LONG, core_cycle + 16, -1);
      discarding = 1'b1;
      field_beats = 0;
      relax_until = core_cycle + 3;
    end
  endtask

  function automatic int expected_status(input int slot, input int alt);
    return int'(exp_mem[(2 * slot + alt) * FRAME_BEATS][21:20]);
  endfunction

  task automatic result_check();
    int slot;
    logic [64:0] seen;
    seen = {s_res_tlast, s_res_tdata};
    if (prev_res_stall && (!s_res_tvalid || seen !== prev_res_beat)) begin
      fail("result beat changed or withdrawn before it was accepted");
    end
    prev_res_stall = s_res_tvalid && !s_res_tready;
    prev_res_beat = seen;
    if (!s_res_tvalid) return;
    if (exp_popped == exp_pushed) begin
      fail($sformatf("res_tvalid with no frame expected (tdata %h)", s_res_tdata));
      return;
    end
    slot = exp_popped % QDEPTH;
    for (int alt = 0; alt < 2; alt++) begin
      if (alt_match[alt] && (alt == 0 || exp_has_alt[slot])) begin
        if (seen !== expected_beat(slot, alt, res_beat)) alt_match[alt] = 1'b0;
      end
    end
    if (!exp_has_alt[slot]) alt_match[1] = 1'b0;
    if (!alt_match[0] && !alt_match[1]) begin
      begin
        logic [64:0] wanted;
        wanted = expected_beat(slot, 0, res_beat);
        fail($sformatf("frame %0d (%s) beat %0d: got %h_%h, expected %h_%h", exp_popped, exp_label[slot],
                       res_beat, s_res_tlast, s_res_tdata, wanted[64], wanted[63:0]));
      end
      alt_match[0] = 1'b1;
      alt_match[1] = 1'b0;
    end
    if (!s_res_tready) return;
    last_res_edge = core_cycle;
    if (res_beat == 0) begin
      exp_header_edge[slot] = core_cycle;
      if (exp_headers <= exp_popped) exp_headers = exp_popped + 1;
    end
    if (res_beat == FRAME_BEATS - 1) begin
      last_choice = alt_match[0] ? 0 : 1;
      gate_frame_done(expected_beat(slot, last_choice, 0)[63:0]);
      last_fit_cycles = core_cycle - exp_field_edge[slot];
      last_header_delay = exp_header_edge[slot] - exp_field_edge[slot];
      last_frame_edge = core_cycle;
      record_fit_registers(slot, last_choice);
      close_fit_events(exp_popped, core_cycle + 4, 1'b1);
      exp_popped++;
      frames_done++;
      res_beat = 0;
      alt_match[0] = 1'b1;
      alt_match[1] = 1'b1;
    end else begin
      res_beat++;
    end
  endtask

  task automatic ready_check();
    int busy_max;
    int busy_min;
    busy_max = halves_max();
    busy_min = halves_min();
    if (discarding) begin
      if (core_cycle >= relax_until && s_vec_tready !== 1'b1) fail("vec_tready low while the writer discards");
    end else if (busy_max <= 1) begin
      if (core_cycle >= relax_until && s_vec_tready !== 1'b1) begin
        fail($sformatf("vec_tready low with a half free (%0d halves hold complete fields)", busy_max));
      end
    end else if (busy_min >= 2) begin
      if (s_vec_tready !== 1'b0) fail("vec_tready high while both halves hold fields");
    end
  endtask

  bit core_reset_seen;

  initial core_reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (core_known) begin
      expire_events();
      gate_check();
      if (core_in_reset) begin
        if (!core_reset_seen) begin
          core_reset_seen = 1'b1;
          core_reset_count++;
          core_reset_flush();
        end
        if (s_vec_tready !== 1'b0) fail("vec_tready high during the core reset");
        if (s_res_tvalid !== 1'b0) fail("res_tvalid high during the core reset");
      end else begin
        if (core_reset_seen) begin
          core_reset_seen = 1'b0;
          core_release_edge = core_cycle;
        end
        ready_check();
        if (s_vec_tvalid && s_vec_tready) vector_accepted();
        result_check();
      end
    end
  end

  // ==========================================================================
  // Clock gate monitor
  // ==========================================================================
  // Each gate's edge count is read at the clk_core falling edge with the
  // ports, so a sample tells whether the gate passed the rising edge just
  // before it. The core monitor judges it at the next rising edge, before it
  // takes that edge's beats into account. A RAM's ce_in is read at the same
  // falling edges and kept for one more, so that it lines up with the edge
  // that used it. So is the gates' test enable (test_mode or scan_en), which
  // the cells latch while clk_core is low.
  localparam int PASS_READ   = 3 * BEATS;
  localparam int PASS_DRAIN  = 32;
  localparam int RESULT_LEAD = 8;

  localparam int RULE_IDLE          = 0;
  localparam int RULE_RESET         = 1;
  localparam int RULE_WRITER_STRAY  = 2;
  localparam int RULE_WRITER_MISSED = 3;
  localparam int RULE_RESULT_MISSED = 4;
  localparam int RULE_RESULT_EARLY  = 5;
  localparam int RULE_OVERLAP       = 6;
  localparam int RULE_DOUBLE        = 7;
  localparam int RULE_RAM_STRAY     = 8;
  localparam int RULE_RAM_MISSED    = 9;
  localparam int RULE_RAM_CLOCK     = 10;
  localparam int RULE_TEST_MISSED   = 11;
  localparam int RULES              = 12;

  bit          gates_seen;
  bit          gate_rose [douz_gme_gates::GATES];
  bit          gate_double [douz_gme_gates::GATES];
  int unsigned gate_count_last [douz_gme_gates::GATES];
  int unsigned gate_window_start [douz_gme_gates::GATES];
  int          gate_faults [douz_gme_gates::GATES][RULES];
  int          gate_step;
  bit          gate_reset_d1;
  bit          gate_reset_d2;
  bit          vec_taken_d1;
  bit          vec_taken_d2;
  bit          res_taken_d1;
  int          res_last_step;
  bit          frame_offered;
  int          result_lead;
  int          result_lead_max;
  int unsigned pipe_edges;
  int unsigned solver_edges;
  int          fit_passes;
  int          fits_received;
  bit          rams_seen;
  bit          ram_judged;
  bit          ram_access [douz_gme_gates::GATES];
  bit          ram_enable_last [douz_gme_gates::GATES];
  bit          ram_clock_rose [douz_gme_gates::GATES];
  int unsigned ram_count_last [douz_gme_gates::GATES];
  int unsigned ram_edge_total [douz_gme_gates::GATES];
  int unsigned ram_access_total [douz_gme_gates::GATES];
  bit          gate_test_sampled;
  bit          gate_test_latched;

  initial begin
    gates_seen = 1'b0;
    for (int g = 0; g < douz_gme_gates::GATES; g++) begin
      gate_rose[g] = 1'b0;
      gate_double[g] = 1'b0;
      gate_count_last[g] = 0;
      gate_window_start[g] = 0;
      for (int r = 0; r < RULES; r++) gate_faults[g][r] = 0;
      ram_access[g] = 1'b0;
      ram_enable_last[g] = 1'b0;
      ram_clock_rose[g] = 1'b0;
      ram_count_last[g] = 0;
      ram_edge_total[g] = 0;
      ram_access_total[g] = 0;
    end
    rams_seen = 1'b0;
    ram_judged = 1'b0;
    gate_test_sampled = 1'b0;
    gate_test_latched = 1'b0;
    gate_step = 0;
    gate_reset_d1 = 1'b1;
    gate_reset_d2 = 1'b1;
    vec_taken_d1 = 1'b0;
    vec_taken_d2 = 1'b0;
    res_taken_d1 = 1'b0;
    res_last_step = -1000;
    frame_offered = 1'b0;
    result_lead = 0;
    result_lead_max = 0;
    pipe_edges = 0;
    solver_edges = 0;
    fit_passes = 0;
    fits_received = 0;
  end

  always @(negedge clk_core) begin
    for (int g = 0; g < douz_gme_gates::GATES; g++) begin
      gate_rose[g] = douz_gme_gates::edges[g] != gate_count_last[g];
      gate_double[g] = douz_gme_gates::edges[g] - gate_count_last[g] > 1;
      gate_count_last[g] = douz_gme_gates::edges[g];
    end
    for (int g = douz_gme_gates::ROOT_GATES; g < douz_gme_gates::GATES; g++) begin
      ram_access[g] = ram_enable_last[g];
      ram_enable_last[g] = douz_gme_gates::ram_enable[g] === 1'b1;
      ram_clock_rose[g] = douz_gme_gates::ram_edges[g] != ram_count_last[g];
      ram_count_last[g] = douz_gme_gates::ram_edges[g];
    end
    gate_test_latched = gate_test_sampled;
    gate_test_sampled = test_mode === 1'b1 || scan_en === 1'b1;
  end

  function automatic string gate_label(input int gate);
    string kind;
    kind = gate < douz_gme_gates::ROOT_GATES ? "root" : "RAM";
    return $sformatf("%s clock gate %s (%s)", kind, douz_gme_gates::instance_name(gate), douz_gme_gates::gate_name(gate));
  endfunction

  function automatic string rule_text(input int rule);
    case (rule)
      RULE_IDLE:          return "rising edge with no fit in flight";
      RULE_RESET:         return "closed during the core reset";
      RULE_WRITER_STRAY:  return "rising edge with no beat in the input register";
      RULE_WRITER_MISSED: return "no rising edge after an accepted beat";
      RULE_RESULT_MISSED: return "no rising edge at an accepted result beat";
      RULE_RESULT_EARLY:  return "open too long before a frame header";
      RULE_OVERLAP:       return "rising edge in the same cycle as the solver gate";
      RULE_RAM_STRAY:     return "rising edge with no access";
      RULE_RAM_MISSED:    return "no rising edge at an access";
      RULE_RAM_CLOCK:     return "RAM clock pin and gate output differ at an edge";
      RULE_TEST_MISSED:   return "no rising edge with the test enable high";
      default:            return "more than one rising edge in a clk_core cycle";
    endcase
  endfunction

  // The first break of a rule fails the run, and later ones are counted.
  task automatic gate_fault(input int gate, input int rule, input string detail);
    gate_faults[gate][rule]++;
    if (gate_faults[gate][rule] == 1) fail({gate_label(gate), ": ", rule_text(rule), detail});
  endtask

  // Every gate needs exactly one monitor, and every RAM gate one more at its
  // RAM, or none in a build without them. A RAM gate that lacks either is
  // reported here, and the RAM rules are then not made, because every edge
  // of its RAM would break them again.
  task automatic gate_monitors_check();
    int attached;
    attached = douz_gme_gates::unmatched + douz_gme_gates::ram_unmatched;
    for (int g = 0; g < douz_gme_gates::GATES; g++) begin
      attached += douz_gme_gates::monitors[g] + douz_gme_gates::ram_monitors[g];
    end
    if (attached == 0) begin
      $display("root clock gates: no gate monitor in this build, gate checks not made");
      return;
    end
    for (int g = 0; g < douz_gme_gates::GATES; g++) begin
      if (douz_gme_gates::monitors[g] != 1) begin
        fail($sformatf("%s has %0d monitors, expected 1", gate_label(g), douz_gme_gates::monitors[g]));
      end
    end
    rams_seen = 1'b1;
    for (int g = douz_gme_gates::ROOT_GATES; g < douz_gme_gates::GATES; g++) begin
      if (douz_gme_gates::ram_monitors[g] != 1) begin
        fail($sformatf("%s has %0d RAM monitors, expected 1", gate_label(g), douz_gme_gates::ram_monitors[g]));
      end
      if (douz_gme_gates::monitors[g] != 1 || douz_gme_gates::ram_monitors[g] != 1) rams_seen = 1'b0;
    end
    if (douz_gme_gates::unmatched != 0) begin
      fail($sformatf("%0d clock gate cells match no gate name", douz_gme_gates::unmatched));
    end
    if (douz_gme_gates::ram_unmatched != 0) begin
      fail($sformatf("%0d RAMs match no RAM gate name", douz_gme_gates::ram_unmatched));
    end
    gates_seen = 1'b1;
  endtask

  // Called at each clk_core edge n + 1, with the gates' edges at edge n. A
  // gate follows its enable register again from the second edge after the
  // last one that sees the internal reset.
  task automatic gate_check();
    bit settled;
    bit fit_open;
    gate_step++;
    settled = !gate_reset_d1 && !gate_reset_d2;
    fit_open = exp_completed != exp_popped;
    if (gates_seen) begin
      for (int g = 0; g < douz_gme_gates::GATES; g++) begin
        if (gate_double[g]) gate_fault(g, RULE_DOUBLE, "");
      end

      // every root gate open on the edge after one that sees the internal reset
      if (gate_reset_d2) begin
        for (int g = 0; g < douz_gme_gates::ROOT_GATES; g++) begin
          if (!gate_rose[g]) gate_fault(g, RULE_RESET, "");
        end
      end

      // every gate open at every edge with the test enable high, whatever its
      // enable, so the rules of the enables below pause there
      if (gate_test_latched) begin
        for (int g = 0; g < douz_gme_gates::GATES; g++) begin
          if (!gate_rose[g]) gate_fault(g, RULE_TEST_MISSED, "");
        end
      end

      if (settled && !gate_test_latched) begin
        // pipeline and solver only while a fit is in flight, never together
        if (gate_rose[douz_gme_gates::PIPE] && !fit_open) begin
          gate_fault(douz_gme_gates::PIPE, RULE_IDLE, "");
        end
        if (gate_rose[douz_gme_gates::SOLVER] && !fit_open) begin
          gate_fault(douz_gme_gates::SOLVER, RULE_IDLE, "");
        end
        if (gate_rose[douz_gme_gates::PIPE] && gate_rose[douz_gme_gates::SOLVER]) begin
          gate_fault(douz_gme_gates::PIPE, RULE_OVERLAP, "");
        end
        pipe_edges += gate_rose[douz_gme_gates::PIPE];
        solver_edges += gate_rose[douz_gme_gates::SOLVER];

        // writer exactly one edge after each accepted beat
        if (gate_rose[douz_gme_gates::WRITER] && !vec_taken_d2) begin
          gate_fault(douz_gme_gates::WRITER, RULE_WRITER_STRAY, "");
        end
        if (!gate_rose[douz_gme_gates::WRITER] && vec_taken_d2) begin
          gate_fault(douz_gme_gates::WRITER, RULE_WRITER_MISSED, "");
        end

        // result at every accepted beat, and from shortly before a header
        // until the second edge after the last beat
        if (!gate_rose[douz_gme_gates::RESULT] && res_taken_d1) begin
          gate_fault(douz_gme_gates::RESULT, RULE_RESULT_MISSED, "");
        end
        if (gate_rose[douz_gme_gates::RESULT] && !frame_offered && gate_step - 1 - res_last_step >= 2) begin
          if (!fit_open) gate_fault(douz_gme_gates::RESULT, RULE_IDLE, "");
          result_lead++;
        end
      end

      // RAM clock at exactly the edges that access the RAM. A RAM gate's
      // enable is ce_in itself and no reset forces it, so this rule is kept
      // through every core reset after the first.
      if (settled) ram_judged = 1'b1;
      if (ram_judged && rams_seen) begin
        for (int g = douz_gme_gates::ROOT_GATES; g < douz_gme_gates::GATES; g++) begin
          if (ram_clock_rose[g] != gate_rose[g]) gate_fault(g, RULE_RAM_CLOCK, "");
          if (!gate_test_latched) begin
            if (ram_clock_rose[g] && !ram_access[g]) gate_fault(g, RULE_RAM_STRAY, "");
            if (!ram_clock_rose[g] && ram_access[g]) gate_fault(g, RULE_RAM_MISSED, "");
            ram_edge_total[g] += gate_rose[g];
            ram_access_total[g] += ram_access[g];
          end
        end
      end
    end

    // state for the next edge
    gate_reset_d2 = gate_reset_d1;
    gate_reset_d1 = core_in_reset;
    vec_taken_d2 = vec_taken_d1;
    vec_taken_d1 = !core_in_reset && s_vec_tvalid && s_vec_tready;
    res_taken_d1 = !core_in_reset && s_res_tvalid && s_res_tready;
    if (core_in_reset) begin
      frame_offered = 1'b0;
      result_lead = 0;
    end else if (s_res_tvalid && !frame_offered) begin
      frame_offered = 1'b1;
      if (result_lead > result_lead_max) result_lead_max = result_lead;
      if (gates_seen && result_lead > RESULT_LEAD) begin
        gate_fault(douz_gme_gates::RESULT, RULE_RESULT_EARLY,
                   $sformatf(" (%0d rising edges before it was offered, at most %0d)", result_lead, RESULT_LEAD));
      end
      result_lead = 0;
    end
    if (res_taken_d1) begin
      res_last_step = gate_step;
      if (s_res_tlast) frame_offered = 1'b0;
    end
  endtask

  // passes of each received frame, as its header gives them
  task automatic gate_frame_done(input logic [63:0] header);
    fit_passes += int'(header[18:16]);
    fits_received++;
  endtask

  // a window in which no gate may pass an edge
  task automatic gate_window_open();
    for (int g = 0; g < douz_gme_gates::GATES; g++) gate_window_start[g] = douz_gme_gates::edges[g];
  endtask

  task automatic gate_window_close(input string window);
    int unsigned count;
    if (!gates_seen) return;
    for (int g = 0; g < douz_gme_gates::GATES; g++) begin
      count = douz_gme_gates::edges[g] - gate_window_start[g];
      if (count != 0) fail($sformatf("%s passed %0d rising edges in %s", gate_label(g), count, window));
    end
  endtask

  // Edge totals against the passes that the headers report. A pass reads
  // 8,160 vectors at one every 3 cycles (8 lanes), and the pipeline gate
  // closes at most PASS_DRAIN cycles after its read ends. A fit of P passes
  // runs 1 + 2 P solver operations. The field banks take one edge for every
  // beat written and one for every vector read, 8,160 a field and a pass.
  // The totals are judged only where no core reset followed the first, so
  // that every fit has sent its frame, and the field total only where no
  // field was dropped.
  task automatic gate_summary();
    string       counts;
    int unsigned field_edges;
    if (!gates_seen) return;
    $display("root clock gate edges: pipeline %0d, solver %0d, writer %0d, result %0d; %0d fits of %0d passes; longest result lead %0d cycles",
             douz_gme_gates::edges[douz_gme_gates::PIPE], douz_gme_gates::edges[douz_gme_gates::SOLVER],
             douz_gme_gates::edges[douz_gme_gates::WRITER], douz_gme_gates::edges[douz_gme_gates::RESULT],
             fits_received, fit_passes, result_lead_max);
    counts = "";
    field_edges = 0;
    for (int g = douz_gme_gates::ROOT_GATES; g < douz_gme_gates::GATES; g++) begin
      if (g != douz_gme_gates::WEIGHT) field_edges += ram_edge_total[g];
      counts = {counts, g == douz_gme_gates::ROOT_GATES ? "" : ", ",
                $sformatf("%s %0d (%0d)", douz_gme_gates::gate_name(g), ram_edge_total[g], ram_access_total[g])};
    end
    if (rams_seen) $display("RAM clock gate edges (accesses) after the first reset: %s", counts);
    for (int g = 0; g < douz_gme_gates::GATES; g++) begin
      for (int r = 0; r < RULES; r++) begin
        if (gate_faults[g][r] > 1) $display("%s: %s, %0d times in all", gate_label(g), rule_text(r), gate_faults[g][r]);
      end
    end
    if (core_reset_count != 1) return;
    if (pipe_edges < fit_passes * PASS_READ || pipe_edges > fit_passes * (PASS_READ + PASS_DRAIN)) begin
      fail($sformatf("%s passed %0d rising edges after the first reset, expected %0d to %0d for %0d passes", gate_label(douz_gme_gates::PIPE),
                     pipe_edges, fit_passes * PASS_READ, fit_passes * (PASS_READ + PASS_DRAIN), fit_passes));
    end
    if (solver_edges < fits_received + 2 * fit_passes) begin
      fail($sformatf("%s passed %0d rising edges after the first reset, expected at least %0d", gate_label(douz_gme_gates::SOLVER),
                     solver_edges, fits_received + 2 * fit_passes));
    end
    if (rams_seen && fields_dropped == 0 && field_edges != BEATS * (fields_completed + fit_passes)) begin
      fail($sformatf("RAM clock gates of the field banks passed %0d rising edges after the first reset, expected %0d for %0d fields and %0d passes",
                     field_edges, BEATS * (fields_completed + fit_passes), fields_completed, fit_passes));
    end
  endtask

  // ==========================================================================
  // AXI4-Lite monitor
  // ==========================================================================
  int          wr_outstanding;
  int          wr_accept_edge;
  logic [1:0]  wr_expect_resp;
  logic [11:0] wr_addr;
  int          rd_outstanding;
  logic [11:0] rd_addr;
  logic [31:0] rd_expect;
  logic [4:0]  rd_must;
  logic [4:0]  rd_may;
  int          rd_accept_edge;
  bit          prev_b_stall;
  bit          prev_r_stall;
  logic [33:0] prev_r_beat;
  logic [1:0]  prev_b_resp;
  logic        irq_must_prev;
  logic        irq_may_prev;
  logic        irq_known_prev;
  logic        irq_must_prev2;
  logic        irq_may_prev2;
  logic        irq_known_prev2;
  int          cfg_reset_cycles;
  bit          cfg_reset_seen;
  int          reads_checked;
  int          writes_seen;
  logic [31:0] last_read_data;
  logic [1:0]  last_read_resp;
  int          reads_done;
  int          writes_done;

  initial begin
    wr_outstanding = 0;
    wr_accept_edge = 0;
    wr_expect_resp = OKAY;
    rd_outstanding = 0;
    rd_addr = '0;
    rd_expect = '0;
    rd_must = '0;
    rd_may = '0;
    rd_accept_edge = 0;
    prev_b_stall = 1'b0;
    prev_r_stall = 1'b0;
    prev_r_beat = '0;
    prev_b_resp = '0;
    irq_must_prev = 1'b0;
    irq_may_prev = 1'b0;
    irq_known_prev = 1'b0;
    irq_must_prev2 = 1'b0;
    irq_may_prev2 = 1'b0;
    irq_known_prev2 = 1'b0;
    cfg_reset_cycles = 0;
    cfg_reset_seen = 1'b0;
    reads_checked = 0;
    writes_seen = 0;
    last_read_data = '0;
    last_read_resp = '0;
    reads_done = 0;
    writes_done = 0;
  end

  // quiet core: no field, fit or frame in flight for a while
  function automatic bit core_quiet();
    return !core_in_reset && field_beats == 0 && !discarding && exp_completed == exp_popped &&
           exp_pushed == exp_popped && core_cycle - last_vec_edge > 64 &&
           core_cycle - last_res_edge > 64 && core_cycle - core_release_edge > 64;
  endfunction

  task automatic read_check();
    logic [31:0] data;
    logic [2:0]  live;
    data = s_cfg_rdata;
    last_read_data = s_cfg_rdata;
    last_read_resp = s_cfg_rresp;
    reads_done++;
    if (!mapped(rd_addr)) begin
      if (s_cfg_rresp !== SLVERR || s_cfg_rdata !== 32'd0) begin
        fail($sformatf("read of unmapped %h gave %h resp %b, expected 0 with SLVERR", rd_addr, s_cfg_rdata, s_cfg_rresp));
      end
      return;
    end
    if (s_cfg_rresp !== OKAY) fail($sformatf("read of %h gave resp %b", rd_addr, s_cfg_rresp));
    if (rd_addr == 12'h008) begin
      rd_may = rd_may | st_may();
      if (data[31:11] !== 21'd0 || data[7:5] !== 3'd0) fail($sformatf("STATUS reserved bits set: %h", data));
      if ((data[4:0] & ~rd_may) != 0 || (data[4:0] & rd_must) != rd_must) begin
        fail($sformatf("STATUS %h: sticky bits %b, must %b, may %b", data, data[4:0], rd_must, rd_may));
      end
      live = core_quiet() ? 3'b000 : live_value;
      if (core_quiet()) begin
        if (data[10:8] !== 3'b000) fail($sformatf("STATUS %h: live bits set while the core is idle", data));
      end else if (((data[10:8] ^ live_value) & live_care) != 0) begin
        fail($sformatf("STATUS %h: live bits %b, expected %b under mask %b", data, data[10:8], live_value, live_care));
      end
    end else if (fit_register(rd_addr)) begin
      if (!fit_value_allowed(rd_addr, data)) begin
        fail($sformatf("read of %h gave %h, expected %h", rd_addr, data, fit_value(rd_addr, fr_cause, fr_count, fr_model)));
      end
    end else if (rd_addr != 12'h004) begin
      if (data !== rd_expect) fail($sformatf("read of %h gave %h, expected %h", rd_addr, data, rd_expect));
    end
    reads_checked++;
  endtask

  always @(posedge clk_cfg) begin
    if (cfg_known) begin

      // interrupt: registered from STATUS and IRQ_ENABLE as they were two edges back
      if (irq_known_prev2 && !cfg_in_reset) begin
        if (irq_must_prev2 && s_cfg_irq !== 1'b1) fail("cfg_irq low with an enabled STATUS bit set");
        if (!irq_may_prev2 && s_cfg_irq !== 1'b0) fail("cfg_irq high with no enabled STATUS bit set");
      end
      irq_must_prev2 = irq_must_prev;
      irq_may_prev2 = irq_may_prev;
      irq_known_prev2 = irq_known_prev;

      if (cfg_in_reset) begin
        cfg_reset_cycles++;
        if (!cfg_reset_seen) begin
          cfg_reset_seen = 1'b1;
          cfg_reset_count++;
          wr_outstanding = 0;
          rd_outstanding = 0;
          prev_b_stall = 1'b0;
          prev_r_stall = 1'b0;
          config_defaults();
        end
        if (s_cfg_awready !== 1'b0 || s_cfg_wready !== 1'b0 || s_cfg_bvalid !== 1'b0 ||
            s_cfg_arready !== 1'b0 || s_cfg_rvalid !== 1'b0) begin
          fail($sformatf("handshake outputs high during the cfg reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                         s_cfg_awready, s_cfg_wready, s_cfg_bvalid, s_cfg_arready, s_cfg_rvalid));
        end
        if (cfg_reset_cycles > 2 && s_cfg_irq !== 1'b0) fail("cfg_irq high during the cfg reset");
        irq_known_prev = 1'b0;
      end else begin
        if (cfg_reset_seen) begin
          cfg_reset_seen = 1'b0;
          cfg_release_edge = core_cycle;
          cfg_reset_cycles = 0;
        end

        // write channel
        if (s_cfg_awready !== s_cfg_wready) fail("cfg_awready and cfg_wready differ");
        if (prev_b_stall && (!s_cfg_bvalid || s_cfg_bresp !== prev_b_resp)) fail("cfg_bvalid or cfg_bresp changed before cfg_bready");
        if (s_cfg_bvalid) begin
          if (wr_outstanding == 0) begin
            fail("cfg_bvalid with no write outstanding");
          end else if (s_cfg_bresp !== wr_expect_resp) begin
            fail($sformatf("write to %h: response %b, expected %b", wr_addr, s_cfg_bresp, wr_expect_resp));
          end
          if (s_cfg_bready) begin
            wr_outstanding = 0;
            writes_done++;
          end
        end else if (wr_outstanding != 0 && core_cycle - wr_accept_edge == 2) begin
          fail("cfg_bvalid did not follow the write on the next edge");
        end
        prev_b_stall = s_cfg_bvalid && !s_cfg_bready;
        prev_b_resp = s_cfg_bresp;

        // read channel
        if (prev_r_stall && (!s_cfg_rvalid || {s_cfg_rresp, s_cfg_rdata} !== prev_r_beat)) begin
          fail("cfg_rvalid or read data changed before cfg_rready");
        end
        if (s_cfg_rvalid) begin
          if (rd_outstanding == 0) begin
            fail("cfg_rvalid with no read outstanding");
          end else if (s_cfg_rready) begin
            read_check();
            rd_outstanding = 0;
          end
        end else if (rd_outstanding != 0 && core_cycle - rd_accept_edge > 16) begin
          fail($sformatf("no read data for %h after 8 clk_cfg cycles", rd_addr));
          rd_outstanding = 0;
        end
        prev_r_stall = s_cfg_rvalid && !s_cfg_rready;
        prev_r_beat = {s_cfg_rresp, s_cfg_rdata};

        // a read accepted with a write on one edge sees the old value
        if (s_cfg_arvalid && s_cfg_arready) begin
          if (rd_outstanding != 0) fail("read accepted while one is outstanding");
          rd_outstanding = 1;
          rd_addr = s_cfg_araddr;
          rd_expect = plain_value(s_cfg_araddr);
          rd_must = st_must;
          rd_may = st_may();
          rd_accept_edge = core_cycle;
        end
        if (s_cfg_awvalid && s_cfg_awready && !(s_cfg_wvalid && s_cfg_wready)) fail("write address accepted without its data");
        if (s_cfg_wvalid && s_cfg_wready && !(s_cfg_awvalid && s_cfg_awready)) fail("write data accepted without its address");
        if (s_cfg_awvalid && s_cfg_awready && s_cfg_wvalid && s_cfg_wready) begin
          if (wr_outstanding != 0) fail("write accepted while its response is pending");
          wr_outstanding = 1;
          wr_accept_edge = core_cycle;
          wr_expect_resp = mapped(s_cfg_awaddr) ? OKAY : SLVERR;
          wr_addr = s_cfg_awaddr;
          if (trace) $display("%0.3f write %h %h %h", $realtime, s_cfg_awaddr, s_cfg_wdata, s_cfg_wstrb);
          writes_seen++;
          register_write(s_cfg_awaddr, s_cfg_wdata, s_cfg_wstrb);
        end

        irq_must_prev = (st_must & irq_en) != 0;
        irq_may_prev = (st_may() & irq_en) != 0;
        irq_known_prev = 1'b1;
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  int  bready_stall;
  int  rready_stall;
  bit  axi_aborted;
  int  write_latency;
  int  read_latency;

  initial begin
    bready_stall = 0;
    rready_stall = 0;
    axi_aborted = 1'b0;
    write_latency = 0;
    read_latency = 0;
  end

  always @(posedge clk_cfg) begin
    #(skew_ns);
    cfg_bready = bready_stall == 0 ? 1'b1 : (random_word() % 100) >= bready_stall;
    cfg_rready = rready_stall == 0 ? 1'b1 : (random_word() % 100) >= rready_stall;
  end

  // Drives one write from the current clk_cfg edge. Gives up if the cfg reset
  // cuts it.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int start;
    int guard;
    int resets;
    resets = cfg_reset_count;
    axi_aborted = 1'b0;
    start = core_cycle;
    cfg_awaddr <= addr;
    cfg_wdata <= data;
    cfg_wstrb <= strb;
    cfg_awvalid <= 1'b1;
    cfg_wvalid <= 1'b1;
    guard = 0;
    do begin
      cfg_edge();
      guard++;
    end while (!(s_cfg_awready === 1'b1 && s_cfg_wready === 1'b1) && cfg_reset_count == resets && guard < 64);
    write_latency = core_cycle - start;
    cfg_awvalid <= 1'b0;
    cfg_wvalid <= 1'b0;
    cfg_awaddr <= 12'(random_word());
    cfg_wdata <= random_word();
    if (cfg_reset_count != resets) begin
      axi_aborted = 1'b1;
      return;
    end
    if (guard >= 64) begin
      fail($sformatf("write to %h not accepted", addr));
      return;
    end
    guard = 0;
    while (!(s_cfg_bvalid === 1'b1 && s_cfg_bready === 1'b1) && cfg_reset_count == resets && guard < 256) begin
      cfg_edge();
      guard++;
    end
    if (cfg_reset_count != resets) axi_aborted = 1'b1;
    if (guard >= 256) fail($sformatf("no write response for %h", addr));
  endtask

  task automatic axi_read(input logic [11:0] addr);
    int guard;
    int resets;
    int start;
    start = core_cycle;
    resets = cfg_reset_count;
    axi_aborted = 1'b0;
    cfg_araddr <= addr;
    cfg_arvalid <= 1'b1;
    guard = 0;
    do begin
      cfg_edge();
      guard++;
    end while (s_cfg_arready !== 1'b1 && cfg_reset_count == resets && guard < 64);
    read_latency = core_cycle - start;
    cfg_arvalid <= 1'b0;
    cfg_araddr <= 12'(random_word());
    if (cfg_reset_count != resets) begin
      axi_aborted = 1'b1;
      return;
    end
    if (guard >= 64) begin
      fail($sformatf("read of %h not accepted", addr));
      return;
    end
    guard = 0;
    while (!(s_cfg_rvalid === 1'b1 && s_cfg_rready === 1'b1) && cfg_reset_count == resets && guard < 256) begin
      cfg_edge();
      guard++;
    end
    if (cfg_reset_count != resets) axi_aborted = 1'b1;
    if (guard >= 256) fail($sformatf("no read data for %h", addr));
  endtask

  task automatic apply_config(input string name);
    load_config(name);
    for (int i = 0; i + 1 < cfg_file_len; i += 2) begin
      axi_write(cfg_file[i][11:0], cfg_file[i + 1][31:0], 4'hF);
    end
  endtask

  // every register in the map, each compared with the model
  task automatic read_all_registers();
    axi_read(12'h000);
    axi_read(12'h008);
    axi_read(12'h00C);
    axi_read(12'h010);
    axi_read(12'h014);
    for (int p = 0; p < 6; p++) axi_read(12'h020 + 12'(4 * p));
    axi_read(12'h040);
    axi_read(12'h044);
    axi_read(12'h050);
    axi_read(12'h054);
    for (int p = 0; p < 6; p++) axi_read(12'h060 + 12'(4 * p));
    for (int i = 0; i < 8; i++) axi_read(12'h080 + 12'(4 * i));
  endtask

  task automatic clear_status();
    axi_write(12'h008, 32'h0000_001F, 4'hF);
  endtask

  // ==========================================================================
  // Vector stream master
  // ==========================================================================
  int gap_mode;
  int ready_percent;
  bit ready_hold;
  int vec_aborted;

  initial begin
    gap_mode = GAP_NONE;
    ready_percent = 100;
    ready_hold = 1'b0;
    vec_aborted = 0;
  end

  always @(posedge clk_core) begin
    #(skew_ns);
    if (ready_hold) begin
      res_tready = 1'b0;
    end else if (ready_percent >= 100) begin
      res_tready = 1'b1;
    end else begin
      res_tready = (random_word() % 100) < ready_percent;
    end
  end

  task automatic vec_gap(input int cycles);
    vec_tvalid <= 1'b0;
    vec_tdata <= {random_word(), random_word()};
    vec_tlast <= random_word() % 2;
    core_wait(cycles);
  endtask

  // Sends beats first..last-1 of the loaded field from the current clk_core
  // edge and leaves vec_tvalid high. Stops early when the core reset cuts it.
  task automatic send_beats(input int first, input int last);
    int resets;
    int gap;
    resets = core_reset_count;
    vec_aborted = 0;
    for (int n = first; n < last; n++) begin
      gap = 0;
      if (gap_mode == GAP_SHORT && random_word() % 32 == 0) gap = random_range(1, 8);
      if (gap_mode == GAP_CLOSE) begin
        if (random_word() % 1024 == 0) gap = random_range(64, 160);
        else if (random_word() % 32 == 0) gap = random_range(1, 12);
      end
      if (gap > 0) vec_gap(gap);
      vec_tvalid <= 1'b1;
      vec_tdata <= vec_mem[n][63:0];
      vec_tlast <= vec_mem[n][64];
      do core_edge(); while (s_vec_tready !== 1'b1 && core_reset_count == resets);
      if (core_reset_count != resets) begin
        vec_aborted = 1;
        vec_idle();
        return;
      end
    end
  endtask

  task automatic vec_idle();
    vec_tvalid <= 1'b0;
    vec_tdata <= {random_word(), random_word()};
    vec_tlast <= 1'b0;
  endtask

  task automatic send_field(input string name);
    load_field(name);
    send_beats(0, vec_len);
  endtask

  task automatic send_field_idle(input string name);
    send_field(name);
    vec_idle();
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================
  // Both pins are low from time zero for exactly the minimum length, so the
  // first reset also covers a start from a random state.
  task automatic initial_reset();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      begin
        #(CORE_MIN * period_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(CFG_MIN * 2.0 * period_ns);
        rst_cfg_n = 1'b1;
      end
    join
    wait_core_release();
    wait_cfg_release();
  endtask

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    vec_tvalid = 1'b0;
    vec_tdata = '0;
    vec_tlast = 1'b0;
    res_tready = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b1;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    errors = 0;
    watchdog_cycles = 2_000_000;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    rng_state = 32'h9E37_79B9 ^ seed;
    if (rng_state == 0) rng_state = 1;
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    initial_reset();
    gate_monitors_check();
    cfg_edge();
    case (test_name)
      "workload":        run_workload();
      "framing":         run_framing();
      "back_to_back":    run_back_to_back();
      "solver":          run_solver();
      "commit":          run_commit();
      "reset_core":      run_reset_core();
      "reset_cfg":       run_reset_cfg();
      "reset_both":      run_reset_both();
      "backpressure":    run_backpressure();
      "registers":       run_registers();
      "ram_test_enable": run_ram_test_enable();
      default:           fail({"unknown test ", test_name});
    endcase
    if (exp_popped != exp_pushed) fail("run ended with expected frames outstanding");
    gate_summary();
    finish_run();
  end

  // ==========================================================================
  // Run helpers
  // ==========================================================================
  // fits of one pass arriving in idle, header and end of frame after the last beat
  int one_pass_header;
  int one_pass_fit;

  initial begin
    one_pass_header = 0;
    one_pass_fit = 0;
  end

  task automatic fit_field(input string field, input string cfg);
    expect_frame(field, cfg);
    send_field_idle(field);
    wait_all_frames(400_000);
  endtask

  task automatic read_status();
    axi_read(12'h008);
  endtask

  task automatic write_shadow(input string name);
    load_config(name);
    for (int i = 0; i + 1 < cfg_file_len; i += 2) begin
      if (cfg_file[i][11:0] != 12'h004) axi_write(cfg_file[i][11:0], cfg_file[i + 1][31:0], 4'hF);
    end
  endtask

  task automatic commit();
    axi_write(12'h004, 32'd1, 4'hF);
  endtask

  // Core pin falls half a cycle after the edge that is delay cycles ahead, so
  // the internal reset asserts two edges later.
  task automatic core_reset_after(input int delay, input int cycles);
    core_wait(delay);
    reset_pins(1'b1, 1'b0, cycles, 0, period_ns / 2.0);
    wait_core_release();
  endtask

  task automatic cfg_reset_after(input int delay, input int cycles);
    core_wait(delay);
    reset_pins(1'b0, 1'b1, 0, cycles, period_ns / 2.0);
    wait_cfg_release();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    int fit_six;
    int fit_one;
    real idle_start;
    watchdog_cycles = 600_000;
    apply_config("c_six");
    core_wait(100);

    // two six-pass fits, the second field streaming during the first fit
    expect_frame("f_pan", "c_six");
    expect_frame("f_pan2", "c_six");
    send_field("f_pan");
    $display("FIGURE load_start_ns %0.3f", $realtime);
    send_field("f_pan2");
    $display("FIGURE load_end_ns %0.3f", $realtime);
    vec_idle();
    wait_frames(1, 200_000);
    fit_six = last_fit_cycles;

    // the second fit has started, so this set applies to the third
    cfg_edge();
    apply_config("c_one");
    wait_all_frames(200_000);

    // idle with clocks running
    core_wait(1000);
    idle_start = $realtime;
    gate_window_open();
    core_wait(4000);
    gate_window_close("the idle window");
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    read_all_registers();

    // each half and the weight RAM written again with other data
    fit_field("f_sat", "c_one");
    fit_one = last_fit_cycles;
    fit_field("f_pan3", "c_one");
    core_wait(50);
    read_all_registers();

    $display("FIGURE fit_cycles %0d", fit_six);
    $display("FIGURE pass_cycles %0d", (fit_six - fit_one) / 5);
    $display("one-pass fit %0d cycles, six-pass fit %0d cycles", fit_one, fit_six);
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================
  task automatic run_framing();
    watchdog_cycles = 400_000;
    apply_config("c_one");
    core_wait(20);

    // early tlast, then a good field at once
    expect_frame("f_pan", "c_one");
    send_field("f_short");
    send_field_idle("f_pan");
    wait_all_frames(100_000);
    if (short_events != 1) fail("f_short was not dropped as a short field");
    read_status();
    clear_status();

    // late tlast
    expect_frame("f_pan2", "c_one");
    send_field("f_long");
    send_field_idle("f_pan2");
    wait_all_frames(100_000);
    if (long_events != 1) fail("f_long was not dropped as a long field");
    read_status();
    clear_status();

    // missing tlast: the next field is discarded, the one after it fitted
    expect_frame("f_sat", "c_one");
    send_field("f_missing");
    send_field("f_pan");
    send_field_idle("f_sat");
    wait_all_frames(100_000);
    if (long_events != 2) fail("f_missing was not dropped as a long field");
    core_wait(40);
    read_all_registers();

    // early tlast with gaps, and a short field after idle
    gap_mode = GAP_SHORT;
    send_field_idle("f_short");
    core_wait(300);
    fit_field("f_four", "c_one");
    gap_mode = GAP_NONE;
    core_wait(40);
    read_status();
    if (fields_dropped != 4) fail($sformatf("%0d fields dropped, expected 4", fields_dropped));
  endtask

  // ==========================================================================
  // Run: back_to_back
  // ==========================================================================
  task automatic run_back_to_back();
    watchdog_cycles = 400_000;
    apply_config("c_one");
    core_wait(20);

    // three fields without a gap: the third waits for the first fit's half
    expect_frame("f_pan", "c_one");
    expect_frame("f_pan2", "c_one");
    expect_frame("f_sat", "c_one");
    send_field("f_pan");
    send_field("f_pan2");
    send_field_idle("f_sat");
    wait_all_frames(200_000);

    // gaps long enough for every root gate to close
    gap_mode = GAP_CLOSE;
    fit_field("f_pan2", "c_one");
    gap_mode = GAP_SHORT;
    expect_frame("f_pan", "c_one");
    expect_frame("f_four", "c_one");
    send_field("f_pan");
    send_field_idle("f_four");
    wait_all_frames(200_000);
    gap_mode = GAP_NONE;
    core_wait(40);
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: solver
  // ==========================================================================
  task automatic run_solver();
    watchdog_cycles = 600_000;
    apply_config("c_six");
    core_wait(20);

    // three early stops in a row: no inliers, three inliers, singular system
    expect_frame("f_reject", "c_six");
    expect_frame("f_three", "c_six");
    expect_frame("f_line", "c_six");
    send_field("f_reject");
    send_field("f_three");
    send_field_idle("f_line");
    wait_all_frames(200_000);
    core_wait(40);
    read_all_registers();
    clear_status();

    // early stop in the final pass keeps the map; four inliers solve
    apply_config("c_one");
    fit_field("f_three", "c_one");
    fit_field("f_four", "c_one");

    // models that saturate, then passes that project beyond each x bound
    apply_config("c_default");
    expect_frame("f_warp", "c_default");
    expect_frame("f_warp2", "c_default");
    send_field("f_warp");
    send_field_idle("f_warp2");
    wait_all_frames(200_000);
    apply_config("c_one");

    // an early stop queues behind a held frame and sends an all-zero map
    ready_hold = 1'b1;
    expect_frame("f_pan", "c_one");
    send_field_idle("f_pan");
    core_wait(40);
    cfg_edge();
    apply_config("c_six");
    expect_frame("f_reject", "c_six");
    send_field_idle("f_reject");

    // Both halves fill while the stopped fit waits for the held frame, so the
    // next fit must take the older one.
    expect_frame("f_three", "c_six");
    expect_frame("f_reject", "c_six");
    send_field("f_three");
    send_field_idle("f_reject");
    core_wait(2_000);
    if (frames_done != 7) fail("a frame left while res_tready was held low");
    ready_hold = 1'b0;
    wait_all_frames(60_000);
    core_wait(40);
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: commit
  // ==========================================================================
  int sweep_result [0:63];

  // One fit of f_reject with c_one committed and c_six in the shadow set. The
  // COMMIT is accepted offset edges after the field's last beat. The header's
  // MAP_VALID tells the two sets apart. Returns 1 if c_six was used.
  task automatic commit_point(input int offset, output int used_new, output int actual);
    int beat_delay;
    int commit_delay;
    write_shadow("c_one");
    commit();
    write_shadow("c_six");
    expect_frame2("f_reject", "c_six", "c_one");
    load_field("f_reject");
    send_beats(0, vec_len - 1);
    vec_idle();
    cfg_edge();
    commit_delay = 0;
    beat_delay = write_latency - 1 - offset;
    while (beat_delay < 0) begin
      beat_delay += 2;
      commit_delay += 2;
    end
    fork
      begin
        core_wait(beat_delay);
        send_beats(vec_len - 1, vec_len);
        vec_idle();
      end
      begin
        core_wait(commit_delay);
        commit();
      end
    join
    wait_all_frames(100_000);
    actual = commit_edge - exp_field_edge[(exp_popped - 1) % QDEPTH];
    used_new = last_choice == 0;
    $display("COMMIT %0d edges after the last beat (aimed at %0d): %s used", actual, offset,
             used_new ? "new set" : "old set");
  endtask

  task automatic run_commit();
    int low;
    int high;
    int middle;
    int used_new;
    int actual;
    int switch_at;
    watchdog_cycles = 900_000;

    // refused sets keep the committed one and flag COMMIT_ERR
    apply_config("c_one");
    apply_config("c_bad_zero");
    read_all_registers();
    clear_status();
    apply_config("c_bad_passes");
    read_all_registers();
    fit_field("f_pan", "c_one");
    clear_status();

    // shadow writes after an accepted COMMIT stay out of the pending fit
    apply_config("c_one");
    write_shadow("c_alt");
    expect_frame("f_pan2", "c_one");
    send_field("f_pan2");
    vec_idle();
    core_wait(100);

    // a COMMIT during a fit applies to the next one
    cfg_edge();
    commit();
    wait_all_frames(100_000);
    fit_field("f_reject", "c_alt");
    read_all_registers();

    // COMMIT around the fit start: first a measurement of the write latency
    apply_config("c_one");
    for (int i = 0; i < 64; i++) sweep_result[i] = -1;
    low = -4;
    high = 40;
    commit_point(low, used_new, actual);
    sweep_result[actual + 8] = used_new;
    if (!used_new) fail("a COMMIT well before the fit start was not used");
    commit_point(high, used_new, actual);
    sweep_result[actual + 8] = used_new;
    if (used_new) fail("a COMMIT well after the fit start reached the fit");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      commit_point(middle, used_new, actual);
      if (actual != middle) fail($sformatf("COMMIT landed %0d edges after the last beat, aimed at %0d", actual, middle));
      sweep_result[actual + 8] = used_new;
      if (used_new) low = middle;
      else high = middle;
    end
    switch_at = high;

    // the fit start edge itself and one edge either side
    for (int offset = switch_at - 2; offset <= switch_at + 1; offset++) begin
      if (sweep_result[offset + 8] < 0) begin
        commit_point(offset, used_new, actual);
        sweep_result[actual + 8] = used_new;
      end
    end
    for (int i = 0; i < 56; i++) begin
      if (sweep_result[i] >= 0 && (sweep_result[i] == 1) != (i - 8 < switch_at)) begin
        fail($sformatf("COMMIT %0d edges after the last beat: set not used as ordered", i - 8));
      end
    end
    $display("fit start sampled the committed set %0d edges after the last beat", switch_at);
    core_wait(40);
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================
  int pulse_previous [0:7];

  task automatic run_reset_core();
    int first_edge;
    watchdog_cycles = 900_000;
    apply_config("c_one");
    core_wait(20);

    // mid-field, then a field whose first beat waits through the reset
    load_field("f_pan");
    fork
      send_beats(0, vec_len);
      begin
        core_wait(random_range(3000, 5000));
        reset_pins(1'b1, 1'b0, CORE_MIN, 0, period_ns * (0.15 + 0.7 * (random_word() % 100) / 100.0));
      end
    join
    if (!vec_aborted) fail("the field ended before the core reset");
    expect_frame("f_sat", "c_one");
    load_field("f_sat");
    send_beats(0, 1);
    first_edge = last_edge();
    if (first_edge != core_release_edge) fail($sformatf("first beat after the core reset taken %0d edges after the release", first_edge - core_release_edge));
    send_beats(1, vec_len);
    vec_idle();
    wait_all_frames(100_000);
    one_pass_header = last_header_delay;
    one_pass_fit = last_fit_cycles;
    read_all_registers();

    // mid-frame on the result port
    expect_frame("f_pan", "c_one");
    send_field_idle("f_pan");
    while (res_beat < 500) core_edge();
    fork
      reset_pins(1'b1, 1'b0, CORE_MIN, 0, period_ns * 0.3);
      begin
        cfg_edge();
        axi_read(12'h008);
      end
    join
    expect_frame("f_pan2", "c_one");
    send_field_idle("f_pan2");
    wait_all_frames(100_000);

    // partial field, idle until the writer's gate closes, reset in idle
    load_field("f_pan");
    send_beats(0, 3000);
    vec_idle();
    core_wait(400);
    reset_pins(1'b1, 1'b0, CORE_MIN, 0, period_ns * 0.6);
    wait_core_release();
    core_wait(200);
    fit_field("f_pan", "c_one");
    read_all_registers();

    // core reset on each edge around a COMMIT: the committed set stays
    for (int step = 0; step < 6; step++) begin
      write_shadow(step % 2 == 0 ? "c_alt" : "c_six");
      cfg_edge();
      fork
        core_reset_after(write_latency + step - 3, CORE_MIN);
        begin
          core_wait(2);
          commit();
        end
      join
      core_wait(10);
      read_all_registers();
    end
    apply_config("c_one");
    fit_field("f_pan2", "c_one");

    // core reset on each edge around the fit-done event
    for (int step = 0; step < 6; step++) begin
      clear_status();
      axi_read(12'h080);
      pulse_previous[0] = last_read_data;
      expect_frame(step % 2 == 0 ? "f_pan" : "f_pan2", "c_one");
      pulse_previous[1] = expected_beat((exp_pushed - 1) % QDEPTH, 0, 1)[31:0];
      send_field_idle(step % 2 == 0 ? "f_pan" : "f_pan2");
      core_reset_after(one_pass_header + step - 8, CORE_MIN);
      core_wait(20);
      read_status();
      pulse_previous[2] = last_read_data;
      axi_read(12'h080);
      if (pulse_previous[2][FIT_DONE] && last_read_data != pulse_previous[1]) begin
        fail($sformatf("step %0d: FIT_DONE set but MODEL[0] %h, the fit gave %h", step, last_read_data, pulse_previous[1]));
      end
      if (!pulse_previous[2][FIT_DONE] && last_read_data != pulse_previous[0]) begin
        fail($sformatf("step %0d: MODEL[0] %h renewed from %h without FIT_DONE", step, last_read_data, pulse_previous[0]));
      end
      axi_read(12'h044);
      axi_read(12'h040);
    end
    fit_field("f_sat", "c_one");
    core_wait(40);
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: reset_cfg
  // ==========================================================================
  task automatic run_reset_cfg();
    int accepted;
    watchdog_cycles = 900_000;
    apply_config("c_one");
    axi_write(12'h00C, 32'h1F, 4'hF);
    axi_read(12'h00C);

    // a write cut by the reset, and a write waiting through it
    cfg_edge();
    fork
      axi_write(12'h020, 32'h1234, 4'hF);
      reset_pins(1'b0, 1'b1, 0, CFG_MIN, period_ns * 0.5);
    join
    cfg_awaddr <= 12'h024;
    cfg_wdata <= 32'h0000_0777;
    cfg_wstrb <= 4'hF;
    cfg_awvalid <= 1'b1;
    cfg_wvalid <= 1'b1;
    wait_cfg_release();
    while (!(s_cfg_awready === 1'b1 && s_cfg_wready === 1'b1)) cfg_edge();
    accepted = last_edge();
    cfg_awvalid <= 1'b0;
    cfg_wvalid <= 1'b0;
    if (accepted - cfg_release_edge > write_latency - 2) begin
      fail($sformatf("write after the cfg reset taken %0d edges after the release, %0d in normal operation",
                     accepted - cfg_release_edge, write_latency - 2));
    end
    while (!(s_cfg_bvalid === 1'b1 && s_cfg_bready === 1'b1)) cfg_edge();
    read_all_registers();

    // a response held by bready low
    bready_stall = 100;
    cfg_edge();
    fork
      axi_write(12'h010, 32'h2, 4'hF);
      begin
        cfg_wait(3);
        reset_pins(1'b0, 1'b1, 0, CFG_MIN, period_ns * 1.2);
      end
    join
    bready_stall = 0;
    wait_cfg_release();
    read_all_registers();

    // a read cut by the reset, and a read waiting through it
    cfg_edge();
    fork
      axi_read(12'h000);
      reset_pins(1'b0, 1'b1, 0, CFG_MIN, period_ns * 0.25);
    join
    cfg_araddr <= 12'h000;
    cfg_arvalid <= 1'b1;
    wait_cfg_release();
    while (s_cfg_arready !== 1'b1) cfg_edge();
    accepted = last_edge();
    cfg_arvalid <= 1'b0;
    if (accepted - cfg_release_edge > read_latency - 2) begin
      fail($sformatf("read after the cfg reset taken %0d edges after the release, %0d in normal operation",
                     accepted - cfg_release_edge, read_latency - 2));
    end
    while (!(s_cfg_rvalid === 1'b1 && s_cfg_rready === 1'b1)) cfg_edge();

    // read data held by rready low
    rready_stall = 100;
    cfg_edge();
    fork
      axi_read(12'h014);
      begin
        cfg_wait(3);
        reset_pins(1'b0, 1'b1, 0, CFG_MIN, period_ns * 0.7);
      end
    join
    rready_stall = 0;
    wait_cfg_release();
    read_all_registers();

    // cfg reset during a fit: the fit keeps its set, later fits take the defaults
    apply_config("c_one");
    expect_frame("f_pan", "c_one");
    send_field_idle("f_pan");
    core_wait(2000);
    cfg_reset_after(0, CFG_MIN);
    rearm_fit_events();
    read_all_registers();
    wait_all_frames(100_000);
    fit_field("f_reject", "c_default");
    core_wait(40);
    read_all_registers();
    clear_status();

    // cfg reset on each edge around a COMMIT: the defaults return
    for (int step = 0; step < 6; step++) begin
      write_shadow("c_six");
      cfg_edge();
      fork
        cfg_reset_after(write_latency + step - 3, CFG_MIN);
        begin
          core_wait(2);
          commit();
        end
      join
      read_all_registers();
    end

    // cfg reset on each edge around the fit-done event
    apply_config("c_one");
    fit_field("f_pan2", "c_one");
    one_pass_header = last_header_delay;
    for (int step = 0; step < 6; step++) begin
      apply_config("c_one");
      expect_frame(step % 2 == 0 ? "f_pan" : "f_pan2", "c_one");
      send_field_idle(step % 2 == 0 ? "f_pan" : "f_pan2");
      cfg_reset_after(one_pass_header + step - 10, CFG_MIN);
      wait_all_frames(100_000);
      core_wait(20);
      read_status();
      axi_read(12'h080);
      if (last_read_data == 32'd0) begin
        if (st_must[FIT_DONE]) fail("FIT_DONE must be set");
      end
      axi_read(12'h044);
      axi_read(12'h040);
    end
    core_wait(40);
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: reset_both
  // ==========================================================================
  task automatic run_reset_both();
    int length;
    int resets;
    watchdog_cycles = 900_000;
    apply_config("c_one");
    fit_field("f_pan", "c_one");

    // both resets in full traffic: a frame leaving, a field arriving, AXI reads
    for (int step = 0; step < 3; step++) begin
      apply_config("c_one");
      expect_frame(step % 2 == 0 ? "f_pan2" : "f_pan", "c_one");
      send_field_idle(step % 2 == 0 ? "f_pan2" : "f_pan");
      while (res_beat < 100 + 300 * step) core_edge();
      load_field("f_sat");
      length = CORE_MIN + (step == 0 ? 0 : random_range(0, 12));
      resets = cfg_reset_count;
      fork
        send_beats(0, vec_len);
        begin
          core_wait(random_range(200, 400));
          reset_pins(1'b1, 1'b1, length, length / 2 + (step == 0 ? 0 : 4),
                     period_ns * (0.15 + 0.7 * (random_word() % 100) / 100.0));
        end
        begin
          while (cfg_reset_count == resets) begin
            cfg_edge();
            axi_read(12'h000);
          end
        end
      join
      if (!vec_aborted) fail("the field ended before the reset");
      vec_idle();
      wait_core_release();
      wait_cfg_release();
      read_all_registers();
    end

    // first transfers on every port at the release
    cfg_edge();
    cfg_arvalid <= 1'b1;
    cfg_araddr <= 12'h050;
    fork
      reset_pins(1'b1, 1'b1, 2 * CFG_MIN, CFG_MIN, period_ns * 0.4);
      begin
        core_wait(4);
        expect_frame("f_reject", "c_default");
        load_field("f_reject");
        send_beats(0, 1);
        if (last_edge() != core_release_edge) fail("first beat after both resets not taken in the first cycle");
        send_beats(1, vec_len);
        vec_idle();
      end
      begin
        while (s_cfg_arready !== 1'b1 || cfg_in_reset) cfg_edge();
        cfg_arvalid <= 1'b0;
        if (last_edge() - cfg_release_edge > read_latency - 2) fail("read after both resets not taken at the first chance");
      end
    join
    wait_all_frames(100_000);

    // the cfg reset ends first, then the core reset
    cfg_edge();
    fork
      reset_pins(1'b0, 1'b1, 0, CFG_MIN, period_ns * 0.9);
      begin
        core_wait(3);
        reset_pins(1'b1, 1'b0, 3 * CORE_MIN, 0, period_ns * 0.2);
      end
    join
    wait_core_release();
    apply_config("c_one");
    fit_field("f_sat", "c_one");
    core_wait(40);
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  task automatic run_backpressure();
    watchdog_cycles = 600_000;
    apply_config("c_one");
    core_wait(20);

    // random s_res_tready, random gaps on the vector stream
    ready_percent = 50;
    gap_mode = GAP_SHORT;
    expect_frame("f_pan", "c_one");
    expect_frame("f_pan2", "c_one");
    expect_frame("f_sat", "c_one");
    send_field("f_pan");
    send_field("f_pan2");
    send_field_idle("f_sat");
    wait_all_frames(300_000);
    ready_percent = 7;
    fit_field("f_four", "c_one");

    // a held frame keeps the next fit's final pass off the weight RAM
    ready_percent = 100;
    gap_mode = GAP_NONE;
    ready_hold = 1'b1;
    expect_frame("f_pan2", "c_one");
    expect_frame("f_pan", "c_one");
    send_field("f_pan2");
    send_field_idle("f_pan");
    core_wait(60_000);
    ready_hold = 1'b0;
    ready_percent = 30;
    wait_all_frames(200_000);
    ready_percent = 100;
    core_wait(40);
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  task automatic same_cycle_access(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    cfg_edge();
    fork
      axi_write(addr, data, strb);
      axi_read(addr);
    join
  endtask

  // A second write is offered at once after the first is accepted, with
  // cfg_bready low, and must wait until the first response has been taken.
  task automatic write_behind_response(input logic [11:0] first_addr, input logic [31:0] first_data,
                                       input logic [11:0] second_addr, input logic [31:0] second_data);
    int guard;
    bready_stall = 100;
    cfg_edge();
    cfg_awaddr <= first_addr;
    cfg_wdata <= first_data;
    cfg_wstrb <= 4'hF;
    cfg_awvalid <= 1'b1;
    cfg_wvalid <= 1'b1;
    guard = 0;
    do begin
      cfg_edge();
      guard++;
    end while (!(s_cfg_awready === 1'b1 && s_cfg_wready === 1'b1) && guard < 64);
    if (guard >= 64) fail($sformatf("write to %h not accepted", first_addr));
    cfg_awaddr <= second_addr;
    cfg_wdata <= second_data;
    for (int i = 0; i < 12; i++) begin
      cfg_edge();
      if (s_cfg_awready !== 1'b0 || s_cfg_wready !== 1'b0) begin
        fail($sformatf("write to %h accepted while the response to %h waited for cfg_bready", second_addr, first_addr));
      end
    end
    bready_stall = 0;
    guard = 0;
    do begin
      cfg_edge();
      guard++;
    end while (!(s_cfg_awready === 1'b1 && s_cfg_wready === 1'b1) && guard < 64);
    cfg_awvalid <= 1'b0;
    cfg_wvalid <= 1'b0;
    if (guard >= 64) fail($sformatf("write to %h not accepted after the pending response", second_addr));
    guard = 0;
    while (!(s_cfg_bvalid === 1'b1 && s_cfg_bready === 1'b1) && guard < 256) begin
      cfg_edge();
      guard++;
    end
  endtask

  // the same for a second read while cfg_rready is low
  task automatic read_behind_response(input logic [11:0] first_addr, input logic [11:0] second_addr);
    int guard;
    rready_stall = 100;
    cfg_edge();
    cfg_araddr <= first_addr;
    cfg_arvalid <= 1'b1;
    guard = 0;
    do begin
      cfg_edge();
      guard++;
    end while (s_cfg_arready !== 1'b1 && guard < 64);
    if (guard >= 64) fail($sformatf("read of %h not accepted", first_addr));
    cfg_araddr <= second_addr;
    for (int i = 0; i < 12; i++) begin
      cfg_edge();
      if (s_cfg_arready !== 1'b0) begin
        fail($sformatf("read of %h accepted while the data of %h waited for cfg_rready", second_addr, first_addr));
      end
    end
    rready_stall = 0;
    guard = 0;
    do begin
      cfg_edge();
      guard++;
    end while (s_cfg_arready !== 1'b1 && guard < 64);
    cfg_arvalid <= 1'b0;
    if (guard >= 64) fail($sformatf("read of %h not accepted after the pending data", second_addr));
    guard = 0;
    while (!(s_cfg_rvalid === 1'b1 && s_cfg_rready === 1'b1) && guard < 256) begin
      cfg_edge();
      guard++;
    end
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [0:25];
    logic [11:0] address;
    logic [11:0] read_only [0:7];
    watchdog_cycles = 400_000;

    // values after reset
    read_all_registers();

    // unmapped addresses
    unmapped[0] = 12'h018;
    unmapped[1] = 12'h01C;
    unmapped[2] = 12'h038;
    unmapped[3] = 12'h03C;
    unmapped[4] = 12'h048;
    unmapped[5] = 12'h04C;
    unmapped[6] = 12'h058;
    unmapped[7] = 12'h05C;
    unmapped[8] = 12'h078;
    unmapped[9] = 12'h07C;
    unmapped[10] = 12'h0A0;
    unmapped[11] = 12'h110;
    unmapped[12] = 12'h810;
    unmapped[13] = 12'hFFC;

    // unaligned addresses inside the map
    unmapped[14] = 12'h001;
    unmapped[15] = 12'h006;
    unmapped[16] = 12'h009;
    unmapped[17] = 12'h00E;
    unmapped[18] = 12'h011;
    unmapped[19] = 12'h017;
    unmapped[20] = 12'h021;
    unmapped[21] = 12'h026;
    unmapped[22] = 12'h037;
    unmapped[23] = 12'h042;
    unmapped[24] = 12'h063;
    unmapped[25] = 12'h08D;
    for (int i = 0; i < 26; i++) begin
      axi_write(unmapped[i], random_word(), 4'hF);
      axi_read(unmapped[i]);
    end
    read_all_registers();

    // read-only registers ignore writes
    read_only[0] = 12'h000;
    read_only[1] = 12'h040;
    read_only[2] = 12'h044;
    read_only[3] = 12'h050;
    read_only[4] = 12'h054;
    read_only[5] = 12'h060;
    read_only[6] = 12'h074;
    read_only[7] = 12'h09C;
    for (int i = 0; i < 8; i++) begin
      axi_write(read_only[i], random_word(), 4'hF);
      axi_read(read_only[i]);
    end

    // a second request while the first response is held
    write_behind_response(12'h014, 32'h0000_0021, 12'h024, 32'h0000_0BCD);
    write_behind_response(12'h00C, 32'h0000_0000, 12'h0A4, 32'h0000_0003);
    read_behind_response(12'h024, 12'h014);
    read_behind_response(12'h0A8, 12'h000);
    read_all_registers();

    // byte strobes and random values on the RW registers
    bready_stall = 30;
    rready_stall = 30;
    for (int i = 0; i < 120; i++) begin
      case (random_word() % 4)
        0: address = 12'h00C;
        1: address = 12'h010;
        2: address = 12'h014;
        default: address = 12'h020 + 12'(4 * (random_word() % 6));
      endcase
      axi_write(address, random_word(), 4'(random_word()));
      axi_read(address);
    end
    bready_stall = 0;
    rready_stall = 0;
    axi_write(12'h00C, 32'd0, 4'hF);
    clear_status();

    // COMMIT checks on random sets, zero thresholds beyond PASSES included
    for (int i = 0; i < 40; i++) begin
      axi_write(12'h010, random_word() % 8, 4'hF);
      for (int p = 0; p < 6; p++) begin
        axi_write(12'h020 + 12'(4 * p), random_word() % 5 == 0 ? 32'd0 : random_word(), 4'(random_word() | 1));
      end
      commit();
      axi_read(12'h050);
      axi_read(12'h054);
      for (int p = 0; p < 6; p++) axi_read(12'h060 + 12'(4 * p));
      axi_read(12'h008);
      if (i % 3 == 0) clear_status();
    end
    read_all_registers();

    // W1C: zeros keep, ones clear
    apply_config("c_bad_passes");
    axi_write(12'h008, 32'hFFFF_FFEF, 4'hF);
    read_status();
    axi_write(12'h008, 32'h0000_0010, 4'hE);
    read_status();
    clear_status();
    read_status();

    // interrupt on every sticky bit
    axi_write(12'h00C, 32'h10, 4'hF);
    apply_config("c_bad_zero");
    cfg_wait(3);
    axi_write(12'h00C, 32'h0F, 4'hF);
    cfg_wait(3);
    axi_write(12'h00C, 32'h1F, 4'hF);
    clear_status();
    cfg_wait(3);
    apply_config("c_bad_passes");
    axi_write(12'h00C, 32'h0, 4'h0);
    cfg_wait(3);
    clear_status();

    // reads and writes on one edge see the old value
    same_cycle_access(12'h014, 32'h0000_00A5, 4'hF);
    same_cycle_access(12'h020, 32'h0000_1357, 4'h3);
    same_cycle_access(12'h00C, 32'h0000_001F, 4'h1);
    same_cycle_access(12'h000, 32'h0, 4'hF);
    same_cycle_access(12'h0A0, 32'h5, 4'hF);
    axi_read(12'h014);
    axi_read(12'h020);

    // live bits and fit results, with every interrupt enabled
    apply_config("c_one");
    clear_status();
    expect_frame("f_pan", "c_one");
    expect_frame("f_sat", "c_one");
    send_field("f_pan");
    vec_idle();
    core_wait(300);
    live_care = 3'b111;
    live_value = 3'b011;
    read_status();
    load_field("f_sat");
    send_beats(0, 1000);
    vec_idle();
    live_value = 3'b111;
    read_status();
    live_care = 3'b000;
    send_beats(1000, vec_len);
    vec_idle();
    wait_all_frames(100_000);
    core_wait(40);
    read_all_registers();
    fit_field("f_three", "c_one");
    core_wait(40);
    read_all_registers();
    clear_status();
    read_all_registers();
  endtask

  // ==========================================================================
  // Run: ram_test_enable
  // ==========================================================================
  localparam int TEST_WINDOW = 64;
  localparam int IDLE_WINDOW = 200;

  // Holds the given test enable high for TEST_WINDOW edges from an idle cycle.
  // Every gate must pass each of these edges, RAM pins included, and none of
  // the edges that follow while the core stays idle.
  task automatic test_enable_window(input string name, input bit test, input bit shift);
    int unsigned start [douz_gme_gates::GATES];
    int unsigned count;
    int          ce_low [douz_gme_gates::GATES];
    string       counts;
    for (int g = 0; g < douz_gme_gates::GATES; g++) begin
      start[g] = g < douz_gme_gates::ROOT_GATES ? douz_gme_gates::edges[g] : douz_gme_gates::ram_edges[g];
      ce_low[g] = 0;
    end

    test_mode = test;
    scan_en = shift;
    for (int i = 0; i < TEST_WINDOW; i++) begin
      for (int g = douz_gme_gates::ROOT_GATES; g < douz_gme_gates::GATES; g++) begin
        if (douz_gme_gates::ram_enable[g] !== 1'b1) ce_low[g]++;
      end
      core_edge();
    end
    test_mode = 1'b0;
    scan_en = 1'b0;

    counts = "";
    for (int g = 0; g < douz_gme_gates::GATES; g++) begin
      count = (g < douz_gme_gates::ROOT_GATES ? douz_gme_gates::edges[g] : douz_gme_gates::ram_edges[g]) - start[g];
      if (count != TEST_WINDOW) begin
        fail($sformatf("%s: %0d rising edges in %0d clk_core cycles with %s high, expected %0d",
                       gate_label(g), count, TEST_WINDOW, name, TEST_WINDOW));
      end
      if (g >= douz_gme_gates::ROOT_GATES) begin
        counts = {counts, g == douz_gme_gates::ROOT_GATES ? "" : ", ",
                  $sformatf("%s %0d (ce_in low at %0d)", douz_gme_gates::gate_name(g), count, ce_low[g])};
      end
    end
    $display("RAM clock gate edges with %s high, expected %0d each: %s", name, TEST_WINDOW, counts);

    gate_window_open();
    core_wait(IDLE_WINDOW);
    gate_window_close({"the idle window after ", name});
  endtask

  task automatic run_ram_test_enable();
    watchdog_cycles = 100_000;
    if (!rams_seen) begin
      fail("test mode of the RAM clock gates not checked: a gate or RAM monitor is missing");
      return;
    end
    apply_config("c_one");
    core_wait(100);

    // each test enable alone, from idle
    test_enable_window("test_mode", 1'b1, 1'b0);
    test_enable_window("scan_en", 1'b0, 1'b1);

    // Both domains are reset before functional use, as after a scan test,
    // which leaves chain data in every register.
    reset_pins(1'b1, 1'b1, CORE_MIN, CFG_MIN, period_ns * 0.5);
    wait_core_release();
    wait_cfg_release();

    // every RAM clocked at its accesses again
    apply_config("c_one");
    fit_field("f_pan", "c_one");
    core_wait(40);
  endtask

endmodule
