// ============================================================================
// gme_solver_matrix.sv  Solver matrix, 8 rows of 9 words
// ============================================================================

module gme_solver_matrix (
  input  logic        clk,

  input  logic [71:0] write_enable,
  input  logic [47:0] write_data,

  input  logic [2:0]  read_row,
  input  logic [3:0]  read_column,
  output logic [47:0] read_data
);

  logic [47:0] entry [72];
  logic [47:0] row_words [8][9];

  // ==========================================================================
  // Write, any number of entries with one word
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int index = 0; index < 72; index++) begin
      if (write_enable[index]) begin
        entry[index] <= write_data;
      end
    end
  end

  // ==========================================================================
  // Read, column then row
  // ==========================================================================
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 9; column++) begin
        row_words[row][column] = entry[row * 9 + column];
      end
    end
  end

  logic [47:0] column_word [8];

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      column_word[row] = '0;
      for (int column = 0; column < 9; column++) begin
        if (read_column == 4'(column)) begin
          column_word[row] = row_words[row][column];
        end
      end
    end
  end

  assign read_data = column_word[read_row];

endmodule
