// ============================================================================
// gme_res_out.sv  Result stream master
// ============================================================================

module gme_res_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,

  // Frame request
  input  logic         frame_start,
  input  logic [15:0]  frame_sequence,
  input  logic [1:0]   frame_status,
  input  logic [2:0]   frame_passes,
  input  logic         frame_map_valid,
  input  logic [12:0]  inlier_count,
  input  logic [191:0] params,
  output logic         busy,

  // Weight RAM read port
  output logic         ram_ce,
  output logic [7:0]   ram_addr,
  input  logic [255:0] ram_rdata,

  // Result stream
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [63:0]  res_tdata,
  output logic         res_tlast,

  // Results of the last fit
  output logic [191:0] model,
  output logic [1:0]   cause_status,
  output logic [2:0]   cause_passes,
  output logic [12:0]  cause_inliers
);

  localparam logic [10:0] LAST_BEAT = 11'd1024;
  localparam logic [10:0] FIRST_MAP = 11'd5;

  logic [15:0] header_sequence;
  logic        header_map_valid;
  logic [10:0] issue_beat;
  logic [10:0] map_beat;
  logic        issued_all;
  logic        issue;
  logic        beat_valid;
  logic [10:0] beat_number;
  logic [1:0]  beat_slice;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [1:0]  fifo_count;
  logic [1:0]  fifo_count_popped;
  logic [1:0]  fifo_count_next;
  logic [63:0] fifo_data [3];
  logic [2:0]  fifo_last;
  logic        pop;

  // ==========================================================================
  // Frame header and model
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (frame_start) begin
      header_sequence  <= frame_sequence;
      header_map_valid <= frame_map_valid;
      cause_status     <= frame_status;
      cause_passes     <= frame_passes;
      cause_inliers    <= inlier_count;
      model            <= params;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (frame_start) begin
      busy <= 1'b1;
    end else if (pop & fifo_last[0]) begin
      busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Beat issue and weight RAM read
  // ==========================================================================

  // A beat is issued only if the skid buffer can take it and every beat in
  // flight, so the RAM read never depends on res_tready.
  assign issue    = busy & ~issued_all & ({1'b0, fifo_count} + {2'b00, beat_valid} < 3'd3);
  assign map_beat = issue_beat - FIRST_MAP;
  assign ram_ce   = issue & header_map_valid & (issue_beat >= FIRST_MAP);
  assign ram_addr = map_beat[9:2];

  always_ff @(posedge clk) begin
    if (frame_start) begin
      issue_beat <= 11'd0;
      issued_all <= 1'b0;
    end else if (issue) begin
      issue_beat <= issue_beat + 11'd1;
      issued_all <= (issue_beat == LAST_BEAT);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      beat_number <= issue_beat;
    end
  end

  // ==========================================================================
  // Beat contents
  // ==========================================================================

  assign beat_slice = beat_number[1:0] - 2'd1;
  assign beat_last  = (beat_number == LAST_BEAT);

  always_comb begin
    case (beat_number)
      11'd0: begin
        beat_data = {19'd0, cause_inliers, 7'd0, header_map_valid, 2'd0, cause_status, 1'b0, cause_passes, header_sequence};
      end
      11'd1: begin
        beat_data = {{8{model[47]}}, model[47:24], {8{model[23]}}, model[23:0]};
      end
      11'd2: begin
        beat_data = {{8{model[95]}}, model[95:72], {8{model[71]}}, model[71:48]};
      end
      11'd3: begin
        beat_data = {{8{model[143]}}, model[143:120], {8{model[119]}}, model[119:96]};
      end
      11'd4: begin
        beat_data = {{8{model[191]}}, model[191:168], {8{model[167]}}, model[167:144]};
      end
      default: begin
        beat_data = header_map_valid ? ram_rdata[64*beat_slice +: 64] : 64'd0;
      end
    endcase
  end

  // ==========================================================================
  // Skid buffer, head drives the port
  // ==========================================================================

  assign res_tvalid = (fifo_count != 2'd0) & ~rst_port & ~rst;
  assign res_tdata  = fifo_data[0];
  assign res_tlast  = fifo_last[0];
  assign pop        = res_tvalid & res_tready;

  assign fifo_count_popped = fifo_count - {1'b0, pop};
  assign fifo_count_next   = fifo_count_popped + {1'b0, beat_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_count_next;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic [63:0] shifted_data;
    logic        shifted_last;

    if (i < 2) begin : g_shift
      assign shifted_data = pop ? fifo_data[i+1] : fifo_data[i];
      assign shifted_last = pop ? fifo_last[i+1] : fifo_last[i];
    end else begin : g_tail
      assign shifted_data = fifo_data[i];
      assign shifted_last = fifo_last[i];
    end

    always_ff @(posedge clk) begin
      if (beat_valid & (fifo_count_popped == 2'(i))) begin
        fifo_data[i] <= beat_data;
      end else begin
        fifo_data[i] <= shifted_data;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        fifo_last[i] <= 1'b0;
      end else if (beat_valid & (fifo_count_popped == 2'(i))) begin
        fifo_last[i] <= beat_last;
      end else begin
        fifo_last[i] <= shifted_last;
      end
    end
  end

endmodule
