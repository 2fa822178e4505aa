// ============================================================================
// gme_weight_map.sv  Weight map packer and weight RAM writer
// ============================================================================

module gme_weight_map (
  input  logic         clk,
  input  logic         rst,

  input  logic         pass_start,
  input  logic         map_enable,
  input  logic         map_valid,
  input  logic [7:0]   map_byte,

  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [255:0] ram_wdata
);

  logic       take;
  logic [4:0] byte_count;

  assign take = map_valid & map_enable;

  // Byte j of a word lands in bits 8j+7:8j after 32 shifts
  always_ff @(posedge clk) begin
    if (take) begin
      ram_wdata <= {map_byte, ram_wdata[255:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      byte_count <= 5'd0;
    end else if (take) begin
      byte_count <= byte_count + 5'd1;
    end
  end

  // The word is written in the cycle after its last byte, well before the
  // next byte arrives K cycles later.
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      ram_we <= 1'b0;
    end else begin
      ram_we <= take & (byte_count == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      ram_addr <= 8'd0;
    end else if (ram_we) begin
      ram_addr <= ram_addr + 8'd1;
    end
  end

endmodule
