// Tile header decode and the descriptors of the next and the active tile
//
// The header of the next tile is decoded in three steps while the current tile
// is still being rebuilt: fields and widths, then the residual bits per color
// and the channel offsets, then the start of the index map. The index unpacker
// then prefetches the start word in two more cycles, after which the next
// descriptor is valid. It becomes the active descriptor at advance, the cycle
// before the tile's first decode cycle.

module cdec_header_decode (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [63:0]     header,
  input  logic [1:0]      tile_config,
  input  logic            advance,
  output logic            busy,
  output logic            next_valid,
  output logic            prefetch_address_valid,
  output logic [4:0]      prefetch_word,
  output logic            prefetch_data_valid,
  output logic [5:0]      next_index_offset,
  output logic [4:0]      active_colors_m1,
  output logic [5:0]      active_residual_bits,
  output logic [3:1][4:0] active_channel_offset,
  output logic [3:0][2:0] active_width_code,
  output logic [31:0]     active_base,
  output logic [1:0]      active_config
);

  logic            fields_valid;
  logic            sums_valid;
  logic            start_valid;
  logic            prefetch_valid;

  logic [4:0]      colors_m1;
  logic [3:0][2:0] width_code;
  logic [3:0][3:0] width;
  logic [31:0]     base;
  logic [1:0]      config_bits;
  logic [5:0]      residual_bits;
  logic [3:1][4:0] channel_offset;

  logic [10:0]     residual_total;
  logic [10:0]     index_start;

  assign busy = fields_valid || sums_valid || start_valid || prefetch_valid || next_valid;
  assign residual_total = 11'(colors_m1) * 11'(residual_bits);
  assign prefetch_address_valid = start_valid;
  assign prefetch_word = index_start[10:6];
  assign prefetch_data_valid = prefetch_valid;

  // Step valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fields_valid <= 1'b0;
      sums_valid <= 1'b0;
      start_valid <= 1'b0;
      prefetch_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      fields_valid <= start;
      sums_valid <= fields_valid;
      start_valid <= sums_valid;
      prefetch_valid <= start_valid;
      if (prefetch_valid) begin
        next_valid <= 1'b1;
      end else if (advance) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Fields and widths
  always_ff @(posedge clk) begin
    if (start) begin
      colors_m1 <= header[9:5];
      for (int channel = 0; channel < 4; channel++) begin
        width_code[channel] <= header[10 + 3 * channel +: 3];
        width[channel] <= header[10 + 3 * channel +: 3] == 3'd7 ? 4'd8 : {1'b0, header[10 + 3 * channel +: 3]};
      end
      base <= header[63:32];
      config_bits <= tile_config;
    end
  end

  // Residual bits per color and channel offsets
  always_ff @(posedge clk) begin
    if (fields_valid) begin
      residual_bits <= 6'(width[0]) + 6'(width[1]) + 6'(width[2]) + 6'(width[3]);
      channel_offset[1] <= 5'(width[0]);
      channel_offset[2] <= 5'(width[0]) + 5'(width[1]);
      channel_offset[3] <= 5'(width[0]) + 5'(width[1]) + 5'(width[2]);
    end
  end

  // Index map start
  always_ff @(posedge clk) begin
    if (sums_valid) begin
      index_start <= 11'd64 + residual_total;
    end
  end

  assign next_index_offset = index_start[5:0];

  // Active descriptor
  always_ff @(posedge clk) begin
    if (advance) begin
      active_colors_m1 <= colors_m1;
      active_residual_bits <= residual_bits;
      active_channel_offset <= channel_offset;
      active_width_code <= width_code;
      active_base <= base;
      active_config <= config_bits;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      start_when_idle: assert (!busy);
    end
    if (rst_n && advance) begin
      advance_needs_descriptor: assert (next_valid);
    end
  end

endmodule
