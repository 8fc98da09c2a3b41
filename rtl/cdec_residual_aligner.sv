// Residual aligner: one set of four residuals a cycle from the buffer half
//
// A 128-bit window holds two aligned 64-bit words of the half, and each
// channel keeps the bit position of its next residual in the window. When the
// red position passes 64 the window drops its low word and takes the next word
// of the half, read through a registered word address. Residuals start at bit
// 64, so at a tile change the window is refilled in cycle -1 and in cycle 0,
// where color 0 (the base) consumes nothing.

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
  input  logic [3:0][4:0]        channel_offset,
  output logic                   event_valid,
  output logic                   event_first,
  output logic                   event_last,
  output logic [3:0][7:0]        residual_field
);

  logic [31:0][63:0] residual_words;
  logic              read_half;
  logic [3:0]        read_word;
  logic [127:0]      window;
  logic [3:0][6:0]   position;

  logic [63:0]       fetched;
  logic              tile_start;
  logic              consume;
  logic [3:0][6:0]   position_next;
  logic              crossing;
  logic              shift;

  // Words 1 to 16 of each half, the only ones that can hold residuals
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int word = 0; word < 16; word++) begin
        residual_words[16 * half + word] = rows[half][(word + 1) / 4][64 * ((word + 1) % 4) +: 64];
      end
    end
  end

  assign fetched = residual_words[{read_half, read_word}];
  assign tile_start = active && count == 5'd0;
  assign consume = active && count != 5'd0 && count <= colors_m1;
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      position_next[channel] = position[channel] + 7'(residual_bits);
    end
  end

  assign crossing = position_next[0][6];
  assign shift = switch_tile || tile_start || (consume && crossing);

  // Window and word address
  always_ff @(posedge clk) begin
    if (shift) begin
      window <= {fetched, window[127:64]};
    end
    if (launch) begin
      read_half <= launch_half;
      read_word <= 4'd0;
    end else if (shift) begin
      read_word <= read_word + 4'd1;
    end
  end

  // Channel positions
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (tile_start) begin
        position[channel] <= 7'(channel_offset[channel]);
      end else if (consume) begin
        position[channel] <= position_next[channel] - (crossing ? 7'd64 : 7'd0);
      end
    end
  end

  // Residual fields, raw
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      residual_field[channel] <= window[position[channel] +: 8];
    end
  end

  // Color events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= active && count <= colors_m1;
    end
    event_first <= count == 5'd0;
    event_last <= count == colors_m1;
  end

endmodule
