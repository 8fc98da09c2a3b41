// Residual aligner: one set of four residuals a cycle from the buffer half
//
// A 128-bit window holds two aligned 64-bit words of the half and a bit
// position marks the next residual set. When the position passes 64 the window
// drops its low word and takes the next word of the half, read through a
// registered one-hot word select. The 32 bits at the position are registered
// and split into the four channel fields in the next stage. Residuals start at
// bit 64, so at a tile change the window is refilled in cycle -1 and in cycle
// 0, where color 0 (the base) consumes nothing.

module cdec_residual_aligner (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0][7:0][255:0] rows,
  input  logic                   launch,
  input  logic                   launch_half,
  input  logic                   switch_tile,
  input  logic                   active,
  input  logic [4:0]             count,
  input  logic [4:0]             colors_m1,
  input  logic [5:0]             residual_bits,
  input  logic [3:1][4:0]        channel_offset,
  output logic                   event_valid,
  output logic                   event_first,
  output logic                   event_last,
  output logic [3:0][7:0]        residual_field
);

  logic [1:0][15:0][63:0] residual_words;
  logic [1:0][15:0]       read_select;
  logic [127:0]           window;
  logic [5:0]             position;
  logic                   crossing;
  logic                   consume;
  logic                   set_valid;
  logic                   set_first;
  logic                   set_last;
  logic [31:0]            residual_set;
  logic [3:1][4:0]        tile_channel_offset;

  logic [62:0]            shifted_32;
  logic [46:0]            shifted_16;
  logic [38:0]            shifted_8;
  logic [34:0]            shifted_4;
  logic [32:0]            shifted_2;
  logic [63:0]            fetched;
  logic                   tile_start;
  logic [6:0]             position_next;
  logic                   crossing_ahead;
  logic                   shift;

  // Words 1 to 16 of each half, the only ones that can hold residuals
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int word = 0; word < 16; word++) begin
        residual_words[half][word] = rows[half][(word + 1) / 4][64 * ((word + 1) % 4) +: 64];
      end
    end
  end

  // Word select over both halves; the select of the idle half is zero
  always_comb begin
    fetched = '0;
    for (int half = 0; half < 2; half++) begin
      for (int word = 0; word < 16; word++) begin
        fetched |= {64{read_select[half][word]}} & residual_words[half][word];
      end
    end
  end

  assign tile_start = active && count == 5'd0;
  assign position_next = 7'(position) + 7'(residual_bits);
  assign crossing_ahead = 7'(position_next[5:0]) + 7'(residual_bits) >= 7'd64;
  assign shift = switch_tile || tile_start || (consume && crossing);

  // Window and word select
  always_ff @(posedge clk) begin
    if (shift) begin
      window <= {fetched, window[127:64]};
    end
    if (launch) begin
      read_select[launch_half] <= 16'd1;
      read_select[!launch_half] <= 16'd0;
    end else if (shift) begin
      for (int half = 0; half < 2; half++) begin
        read_select[half] <= {read_select[half][14:0], read_select[half][15]};
      end
    end
  end

  // Consume and crossing of the next set are found a cycle ahead, which keeps
  // the compare and the adder off the window's wide enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume <= 1'b0;
    end else if (tile_start) begin
      consume <= colors_m1 != 5'd0;
    end else if (consume) begin
      consume <= count != colors_m1;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      position <= 6'd0;
      crossing <= 1'b0;
    end else if (consume) begin
      position <= position_next[5:0];
      crossing <= crossing_ahead;
    end
  end

  // Residual set of 32 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= active && count <= colors_m1;
    end
    set_first <= count == 5'd0;
    set_last <= count == colors_m1;
    residual_set <= position[0] ? shifted_2[32:1] : shifted_2[31:0];
  end

  // Set extraction, one shift stage a position bit
  assign shifted_32 = position[5] ? window[94:32] : window[62:0];
  assign shifted_16 = position[4] ? shifted_32[62:16] : shifted_32[46:0];
  assign shifted_8 = position[3] ? shifted_16[46:8] : shifted_16[38:0];
  assign shifted_4 = position[2] ? shifted_8[38:4] : shifted_8[34:0];
  assign shifted_2 = position[1] ? shifted_4[34:2] : shifted_4[32:0];

  // Channel fields
  function automatic logic [7:0] field_at(input logic [31:0] set, input logic [4:0] offset);
    logic [22:0] field_16;
    logic [14:0] field_8;
    logic [10:0] field_4;
    logic [8:0]  field_2;
    field_16 = offset[4] ? {7'd0, set[31:16]} : set[22:0];
    field_8 = offset[3] ? field_16[22:8] : field_16[14:0];
    field_4 = offset[2] ? field_8[14:4] : field_8[10:0];
    field_2 = offset[1] ? field_4[10:2] : field_4[8:0];
    return offset[0] ? field_2[8:1] : field_2[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (set_valid && set_first) begin
      tile_channel_offset <= channel_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= set_valid;
    end
    event_first <= set_first;
    event_last <= set_last;
    residual_field[0] <= residual_set[7:0];
    for (int channel = 1; channel < 4; channel++) begin
      residual_field[channel] <= field_at(residual_set, tile_channel_offset[channel]);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && consume) begin
      crossing_found_ahead: assert (crossing == position_next[6]);
    end
    if (rst_n) begin
      consume_found_ahead: assert (consume == (active && count != 5'd0 && count <= colors_m1));
    end
  end

endmodule
