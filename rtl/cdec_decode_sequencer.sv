// Tile sequencer of the slice decoder
//
// A tile's decode takes cycles 0 to 31 of the count. It is launched two cycles
// ahead (cycle -2) once its header is decoded and the index map has room,
// which lets the readers point at its half while the previous tile finishes,
// so tiles follow each other with no idle cycle. The half is released after
// cycle 31, and tile_decoded follows once the last color and index words of
// the tile have been written.

module cdec_decode_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] half_full,
  input  logic       header_busy,
  input  logic       next_valid,
  input  logic       tile_released,
  output logic       prepare_half,
  output logic       header_start,
  output logic       launch,
  output logic       switch_tile,
  output logic       active,
  output logic [4:0] count,
  output logic [3:0] tile_number,
  output logic       release_valid,
  output logic       tile_decoded
);

  logic [3:0] next_tile_number;
  logic [2:0] map_tiles;
  logic [3:0] decoded_delay;
  logic       map_room;
  logic       launch_window;
  logic [2:0] map_tiles_next;

  // Launch comes from flops alone, because it drives several hundred enables
  assign header_start = half_full[prepare_half] && !header_busy;
  assign launch = next_valid && map_room && !switch_tile && launch_window;
  assign map_tiles_next = map_tiles + 3'(launch) - 3'(tile_released);
  assign release_valid = active && count == 5'd31;

  // Tile state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_half <= 1'b0;
      switch_tile <= 1'b0;
      active <= 1'b0;
      count <= 5'd0;
      next_tile_number <= 4'd0;
      map_tiles <= 3'd0;
      map_room <= 1'b1;
      launch_window <= 1'b1;
    end else begin
      if (launch) begin
        prepare_half <= !prepare_half;
      end
      switch_tile <= launch;
      if (switch_tile) begin
        active <= 1'b1;
        count <= 5'd0;
        next_tile_number <= next_tile_number + 4'd1;
      end else if (active) begin
        active <= count != 5'd31;
        count <= count + 5'd1;
      end
      map_tiles <= map_tiles_next;
      map_room <= map_tiles_next != 3'd4;
      if (switch_tile) begin
        launch_window <= 1'b0;
      end else if (active) begin
        launch_window <= count >= 5'd29;
      end else begin
        launch_window <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (switch_tile) begin
      tile_number <= next_tile_number;
    end
  end

  // Last words written four cycles after cycle 31
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_delay <= 4'd0;
      tile_decoded <= 1'b0;
    end else begin
      decoded_delay <= {decoded_delay[2:0], release_valid};
      tile_decoded <= decoded_delay[3];
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && tile_released) begin
      release_needs_tile: assert (map_tiles != 3'd0);
    end
    if (rst_n) begin
      map_within_four_tiles: assert (map_tiles <= 3'd4);
      map_room_matches: assert (map_room == (map_tiles != 3'd4));
      launch_window_matches: assert (launch_window == (!active || count >= 5'd30));
    end
  end

endmodule
