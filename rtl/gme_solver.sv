// ============================================================================
// gme_solver.sv  Normal-equation solver, identity and threshold reciprocal
// ============================================================================

module gme_solver (
  input  logic        clk,
  input  logic        rst,

  // Operation
  input  logic        op_start,
  input  logic [1:0]  op_code,
  input  logic [15:0] thr,
  input  logic [12:0] inlier_count,
  output logic        op_done,
  output logic [1:0]  fail_status,

  // Moment sums
  output logic [4:0]  sum_sel,
  input  logic [47:0] sum_data,

  // Model
  output logic [23:0] param_a,
  output logic [23:0] param_b,
  output logic [23:0] param_c,
  output logic [23:0] param_d,
  output logic [23:0] param_e,
  output logic [23:0] param_f,
  output logic [23:0] param_g,
  output logic [23:0] param_h,
  output logic [32:0] recip_t2
);

  localparam logic [1:0] OP_RECIP    = 2'd0;
  localparam logic [1:0] OP_IDENTITY = 2'd1;
  localparam logic [1:0] OP_SOLVE    = 2'd2;

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_INLIERS = 2'd1;
  localparam logic [1:0] STATUS_PIVOT   = 2'd2;

  localparam logic [12:0] MIN_INLIERS = 13'd4;
  localparam logic [23:0] ONE         = 24'h10_0000;

  localparam logic [1:0] DIVIDE_ELIMINATE  = 2'd0;
  localparam logic [1:0] DIVIDE_BACK       = 2'd1;
  localparam logic [1:0] DIVIDE_RECIPROCAL = 2'd2;

  // State lengths, less one cycle
  localparam logic [4:0] RECIP_WAIT  = 5'd18;
  localparam logic [4:0] ROW_WAIT    = 5'd17;
  localparam logic [4:0] DRAIN_WAIT  = 5'd3;
  localparam logic [4:0] BACK_WAIT   = 5'd4;
  localparam logic [4:0] DIVIDE_WAIT = 5'd25;
  localparam logic [5:0] LOAD_LAST   = 6'd47;

  // Matrix load: {negate, slot} of every entry, row-major, 9 words a row
  // with the right side last. Slot 23 writes zero.
  localparam logic [5:0] LOAD_MAP [72] = '{
    6'd3,  6'd4,  6'd1,  6'd23, 6'd23, 6'd23, 6'd41, 6'd42, 6'd7,
    6'd4,  6'd5,  6'd2,  6'd23, 6'd23, 6'd23, 6'd42, 6'd43, 6'd8,
    6'd1,  6'd2,  6'd0,  6'd23, 6'd23, 6'd23, 6'd39, 6'd40, 6'd6,
    6'd23, 6'd23, 6'd23, 6'd3,  6'd4,  6'd1,  6'd47, 6'd48, 6'd13,
    6'd23, 6'd23, 6'd23, 6'd4,  6'd5,  6'd2,  6'd48, 6'd49, 6'd14,
    6'd23, 6'd23, 6'd23, 6'd1,  6'd2,  6'd0,  6'd45, 6'd46, 6'd12,
    6'd41, 6'd42, 6'd39, 6'd47, 6'd48, 6'd45, 6'd20, 6'd21, 6'd50,
    6'd42, 6'd43, 6'd40, 6'd48, 6'd49, 6'd46, 6'd21, 6'd22, 6'd51
  };

  // Read tags: the use of the word once it reaches read_data_q
  localparam logic [3:0] TAG_NONE        = 4'd0;
  localparam logic [3:0] TAG_PIVOT_FIRST = 4'd1;
  localparam logic [3:0] TAG_PIVOT       = 4'd2;
  localparam logic [3:0] TAG_DIVIDEND    = 4'd3;
  localparam logic [3:0] TAG_MCAND       = 4'd4;
  localparam logic [3:0] TAG_TARGET      = 4'd5;
  localparam logic [3:0] TAG_OPERAND     = 4'd6;
  localparam logic [3:0] TAG_RIGHT       = 4'd7;
  localparam logic [3:0] TAG_DIAGONAL    = 4'd8;

  typedef enum logic [4:0] {
    S_IDLE,
    S_RECIP,
    S_RECIP_WRITE,
    S_IDENTITY,
    S_CHECK,
    S_LOAD,
    S_PIVOT_READ,
    S_PIVOT_WAIT,
    S_PIVOT_DECIDE,
    S_ROW_DIVIDE,
    S_ROW_UPDATE,
    S_STEP_DRAIN,
    S_BACK_INIT,
    S_BACK_PRODUCT,
    S_BACK_WAIT,
    S_BACK_DIVIDE,
    S_BACK_WRITE
  } state_t;

  state_t      state;
  logic [1:0]  operation;
  logic [15:0] threshold;
  logic [12:0] inliers;
  logic        back_phase;
  logic [2:0]  step;
  logic [2:0]  row;
  logic [3:0]  column;
  logic [1:0]  phase;
  logic [4:0]  count;
  logic [5:0]  load_count;

  logic [2:0]  perm [8];

  logic [2:0]  read_row;
  logic [3:0]  read_column;
  logic [3:0]  read_tag;
  logic [2:0]  read_index;
  logic [47:0] read_data;
  logic [47:0] read_data_q;
  logic [3:0]  tag_q;
  logic [2:0]  index_q;
  logic [2:0]  row_q;
  logic [3:0]  column_q;

  logic [47:0] best_magnitude;
  logic [47:0] best_value;
  logic [2:0]  best_index;
  logic        pivot_low;
  logic [47:0] pivot_value;

  logic [47:0] target;
  logic [2:0]  target_row;
  logic [3:0]  target_column;
  logic [47:0] operand_value;
  logic [47:0] result;

  logic        write_valid;
  logic [2:0]  write_row;
  logic [3:0]  write_column;
  logic        write_quotient;
  logic [71:0] write_enable;
  logic [47:0] write_data;

  logic [47:0] sum_q;
  logic [47:0] sum_negated;
  logic        load_write;
  logic [5:0]  load_index;
  logic [5:0]  load_code;
  logic [47:0] load_data;

  logic        divider_start;
  logic [1:0]  divider_mode;
  logic [47:0] divider_numerator;
  logic [47:0] divider_denominator;
  logic [47:0] quotient;

  logic        multiplier_load;
  logic [47:0] multiplier_operand;
  logic        multiplier_ready;
  logic [67:0] rounded;

  logic [23:0] param [8];

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  assign pivot_low = (best_magnitude[47:14] == 34'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= S_IDLE;
      op_done     <= 1'b0;
      fail_status <= STATUS_OK;
      back_phase  <= 1'b0;
      read_tag    <= TAG_NONE;
      load_count  <= 6'd0;
    end else begin
      op_done  <= 1'b0;
      read_tag <= TAG_NONE;
      case (state)

        S_IDLE: begin
          if (op_start) begin
            back_phase <= 1'b0;
            case (op_code)
              OP_RECIP: begin
                state <= S_RECIP;
                count <= RECIP_WAIT;
              end
              OP_SOLVE: begin
                state <= S_CHECK;
              end
              default: begin
                state <= S_IDENTITY;
              end
            endcase
          end
        end

        // Threshold reciprocal
        S_RECIP: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= S_RECIP_WRITE;
          end
        end

        S_RECIP_WRITE: begin
          op_done     <= 1'b1;
          fail_status <= STATUS_OK;
          state       <= S_IDLE;
        end

        S_IDENTITY: begin
          op_done     <= 1'b1;
          fail_status <= STATUS_OK;
          state       <= S_IDLE;
        end

        // Inlier count and matrix load
        S_CHECK: begin
          if (inliers < MIN_INLIERS) begin
            op_done     <= 1'b1;
            fail_status <= STATUS_INLIERS;
            state       <= S_IDLE;
          end else begin
            load_count <= 6'd0;
            state      <= S_LOAD;
          end
        end

        S_LOAD: begin
          load_count <= load_count + 6'd1;
          if (load_count == LOAD_LAST) begin
            load_count <= 6'd0;
            step  <= 3'd0;
            row   <= 3'd0;
            state <= S_PIVOT_READ;
          end
        end

        // Pivot search over rows step..7
        S_PIVOT_READ: begin
          read_row    <= perm[row];
          read_column <= {1'b0, step};
          read_index  <= row;
          read_tag    <= (row == step) ? TAG_PIVOT_FIRST : TAG_PIVOT;
          row         <= row + 3'd1;
          if (row == 3'd7) begin
            count <= 5'd1;
            state <= S_PIVOT_WAIT;
          end
        end

        S_PIVOT_WAIT: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= S_PIVOT_DECIDE;
          end
        end

        S_PIVOT_DECIDE: begin
          if (pivot_low) begin
            op_done     <= 1'b1;
            fail_status <= STATUS_PIVOT;
            state       <= S_IDLE;
          end else if (step == 3'd7) begin
            back_phase <= 1'b1;
            row        <= 3'd7;
            phase      <= 2'd0;
            state      <= S_BACK_INIT;
          end else begin
            row   <= step + 3'd1;
            count <= ROW_WAIT;
            state <= S_ROW_DIVIDE;
          end
        end

        // Elimination of one row: factor, then columns step+1..8
        S_ROW_DIVIDE: begin
          if (count == ROW_WAIT) begin
            read_row    <= perm[row];
            read_column <= {1'b0, step};
            read_tag    <= TAG_DIVIDEND;
          end
          count <= count - 5'd1;
          if (count == 5'd0) begin
            column <= {1'b0, step} + 4'd1;
            phase  <= 2'd0;
            state  <= S_ROW_UPDATE;
          end
        end

        S_ROW_UPDATE: begin
          if (phase == 2'd0) begin
            read_row    <= perm[step];
            read_column <= column;
            read_tag    <= TAG_MCAND;
            phase       <= 2'd1;
          end else begin
            read_row    <= perm[row];
            read_column <= column;
            read_tag    <= TAG_TARGET;
            phase       <= 2'd0;
            column      <= column + 4'd1;
            if (column == 4'd8) begin
              if (row == 3'd7) begin
                count <= DRAIN_WAIT;
                state <= S_STEP_DRAIN;
              end else begin
                row   <= row + 3'd1;
                count <= ROW_WAIT;
                state <= S_ROW_DIVIDE;
              end
            end
          end
        end

        // Last writes of the step land before the next pivot search reads
        S_STEP_DRAIN: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            step  <= step + 3'd1;
            row   <= step + 3'd1;
            state <= S_PIVOT_READ;
          end
        end

        // Back substitution of one row: right side, diagonal, products
        S_BACK_INIT: begin
          if (phase == 2'd0) begin
            read_row    <= perm[row];
            read_column <= 4'd8;
            read_tag    <= TAG_RIGHT;
            phase       <= 2'd1;
          end else begin
            read_row    <= perm[row];
            read_column <= {1'b0, row};
            read_tag    <= TAG_DIAGONAL;
            phase       <= 2'd0;
            column      <= 4'd7;
            count       <= BACK_WAIT;
            if (row == 3'd7) begin
              state <= S_BACK_WAIT;
            end else begin
              state <= S_BACK_PRODUCT;
            end
          end
        end

        S_BACK_PRODUCT: begin
          case (phase)
            2'd0: begin
              read_row    <= perm[column[2:0]];
              read_column <= 4'd8;
              read_tag    <= TAG_OPERAND;
              phase       <= 2'd1;
            end
            2'd1: begin
              read_row    <= perm[row];
              read_column <= column;
              read_tag    <= TAG_MCAND;
              phase       <= 2'd2;
            end
            default: begin
              phase  <= 2'd0;
              column <= column - 4'd1;
              if (column == {1'b0, row} + 4'd1) begin
                state <= S_BACK_WAIT;
              end
            end
          endcase
        end

        S_BACK_WAIT: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            count <= DIVIDE_WAIT;
            state <= S_BACK_DIVIDE;
          end
        end

        S_BACK_DIVIDE: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= S_BACK_WRITE;
          end
        end

        S_BACK_WRITE: begin
          if (row == 3'd0) begin
            op_done     <= 1'b1;
            fail_status <= STATUS_OK;
            state       <= S_IDLE;
          end else begin
            row   <= row - 3'd1;
            phase <= 2'd0;
            state <= S_BACK_INIT;
          end
        end

        default: begin
          state <= S_IDLE;
        end

      endcase
    end
  end

  // Operands of the operation
  always_ff @(posedge clk) begin
    if (state == S_IDLE && op_start) begin
      operation <= op_code;
      threshold <= thr;
      inliers   <= inlier_count;
    end
  end

  // ==========================================================================
  // Row order
  // ==========================================================================
  // Rows are exchanged through this table, never moved in the matrix.
  always_ff @(posedge clk) begin
    if (state == S_CHECK) begin
      for (int index = 0; index < 8; index++) begin
        perm[index] <= 3'(index);
      end
    end else if (state == S_PIVOT_DECIDE && !pivot_low) begin
      perm[step]       <= perm[best_index];
      perm[best_index] <= perm[step];
    end
  end

  // ==========================================================================
  // Matrix and read register
  // ==========================================================================
  gme_solver_matrix u_matrix (
    .clk          (clk),
    .write_enable (write_enable),
    .write_data   (write_data),
    .read_row     (read_row),
    .read_column  (read_column),
    .read_data    (read_data)
  );

  always_ff @(posedge clk) begin
    read_data_q <= read_data;
    index_q     <= read_index;
    row_q       <= read_row;
    column_q    <= read_column;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_q <= TAG_NONE;
    end else begin
      tag_q <= read_tag;
    end
  end

  // ==========================================================================
  // Pivot search
  // ==========================================================================
  logic [47:0] read_magnitude;

  assign read_magnitude = read_data_q[47] ? (48'd0 - read_data_q) : read_data_q;

  always_ff @(posedge clk) begin
    if ((tag_q == TAG_PIVOT_FIRST) || ((tag_q == TAG_PIVOT) && (read_magnitude > best_magnitude))) begin
      best_magnitude <= read_magnitude;
      best_value     <= read_data_q;
      best_index     <= index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_PIVOT_DECIDE) begin
      pivot_value <= best_value;
    end else if (tag_q == TAG_DIAGONAL) begin
      pivot_value <= read_data_q;
    end
  end

  // ==========================================================================
  // Divider
  // ==========================================================================
  always_comb begin
    divider_start = (tag_q == TAG_DIVIDEND);
    divider_start = divider_start | ((state == S_RECIP) && (count == RECIP_WAIT));
    divider_start = divider_start | ((state == S_BACK_DIVIDE) && (count == DIVIDE_WAIT));
  end

  always_comb begin
    if (operation == OP_RECIP) begin
      divider_mode        = DIVIDE_RECIPROCAL;
      divider_numerator   = 48'd4;
      divider_denominator = {32'd0, threshold};
    end else if (back_phase) begin
      divider_mode        = DIVIDE_BACK;
      divider_numerator   = result;
      divider_denominator = pivot_value;
    end else begin
      divider_mode        = DIVIDE_ELIMINATE;
      divider_numerator   = read_data_q;
      divider_denominator = pivot_value;
    end
  end

  gme_solver_divider u_divider (
    .clk         (clk),
    .rst         (rst),
    .start       (divider_start),
    .mode        (divider_mode),
    .numerator   (divider_numerator),
    .denominator (divider_denominator),
    .quotient    (quotient)
  );

  // ==========================================================================
  // Multiplier and difference
  // ==========================================================================
  assign multiplier_load    = (tag_q == TAG_MCAND);
  assign multiplier_operand = back_phase ? operand_value : quotient;

  gme_solver_multiplier u_multiplier (
    .clk          (clk),
    .rst          (rst),
    .load         (multiplier_load),
    .three_digits (back_phase),
    .multiplicand (read_data_q),
    .operand      (multiplier_operand),
    .ready        (multiplier_ready),
    .rounded      (rounded)
  );

  always_ff @(posedge clk) begin
    if (tag_q == TAG_TARGET) begin
      target        <= read_data_q;
      target_row    <= row_q;
      target_column <= column_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_q == TAG_OPERAND) begin
      operand_value <= read_data_q;
    end
  end

  logic [47:0] minuend;
  logic [67:0] difference;
  logic        difference_high;
  logic [47:0] difference_saturated;

  assign minuend         = back_phase ? result : target;
  assign difference      = {{20{minuend[47]}}, minuend} - rounded;
  assign difference_high = (difference[67:47] != {21{difference[67]}});

  always_comb begin
    if (!difference_high) begin
      difference_saturated = difference[47:0];
    end else if (difference[67]) begin
      difference_saturated = 48'h8000_0000_0000;
    end else begin
      difference_saturated = 48'h7FFF_FFFF_FFFF;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_q == TAG_RIGHT) begin
      result <= read_data_q;
    end else if (multiplier_ready) begin
      result <= difference_saturated;
    end
  end

  // ==========================================================================
  // Matrix write
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= (multiplier_ready && !back_phase) || (state == S_BACK_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_BACK_WRITE) begin
      write_row      <= perm[row];
      write_column   <= 4'd8;
      write_quotient <= 1'b1;
    end else begin
      write_row      <= target_row;
      write_column   <= target_column;
      write_quotient <= 1'b0;
    end
  end

  // Matrix load from the sums, each slot read for two cycles: the sum goes
  // to its plain entries in the first and negated in the second.
  assign sum_sel     = load_count[5:1];
  assign load_write  = (state == S_LOAD) && (load_count != 6'd0);
  assign load_index  = load_count - 6'd1;
  assign load_code   = {load_index[0], load_index[5:1]};
  assign sum_negated = (sum_q == 48'h8000_0000_0000) ? 48'h7FFF_FFFF_FFFF : (48'd0 - sum_q);

  always_ff @(posedge clk) begin
    if (state == S_LOAD) begin
      sum_q <= sum_data;
    end
  end

  always_comb begin
    if (load_index[5:1] == 5'd23) begin
      load_data = 48'd0;
    end else if (load_index[0]) begin
      load_data = sum_negated;
    end else begin
      load_data = sum_q;
    end
  end

  always_comb begin
    for (int index = 0; index < 72; index++) begin
      write_enable[index] = write_valid && (write_row == 3'(index / 9)) && (write_column == 4'(index % 9));
      write_enable[index] = write_enable[index] || (load_write && (load_code == LOAD_MAP[index]));
    end
  end

  always_comb begin
    if (load_write) begin
      write_data = load_data;
    end else if (write_quotient) begin
      write_data = quotient;
    end else begin
      write_data = result;
    end
  end

  // ==========================================================================
  // Model and reciprocal
  // ==========================================================================
  logic [38:0] quotient_rounded;
  logic [23:0] param_new;

  assign quotient_rounded = {quotient[47], quotient[47:10]} + {38'd0, quotient[9]};

  always_comb begin
    if (quotient_rounded[38:23] == {16{quotient_rounded[38]}}) begin
      param_new = quotient_rounded[23:0];
    end else if (quotient_rounded[38]) begin
      param_new = 24'h80_0000;
    end else begin
      param_new = 24'h7F_FFFF;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 8; index++) begin
        param[index] <= 24'd0;
      end
      recip_t2 <= 33'd0;
    end else if (state == S_IDENTITY && operation == OP_IDENTITY) begin
      for (int index = 0; index < 8; index++) begin
        param[index] <= 24'd0;
      end
      param[0] <= ONE;
      param[4] <= ONE;
    end else if (state == S_BACK_WRITE) begin
      param[row] <= param_new;
    end else if (state == S_RECIP_WRITE) begin
      recip_t2 <= quotient[32:0];
    end
  end

  assign param_a = param[0];
  assign param_b = param[1];
  assign param_c = param[2];
  assign param_d = param[3];
  assign param_e = param[4];
  assign param_f = param[5];
  assign param_g = param[6];
  assign param_h = param[7];

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The sequencer starts an operation only while the solver is idle.
  property start_when_idle;
    @(posedge clk) disable iff (rst !== 1'b0)
    op_start |-> (state == S_IDLE);
  endproperty

  assert property (start_when_idle);

  // A word is never read in the cycle that writes it.
  property no_read_of_written_word;
    @(posedge clk) disable iff (rst !== 1'b0)
    (write_valid && (read_tag != TAG_NONE)) |-> !((write_row == read_row) && (write_column == read_column));
  endproperty

  assert property (no_read_of_written_word);

endmodule
