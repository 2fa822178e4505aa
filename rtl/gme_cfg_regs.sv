// ============================================================================
// gme_cfg_regs.sv  AXI4-Lite register file and core crossings
// ============================================================================

module gme_cfg_regs (
  input  logic         clk_cfg,
  input  logic         rst_cfg,
  input  logic         rst_cfg_port,
  input  logic         clk_core,
  input  logic         rst_core,

  // AXI4-Lite slave
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq,

  // Committed set
  output logic [2:0]   c_passes,
  output logic [7:0]   c_tex_min,
  output logic [95:0]  c_thresh,

  // Core events, one clk_core cycle each
  input  logic         fit_done,
  input  logic         fit_fail,
  input  logic         field_short,
  input  logic         field_long,

  // Core state and results, held stable by the core
  input  logic         fit_busy,
  input  logic [1:0]   half_used,
  input  logic [191:0] model,
  input  logic [1:0]   cause_status,
  input  logic [2:0]   cause_passes,
  input  logic [12:0]  cause_inliers,
  input  logic [15:0]  fit_count
);

  localparam logic [31:0] ID_VALUE = 32'h474d_0100;

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_CTRL       = 12'h004;
  localparam logic [11:0] A_STATUS     = 12'h008;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h00c;
  localparam logic [11:0] A_PASSES     = 12'h010;
  localparam logic [11:0] A_TEX_MIN    = 12'h014;
  localparam logic [11:0] A_LAST_CAUSE = 12'h040;
  localparam logic [11:0] A_FIT_COUNT  = 12'h044;
  localparam logic [11:0] A_C_PASSES   = 12'h050;
  localparam logic [11:0] A_C_TEX_MIN  = 12'h054;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [95:0] THRESH_RESET = {16'd256, 16'd256, 16'd512, 16'd1024, 16'd2048, 16'd4096};

  logic [3:0]   event_core;
  logic [3:0]   event_hold1;
  logic [3:0]   event_hold2;
  logic [3:0]   event_cfg;

  logic         write_ready;
  logic         write_fire;
  logic         read_ready;
  logic         read_fire;
  logic         write_response;
  logic         read_response;
  logic         port_open;

  logic [2:0]   passes;
  logic [7:0]   tex_min;
  logic [95:0]  thresh;
  logic [4:0]   status;
  logic [4:0]   status_set;
  logic [4:0]   status_clear;
  logic [4:0]   irq_enable;
  logic [191:0] model_copy;
  logic [17:0]  cause_copy;
  logic [15:0]  count_copy;

  logic         write_passes;
  logic         write_tex_min;
  logic         write_irq_enable;
  logic         write_status;
  logic         commit;
  logic         commit_valid;
  logic [5:0]   thresh_zero;
  logic         write_thresh_any;
  logic         write_read_only;
  logic         write_mapped;

  logic [31:0]  read_value;
  logic         read_mapped;

  // ==========================================================================
  // Core events held for two core cycles (clk_core)
  // ==========================================================================

  // clk_cfg rises with every second clk_core edge, so a two-cycle pulse is
  // sampled by exactly one clk_cfg edge.
  assign event_core = {field_long, field_short, fit_fail, fit_done};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      event_hold1 <= 4'd0;
      event_hold2 <= 4'd0;
    end else begin
      event_hold1 <= event_core;
      event_hold2 <= event_hold1;
    end
  end

  assign event_cfg = event_hold1 | event_hold2;

  // ==========================================================================
  // AXI4-Lite handshakes (clk_cfg)
  // ==========================================================================

  assign port_open   = ~rst_cfg_port & ~rst_cfg;
  assign cfg_awready = write_ready & port_open;
  assign cfg_wready  = write_ready & port_open;
  assign cfg_arready = read_ready & port_open;
  assign cfg_bvalid  = write_response & port_open;
  assign cfg_rvalid  = read_response & port_open;
  assign write_fire  = cfg_awready & cfg_awvalid & cfg_wvalid;
  assign read_fire   = cfg_arready & cfg_arvalid;

  // awready and wready rise together once both valids are up and no
  // response is pending
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= cfg_awvalid & cfg_wvalid & ~write_ready & ~write_response;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      write_response <= 1'b0;
    end else if (write_fire) begin
      write_response <= 1'b1;
    end else if (cfg_bready) begin
      write_response <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (write_fire) begin
      cfg_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= cfg_arvalid & ~read_ready & ~read_response;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      read_response <= 1'b0;
    end else if (read_fire) begin
      read_response <= 1'b1;
    end else if (cfg_rready) begin
      read_response <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (read_fire) begin
      cfg_rdata <= read_value;
      cfg_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================

  assign write_passes     = write_fire & (cfg_awaddr == A_PASSES);
  assign write_tex_min    = write_fire & (cfg_awaddr == A_TEX_MIN);
  assign write_irq_enable = write_fire & (cfg_awaddr == A_IRQ_ENABLE);
  assign write_status     = write_fire & (cfg_awaddr == A_STATUS) & cfg_wstrb[0];
  assign commit           = write_fire & (cfg_awaddr == A_CTRL) & cfg_wstrb[0] & cfg_wdata[0];
  assign write_thresh_any = (cfg_awaddr[11:5] == 7'h01) & (cfg_awaddr[4:2] < 3'd6) & (cfg_awaddr[1:0] == 2'd0);

  always_comb begin
    write_read_only = 1'b0;
    case (cfg_awaddr)
      A_ID, A_LAST_CAUSE, A_FIT_COUNT, A_C_PASSES, A_C_TEX_MIN: begin
        write_read_only = 1'b1;
      end
      default: begin
        write_read_only = 1'b0;
      end
    endcase
    if ((cfg_awaddr[11:5] == 7'h03) & (cfg_awaddr[4:2] < 3'd6) & (cfg_awaddr[1:0] == 2'd0)) begin
      write_read_only = 1'b1;
    end
    if ((cfg_awaddr[11:5] == 7'h04) & (cfg_awaddr[1:0] == 2'd0)) begin
      write_read_only = 1'b1;
    end
  end

  assign write_mapped = write_read_only | write_thresh_any
                      | (cfg_awaddr == A_CTRL) | (cfg_awaddr == A_STATUS)
                      | (cfg_awaddr == A_IRQ_ENABLE) | (cfg_awaddr == A_PASSES)
                      | (cfg_awaddr == A_TEX_MIN);

  // ==========================================================================
  // Shadow set
  // ==========================================================================

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      passes <= 3'd4;
    end else if (write_passes & cfg_wstrb[0]) begin
      passes <= cfg_wdata[2:0];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      tex_min <= 8'd16;
    end else if (write_tex_min & cfg_wstrb[0]) begin
      tex_min <= cfg_wdata[7:0];
    end
  end

  for (genvar p = 0; p < 6; p++) begin : g_thresh
    logic write_this;

    assign write_this = write_fire & write_thresh_any & (cfg_awaddr[4:2] == 3'(p));

    for (genvar b = 0; b < 2; b++) begin : g_byte
      always_ff @(posedge clk_cfg) begin
        if (rst_cfg) begin
          thresh[16*p+8*b +: 8] <= THRESH_RESET[16*p+8*b +: 8];
        end else if (write_this & cfg_wstrb[b]) begin
          thresh[16*p+8*b +: 8] <= cfg_wdata[8*b +: 8];
        end
      end
    end

    assign thresh_zero[p] = (thresh[16*p +: 16] == 16'd0) & (3'(p) < passes);
  end

  // ==========================================================================
  // Committed set
  // ==========================================================================

  assign commit_valid = (passes != 3'd0) & (passes < 3'd7) & (thresh_zero == 6'd0);

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      c_passes  <= 3'd4;
      c_tex_min <= 8'd16;
      c_thresh  <= THRESH_RESET;
    end else if (commit & commit_valid) begin
      c_passes  <= passes;
      c_tex_min <= tex_min;
      c_thresh  <= thresh;
    end
  end

  // ==========================================================================
  // Status, interrupt and fit results
  // ==========================================================================

  assign status_set   = {commit & ~commit_valid, event_cfg[3:0]};
  assign status_clear = write_status ? cfg_wdata[4:0] : 5'd0;

  // A set and a clear in one cycle leave the bit set
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      status <= 5'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      irq_enable <= 5'd0;
    end else if (write_irq_enable & cfg_wstrb[0]) begin
      irq_enable <= cfg_wdata[4:0];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= |(status & irq_enable);
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      model_copy <= 192'd0;
      cause_copy <= 18'd0;
      count_copy <= 16'd0;
    end else if (event_cfg[0]) begin
      model_copy <= model;
      cause_copy <= {cause_inliers, cause_passes, cause_status};
      count_copy <= fit_count;
    end
  end

  // ==========================================================================
  // Read decode
  // ==========================================================================

  always_comb begin
    read_value  = 32'd0;
    read_mapped = 1'b1;
    case (cfg_araddr)
      A_ID: begin
        read_value = ID_VALUE;
      end
      A_CTRL: begin
        read_value = 32'd0;
      end
      A_STATUS: begin
        read_value = {21'd0, half_used, fit_busy, 3'd0, status};
      end
      A_IRQ_ENABLE: begin
        read_value = {27'd0, irq_enable};
      end
      A_PASSES: begin
        read_value = {29'd0, passes};
      end
      A_TEX_MIN: begin
        read_value = {24'd0, tex_min};
      end
      A_LAST_CAUSE: begin
        read_value = {3'd0, cause_copy[17:5], 11'd0, cause_copy[4:0]};
      end
      A_FIT_COUNT: begin
        read_value = {16'd0, count_copy};
      end
      A_C_PASSES: begin
        read_value = {29'd0, c_passes};
      end
      A_C_TEX_MIN: begin
        read_value = {24'd0, c_tex_min};
      end
      default: begin
        read_mapped = 1'b0;
      end
    endcase
    if ((cfg_araddr[1:0] == 2'd0) & (cfg_araddr[4:2] < 3'd6)) begin
      if (cfg_araddr[11:5] == 7'h01) begin
        read_value  = {16'd0, thresh[16*cfg_araddr[4:2] +: 16]};
        read_mapped = 1'b1;
      end
      if (cfg_araddr[11:5] == 7'h03) begin
        read_value  = {16'd0, c_thresh[16*cfg_araddr[4:2] +: 16]};
        read_mapped = 1'b1;
      end
    end
    if ((cfg_araddr[11:5] == 7'h04) & (cfg_araddr[1:0] == 2'd0)) begin
      read_value  = {{8{model_copy[24*cfg_araddr[4:2] + 23]}}, model_copy[24*cfg_araddr[4:2] +: 24]};
      read_mapped = 1'b1;
    end
  end

endmodule
