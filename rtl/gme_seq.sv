// ============================================================================
// gme_seq.sv  Fit and pass sequencer, root clock-gate enables
// ============================================================================

module gme_seq #(
  parameter int LANES   = 12,
  parameter int LAT_ACC = 30
) (
  input  logic        clk,
  input  logic        rst,

  // Committed set
  input  logic [2:0]  c_passes,
  input  logic [7:0]  c_tex_min,
  input  logic [95:0] c_thresh,

  // Field buffer
  input  logic        full_any,
  output logic        fit_start,
  output logic        half_release,
  output logic        read_start,
  input  logic        read_last,

  // Solver
  output logic        op_start,
  output logic [1:0]  op_code,
  output logic [15:0] thr,
  input  logic        op_done,
  input  logic [1:0]  fail_status,

  // Pass controls
  output logic [7:0]  tex_min,
  output logic [23:0] thresh_t2,
  output logic        count_clear,
  output logic        acc_clear,
  output logic        map_enable,

  // Result frame
  input  logic        res_busy,
  output logic        frame_start,
  output logic [1:0]  frame_status,
  output logic [2:0]  frame_passes,
  output logic        frame_map_valid,
  output logic [15:0] fit_count,

  // Root clock-gate enables
  output logic        pipe_gate_en,
  output logic        solver_gate_en,
  output logic        result_gate_en,

  // Status
  output logic        fit_busy,
  output logic        fit_done,
  output logic        fit_fail
);

  localparam int K     = (LANES == 12) ? 2 : 3;
  localparam int DRAIN = LAT_ACC + K + 2;

  localparam logic [1:0] OP_RECIP    = 2'd0;
  localparam logic [1:0] OP_IDENTITY = 2'd1;
  localparam logic [1:0] OP_SOLVE    = 2'd2;

  typedef enum logic [2:0] {
    S_IDLE,
    S_IDENTITY,
    S_RECIP,
    S_WAIT_FRAME,
    S_READ,
    S_DRAIN,
    S_SOLVE,
    S_FINISH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  passes;
  logic [95:0] thresh_set;
  logic [2:0]  pass_index;
  logic [2:0]  pass_index_next;
  logic        final_pass;
  logic [5:0]  drain_count;
  logic        frame_busy;
  logic        solver_running;
  logic        start_recip;
  logic        start_read;
  logic        start_solve;
  logic        start_fit;
  logic        finish;
  logic        stop_early;

  // ==========================================================================
  // Fit state
  // ==========================================================================

  assign final_pass = ({1'b0, pass_index} + 4'd1 == {1'b0, passes});
  assign frame_busy = frame_start | res_busy;
  assign stop_early = op_done & (fail_status != 2'd0);

  always_comb begin
    state_next  = state;
    start_fit   = 1'b0;
    start_recip = 1'b0;
    start_read  = 1'b0;
    start_solve = 1'b0;
    finish      = 1'b0;
    case (state)
      S_IDLE: begin
        if (full_any) begin
          start_fit  = 1'b1;
          state_next = S_IDENTITY;
        end
      end
      S_IDENTITY: begin
        if (op_done) begin
          start_recip = 1'b1;
          state_next  = S_RECIP;
        end
      end
      S_RECIP: begin
        if (op_done) begin
          if (final_pass & frame_busy) begin
            state_next = S_WAIT_FRAME;
          end else begin
            start_read = 1'b1;
            state_next = S_READ;
          end
        end
      end
      S_WAIT_FRAME: begin
        if (~frame_busy) begin
          start_read = 1'b1;
          state_next = S_READ;
        end
      end
      S_READ: begin
        if (read_last) begin
          state_next = S_DRAIN;
        end
      end
      S_DRAIN: begin
        if (drain_count == 6'd0) begin
          start_solve = 1'b1;
          state_next  = S_SOLVE;
        end
      end
      S_SOLVE: begin
        if (stop_early | (op_done & final_pass)) begin
          state_next = S_FINISH;
        end else if (op_done) begin
          start_recip = 1'b1;
          state_next  = S_RECIP;
        end
      end
      S_FINISH: begin
        if (~frame_busy) begin
          finish     = 1'b1;
          state_next = S_IDLE;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Committed set, sampled once per fit
  always_ff @(posedge clk) begin
    if (start_fit) begin
      passes     <= c_passes;
      tex_min    <= c_tex_min;
      thresh_set <= c_thresh;
    end
  end

  // Pass counter and the pass threshold
  always_comb begin
    pass_index_next = pass_index;
    if (start_fit) begin
      pass_index_next = 3'd0;
    end else if (start_recip & (state == S_SOLVE)) begin
      pass_index_next = pass_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    pass_index <= pass_index_next;
  end

  always_ff @(posedge clk) begin
    if (start_recip) begin
      thr <= thresh_set[16*pass_index_next +: 16];
    end
  end

  assign thresh_t2 = {thr, 8'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 6'd0;
    end else if (read_last & (state == S_READ)) begin
      drain_count <= 6'(DRAIN - 1);
    end else if (drain_count != 6'd0) begin
      drain_count <= drain_count - 6'd1;
    end
  end

  // ==========================================================================
  // Pulses to the units
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_start    <= 1'b0;
      half_release <= 1'b0;
      read_start   <= 1'b0;
      acc_clear    <= 1'b0;
      count_clear  <= 1'b0;
      op_start     <= 1'b0;
      frame_start  <= 1'b0;
      fit_done     <= 1'b0;
      fit_fail     <= 1'b0;
    end else begin
      fit_start    <= start_fit;
      half_release <= (read_last & (state == S_READ) & final_pass) | (stop_early & (state == S_SOLVE) & ~final_pass);
      read_start   <= start_read;
      acc_clear    <= start_read;
      count_clear  <= start_read;
      op_start     <= start_fit | start_recip | start_solve;
      frame_start  <= finish;
      fit_done     <= finish;
      fit_fail     <= finish & (frame_status != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (start_fit) begin
      op_code <= OP_IDENTITY;
    end else if (start_recip) begin
      op_code <= OP_RECIP;
    end else if (start_solve) begin
      op_code <= OP_SOLVE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_enable <= 1'b0;
    end else if (start_read) begin
      map_enable <= final_pass;
    end
  end

  // ==========================================================================
  // Frame contents and fit count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (state == S_SOLVE) begin
      frame_status    <= fail_status;
      frame_passes    <= pass_index + 3'd1;
      frame_map_valid <= final_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_count <= 16'd0;
    end else if (frame_start) begin
      fit_count <= fit_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_busy <= 1'b0;
    end else begin
      fit_busy <= (state_next != S_IDLE);
    end
  end

  // ==========================================================================
  // Root clock-gate enables
  // ==========================================================================

  // Every enable is forced open during reset, so that the registers behind
  // each gate see the synchronous reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      solver_running <= 1'b0;
    end else begin
      solver_running <= (start_fit | start_recip | start_solve) | (solver_running & ~op_done);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_gate_en   <= 1'b1;
      solver_gate_en <= 1'b1;
      result_gate_en <= 1'b1;
    end else begin
      pipe_gate_en   <= (state_next == S_READ) | (state_next == S_DRAIN);
      solver_gate_en <= (start_fit | start_recip | start_solve) | (solver_running & ~op_done);
      result_gate_en <= finish | frame_busy;
    end
  end

endmodule
