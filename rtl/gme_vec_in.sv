// ============================================================================
// gme_vec_in.sv  Vector stream slave and field writer
// ============================================================================

module gme_vec_in (
  input  logic        clk,
  input  logic        clk_writer,
  input  logic        rst,
  input  logic        rst_port,

  // Vector stream
  input  logic        vec_tvalid,
  output logic        vec_tready,
  input  logic [63:0] vec_tdata,
  input  logic        vec_tlast,

  // Writer clock gate
  output logic        writer_gate_en,

  // Field buffer write port
  input  logic        half_free_any,
  input  logic        half_free_other,
  output logic        wr_en,
  output logic        wr_first,
  output logic [12:0] wr_index,
  output logic [38:0] wr_word,
  output logic        wr_commit,
  output logic        wr_drop,

  // Framing events
  output logic        field_short,
  output logic        field_long
);

  localparam logic [12:0] LAST_BEAT = 13'd8159;

  logic        accept;
  logic        ready_core;
  logic [14:0] mv_x_sat;
  logic [13:0] mv_y_sat;
  logic        in_valid;
  logic [38:0] in_word;
  logic        in_last;
  logic [12:0] beat_count;
  logic        in_field;
  logic        discarding;
  logic        last_index;
  logic        in_ends;
  logic        close_ready;

  // ==========================================================================
  // Input register (ungated clock)
  // ==========================================================================

  // Saturate the motion vector to the stored width
  always_comb begin
    if (vec_tdata[15] == vec_tdata[14]) begin
      mv_x_sat = vec_tdata[14:0];
    end else if (vec_tdata[15]) begin
      mv_x_sat = 15'h4000;
    end else begin
      mv_x_sat = 15'h3fff;
    end
  end

  always_comb begin
    if (vec_tdata[31:29] == {3{vec_tdata[29]}}) begin
      mv_y_sat = vec_tdata[29:16];
    end else if (vec_tdata[31]) begin
      mv_y_sat = 14'h2000;
    end else begin
      mv_y_sat = 14'h1fff;
    end
  end

  // Handshake
  // While the input register holds the beat that closes a field, the next
  // beat is taken only if a half will be free for it once the writer has
  // closed the field. A completed field needs the other half to be free.
  assign in_ends     = in_last | (~discarding & last_index);
  assign close_ready = discarding ? half_free_any : ~(in_last & last_index) | half_free_other;
  assign ready_core  = in_valid ? (~in_ends | close_ready) : (in_field | discarding | half_free_any);
  assign vec_tready  = ready_core & ~rst_port & ~rst;
  assign accept      = vec_tvalid & vec_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_word <= {vec_tdata[41:40], vec_tdata[39:32], mv_y_sat, mv_x_sat};
      in_last <= vec_tlast;
    end
  end

  // Writer gate enable, a copy of the valid bit that reset forces open
  always_ff @(posedge clk) begin
    if (rst) begin
      writer_gate_en <= 1'b1;
    end else begin
      writer_gate_en <= accept;
    end
  end

  // ==========================================================================
  // Field writer (gated clock)
  // ==========================================================================

  assign wr_en       = in_valid & ~discarding;
  assign wr_first    = wr_en & ~in_field;
  assign wr_index    = beat_count;
  assign wr_word     = in_word;
  assign wr_commit   = wr_en & in_last & last_index;
  assign field_short = wr_en & in_last & ~last_index;
  assign field_long  = wr_en & ~in_last & last_index;
  assign wr_drop     = field_short | field_long;

  // in_field and last_index decode the beat count one beat ahead, so that
  // vec_tready leaves a register through little logic.
  always_ff @(posedge clk_writer) begin
    if (rst) begin
      beat_count <= 13'd0;
      in_field   <= 1'b0;
      last_index <= 1'b0;
      discarding <= 1'b0;
    end else if (in_valid) begin
      if (discarding) begin
        if (in_last) begin
          discarding <= 1'b0;
        end
      end else if (in_last | last_index) begin
        beat_count <= 13'd0;
        in_field   <= 1'b0;
        last_index <= 1'b0;
        discarding <= ~in_last;
      end else begin
        beat_count <= beat_count + 13'd1;
        in_field   <= 1'b1;
        last_index <= (beat_count == LAST_BEAT - 13'd1);
      end
    end
  end

endmodule
