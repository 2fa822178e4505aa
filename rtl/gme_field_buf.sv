// ============================================================================
// gme_field_buf.sv  Field RAMs, ping-pong halves and field read
// ============================================================================

module gme_field_buf #(
  parameter int K = 2
) (
  input  logic        clk,
  input  logic        clk_pipe,
  input  logic        rst,
  input  logic        test_enable,

  // Writer
  input  logic        wr_en,
  input  logic        wr_first,
  input  logic [12:0] wr_index,
  input  logic [38:0] wr_word,
  input  logic        wr_commit,
  input  logic        wr_drop,
  output logic        half_free_any,
  output logic        half_free_other,
  output logic [1:0]  half_used,

  // Sequencer
  output logic        full_any,
  input  logic        fit_start,
  input  logic        half_release,
  input  logic        read_start,
  output logic        read_last,
  output logic        read_issue,

  // Field read register
  output logic        rd_valid_p00,
  output logic [38:0] rd_word_p00,
  output logic [6:0]  rd_col_p00,
  output logic [6:0]  rd_row_p00
);

  localparam logic [1:0]  HALF_FREE    = 2'd0;
  localparam logic [1:0]  HALF_FILLING = 2'd1;
  localparam logic [1:0]  HALF_FULL    = 2'd2;
  localparam logic [1:0]  HALF_FITTING = 2'd3;
  localparam logic [12:0] LAST_BEAT    = 13'd8159;
  localparam logic [6:0]  LAST_COL     = 7'd119;
  localparam int          PW           = (K > 2) ? 2 : 1;
  localparam logic [PW-1:0] LAST_PHASE = PW'(K - 1);

  logic [1:0]    half_state [2];
  logic [1:0]    half_free;
  logic [1:0]    half_full;
  logic          fill_half;
  logic          choose_half;
  logic          wr_half;
  logic          oldest_full;
  logic          fit_half;
  logic          fitting_half;

  logic          rd_active;
  logic [PW-1:0] rd_phase;
  logic [12:0]   rd_index;
  logic [6:0]    rd_col;
  logic [6:0]    rd_row;
  logic          rd_half;
  logic          rd_valid_m;
  logic [2:0]    rd_bank_m;
  logic [6:0]    rd_col_m;
  logic [6:0]    rd_row_m;

  logic [7:0]    ram_ce;
  logic [7:0]    ram_we;
  logic [10:0]   ram_addr [8];
  logic [38:0]   ram_rdata [8];

  // ==========================================================================
  // Half state (ungated clock)
  // ==========================================================================

  assign half_free[0]    = (half_state[0] == HALF_FREE);
  assign half_free[1]    = (half_state[1] == HALF_FREE);
  assign half_full[0]    = (half_state[0] == HALF_FULL);
  assign half_full[1]    = (half_state[1] == HALF_FULL);
  assign half_used       = ~half_free;
  assign half_free_any   = |half_free;
  assign half_free_other = half_free[~fill_half];
  assign full_any        = |half_full;

  // Writer takes the free half, or the one not written last if both are
  assign choose_half = (&half_free) ? ~fill_half : half_free[1];
  assign wr_half     = wr_first ? choose_half : fill_half;

  // Fields are fitted in the order they completed
  assign fit_half = (&half_full) ? oldest_full : half_full[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_half <= 1'b1;
    end else if (wr_first) begin
      fill_half <= choose_half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_full <= 1'b0;
    end else if (wr_commit & ~half_full[~fill_half]) begin
      oldest_full <= fill_half;
    end
  end

  always_ff @(posedge clk) begin
    if (fit_start) begin
      fitting_half <= fit_half;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (rst) begin
        half_state[h] <= HALF_FREE;
      end else if (wr_first & ~wr_drop & (choose_half == h)) begin
        half_state[h] <= HALF_FILLING;
      end else if (wr_commit & (fill_half == h)) begin
        half_state[h] <= HALF_FULL;
      end else if (wr_drop & ~wr_first & (fill_half == h)) begin
        half_state[h] <= HALF_FREE;
      end else if (fit_start & (fit_half == h)) begin
        half_state[h] <= HALF_FITTING;
      end else if (half_release & (fitting_half == h)) begin
        half_state[h] <= HALF_FREE;
      end
    end
  end

  // ==========================================================================
  // Read address generator (pipeline clock)
  // ==========================================================================

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      rd_active  <= 1'b0;
      read_issue <= 1'b0;
    end else if (read_start) begin
      rd_active  <= 1'b1;
      read_issue <= 1'b1;
    end else if (rd_active & (rd_phase == LAST_PHASE)) begin
      rd_active  <= (rd_index != LAST_BEAT);
      read_issue <= (rd_index != LAST_BEAT);
    end else begin
      read_issue <= 1'b0;
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (read_start) begin
      rd_phase <= '0;
      rd_index <= 13'd0;
      rd_col   <= 7'd0;
      rd_row   <= 7'd0;
      rd_half  <= fitting_half;
    end else if (rd_active) begin
      if (rd_phase == LAST_PHASE) begin
        rd_phase <= '0;
        rd_index <= rd_index + 13'd1;
        if (rd_col == LAST_COL) begin
          rd_col <= 7'd0;
          rd_row <= rd_row + 7'd1;
        end else begin
          rd_col <= rd_col + 7'd1;
        end
      end else begin
        rd_phase <= rd_phase + PW'(1);
      end
    end
  end

  assign read_last = read_issue & (rd_index == LAST_BEAT);

  // ==========================================================================
  // Field RAMs
  // ==========================================================================

  // Bank b holds half b[2], bank b[1:0] of that half. Every bank that is
  // neither written nor read holds ce low, and its clock stops.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic write_sel;
    logic read_sel;

    assign write_sel   = wr_en & (wr_half == b[2]) & (wr_index[12:11] == b[1:0]);
    assign read_sel    = read_issue & (rd_half == b[2]) & (rd_index[12:11] == b[1:0]);
    assign ram_ce[b]   = write_sel | read_sel;
    assign ram_we[b]   = write_sel;
    assign ram_addr[b] = write_sel ? wr_index[10:0] : rd_index[10:0];

    gme_field_ram u_bank (
      .clk         (clk),
      .test_enable (test_enable),
      .ce          (ram_ce[b]),
      .we          (ram_we[b]),
      .addr        (ram_addr[b]),
      .wdata       (wr_word),
      .rdata       (ram_rdata[b])
    );
  end

  // ==========================================================================
  // Bank select and field read register (pipeline clock)
  // ==========================================================================

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      rd_valid_m <= 1'b0;
    end else begin
      rd_valid_m <= read_issue;
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (read_issue) begin
      rd_bank_m <= {rd_half, rd_index[12:11]};
      rd_col_m  <= rd_col;
      rd_row_m  <= rd_row;
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      rd_valid_p00 <= 1'b0;
    end else begin
      rd_valid_p00 <= rd_valid_m;
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (rd_valid_m) begin
      rd_word_p00 <= ram_rdata[rd_bank_m];
      rd_col_p00  <= rd_col_m;
      rd_row_p00  <= rd_row_m;
    end
  end

endmodule
