// Two-tile input buffer of the slice decoder
//
// Each tile is received into the free half of a two-tile buffer, beat b into
// row b, while the decoder reads the other half. Every row of 256 flops has a
// clock gate of its own, so the rows need no enable multiplexer. in_ready is a
// credit for one whole half: it falls when a first beat claims the last free
// half and rises the cycle after the decoder releases a half.

module cdec_input_buffer (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [255:0]           in_data,
  input  logic [1:0]             in_config,
  output logic                   in_ready,
  input  logic                   take,
  input  logic                   take_half,
  input  logic                   release_valid,
  output logic [1:0]             half_full,
  output logic [1:0][1:0]        half_config,
  output logic [1:0][7:0][255:0] rows
);

  logic [2:0] beat;
  logic [2:0] last_beat;
  logic       write_half;
  logic [1:0] free_halves;

  logic       first_beat;
  logic [2:0] tile_last_beat;
  logic       tile_done;
  logic [1:0] free_halves_next;

  assign first_beat = in_valid && beat == 3'd0;
  assign tile_last_beat = first_beat ? in_data[4:2] : last_beat;
  assign tile_done = in_valid && beat == tile_last_beat;
  assign free_halves_next = free_halves - {1'b0, first_beat} + {1'b0, release_valid};

  // Beat counting and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 3'd0;
      write_half <= 1'b0;
      half_full <= 2'b00;
      free_halves <= 2'd2;
      in_ready <= 1'b0;
    end else begin
      if (in_valid) begin
        beat <= tile_done ? 3'd0 : beat + 3'd1;
      end
      if (tile_done) begin
        write_half <= !write_half;
      end
      for (int half = 0; half < 2; half++) begin
        if (tile_done && write_half == half[0]) begin
          half_full[half] <= 1'b1;
        end else if (take && take_half == half[0]) begin
          half_full[half] <= 1'b0;
        end
      end
      free_halves <= free_halves_next;
      in_ready <= free_halves_next != 2'd0;
    end
  end

  // Tile settings
  always_ff @(posedge clk) begin
    if (first_beat) begin
      last_beat <= in_data[4:2];
      half_config[write_half] <= in_config;
    end
  end

  // Gated beat rows
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar row = 0; row < 8; row++) begin : g_row
      logic         row_enable;
      logic         row_clock;
      logic [255:0] row_data;

      assign row_enable = in_valid && write_half == half[0] && beat == row[2:0];

      cdec_clock_gate u_gate (
        .clk         (clk),
        .enable      (row_enable),
        .test_enable (scan_en),
        .gated_clk   (row_clock)
      );

      always_ff @(posedge row_clock) begin
        row_data <= in_data;
      end

      assign rows[half][row] = row_data;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && first_beat) begin
      start_needs_credit: assert (free_halves != 2'd0);
    end
    if (rst_n && release_valid) begin
      release_needs_busy_half: assert (free_halves != 2'd2);
    end
  end

endmodule
